// Power of two with a negative exponent, 2^-t, by table and interpolation
module gss_fit_exp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] argument,
  output logic [16:0] value
);

  // 2^(-i/32) in Q0.16, as tabulated in the specification
  function automatic logic [16:0] exp_entry(input logic [5:0] index);
    case (index)
      6'd0 : exp_entry = 17'd65536;
      6'd1 : exp_entry = 17'd64132;
      6'd2 : exp_entry = 17'd62757;
      6'd3 : exp_entry = 17'd61413;
      6'd4 : exp_entry = 17'd60097;
      6'd5 : exp_entry = 17'd58809;
      6'd6 : exp_entry = 17'd57549;
      6'd7 : exp_entry = 17'd56316;
      6'd8 : exp_entry = 17'd55109;
      6'd9 : exp_entry = 17'd53928;
      6'd10: exp_entry = 17'd52773;
      6'd11: exp_entry = 17'd51642;
      6'd12: exp_entry = 17'd50535;
      6'd13: exp_entry = 17'd49452;
      6'd14: exp_entry = 17'd48393;
      6'd15: exp_entry = 17'd47356;
      6'd16: exp_entry = 17'd46341;
      6'd17: exp_entry = 17'd45348;
      6'd18: exp_entry = 17'd44376;
      6'd19: exp_entry = 17'd43425;
      6'd20: exp_entry = 17'd42495;
      6'd21: exp_entry = 17'd41584;
      6'd22: exp_entry = 17'd40693;
      6'd23: exp_entry = 17'd39821;
      6'd24: exp_entry = 17'd38968;
      6'd25: exp_entry = 17'd38133;
      6'd26: exp_entry = 17'd37316;
      6'd27: exp_entry = 17'd36516;
      6'd28: exp_entry = 17'd35734;
      6'd29: exp_entry = 17'd34968;
      6'd30: exp_entry = 17'd34219;
      6'd31: exp_entry = 17'd33486;
      6'd32: exp_entry = 17'd32768;
      default: exp_entry = 17'd0;
    endcase
  endfunction

  logic [4:0]  whole;
  logic [5:0]  index;
  logic [10:0] rest;
  logic [16:0] base;
  logic [10:0] drop;

  assign whole = argument[20:16];
  assign index = {1'b0, argument[15:11]};
  assign rest  = argument[10:0];
  assign base  = exp_entry(index);
  assign drop  = 11'(base - exp_entry(index + 6'd1));

  // table step and interpolation product
  logic [4:0]  whole_q;
  logic [16:0] base_q;
  logic [21:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_q   <= '0;
      base_q    <= '0;
      product_q <= '0;
    end else begin
      whole_q   <= whole;
      base_q    <= base;
      product_q <= drop * rest;
    end
  end

  // interpolate, then shift by the whole part with rounding
  logic [16:0] mantissa;
  logic [17:0] rounded;

  assign mantissa = base_q - 17'((product_q + 22'd1023) >> 11);
  assign rounded  = {1'b0, mantissa} + ((18'd1 << whole_q) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (whole_q >= 5'd17) begin
      value <= '0;
    end else begin
      value <= 17'(rounded >> whole_q);
    end
  end

endmodule
