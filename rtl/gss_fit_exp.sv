// Power of two with a negative exponent, 2^-t, by table and interpolation
module gss_fit_exp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] argument,
  output logic [16:0] value
);

  // 2^(-i/32) in Q0.16, as tabulated in the specification, and the step to
  // the next entry, so the interpolation needs one table read
  function automatic logic [16:0] exp_entry(input logic [4:0] index);
    case (index)
      5'd0 : exp_entry = 17'd65536;
      5'd1 : exp_entry = 17'd64132;
      5'd2 : exp_entry = 17'd62757;
      5'd3 : exp_entry = 17'd61413;
      5'd4 : exp_entry = 17'd60097;
      5'd5 : exp_entry = 17'd58809;
      5'd6 : exp_entry = 17'd57549;
      5'd7 : exp_entry = 17'd56316;
      5'd8 : exp_entry = 17'd55109;
      5'd9 : exp_entry = 17'd53928;
      5'd10: exp_entry = 17'd52773;
      5'd11: exp_entry = 17'd51642;
      5'd12: exp_entry = 17'd50535;
      5'd13: exp_entry = 17'd49452;
      5'd14: exp_entry = 17'd48393;
      5'd15: exp_entry = 17'd47356;
      5'd16: exp_entry = 17'd46341;
      5'd17: exp_entry = 17'd45348;
      5'd18: exp_entry = 17'd44376;
      5'd19: exp_entry = 17'd43425;
      5'd20: exp_entry = 17'd42495;
      5'd21: exp_entry = 17'd41584;
      5'd22: exp_entry = 17'd40693;
      5'd23: exp_entry = 17'd39821;
      5'd24: exp_entry = 17'd38968;
      5'd25: exp_entry = 17'd38133;
      5'd26: exp_entry = 17'd37316;
      5'd27: exp_entry = 17'd36516;
      5'd28: exp_entry = 17'd35734;
      5'd29: exp_entry = 17'd34968;
      5'd30: exp_entry = 17'd34219;
      5'd31: exp_entry = 17'd33486;
    endcase
  endfunction

  function automatic logic [10:0] exp_step(input logic [4:0] index);
    case (index)
      5'd0 : exp_step = 11'd1404;
      5'd1 : exp_step = 11'd1375;
      5'd2 : exp_step = 11'd1344;
      5'd3 : exp_step = 11'd1316;
      5'd4 : exp_step = 11'd1288;
      5'd5 : exp_step = 11'd1260;
      5'd6 : exp_step = 11'd1233;
      5'd7 : exp_step = 11'd1207;
      5'd8 : exp_step = 11'd1181;
      5'd9 : exp_step = 11'd1155;
      5'd10: exp_step = 11'd1131;
      5'd11: exp_step = 11'd1107;
      5'd12: exp_step = 11'd1083;
      5'd13: exp_step = 11'd1059;
      5'd14: exp_step = 11'd1037;
      5'd15: exp_step = 11'd1015;
      5'd16: exp_step = 11'd993;
      5'd17: exp_step = 11'd972;
      5'd18: exp_step = 11'd951;
      5'd19: exp_step = 11'd930;
      5'd20: exp_step = 11'd911;
      5'd21: exp_step = 11'd891;
      5'd22: exp_step = 11'd872;
      5'd23: exp_step = 11'd853;
      5'd24: exp_step = 11'd835;
      5'd25: exp_step = 11'd817;
      5'd26: exp_step = 11'd800;
      5'd27: exp_step = 11'd782;
      5'd28: exp_step = 11'd766;
      5'd29: exp_step = 11'd749;
      5'd30: exp_step = 11'd733;
      5'd31: exp_step = 11'd718;
    endcase
  endfunction

  logic [4:0]  whole;
  logic [4:0]  index;
  logic [10:0] rest;
  logic [16:0] base;
  logic [10:0] drop;

  assign whole = argument[20:16];
  assign index = argument[15:11];
  assign rest  = argument[10:0];
  assign base  = exp_entry(index);
  assign drop  = exp_step(index);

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

  // Interpolate, then shift by the whole part with rounding. Adding half an
  // LSB before the shift equals adding the last bit shifted out after it.
  logic [16:0] mantissa;
  logic [16:0] shifted;
  logic        round_up;

  assign mantissa = base_q - 17'((product_q + 22'd1023) >> 11);
  assign shifted  = mantissa >> whole_q;
  assign round_up = (whole_q != 5'd0) && mantissa[whole_q - 5'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (whole_q >= 5'd17) begin
      value <= '0;
    end else begin
      value <= shifted + 17'(round_up);
    end
  end

endmodule
