// Base-2 logarithm of a sample, split into the parts that the lane combines
module gss_fit_log (
  input  logic [19:0] sample,
  output logic [20:0] base,
  output logic [11:0] step,
  output logic [13:0] fraction
);

  // log2(1 + i/32) in Q0.16, as tabulated in the specification
  function automatic logic [16:0] log_entry(input logic [5:0] index);
    case (index)
      6'd0 : log_entry = 17'd0;
      6'd1 : log_entry = 17'd2909;
      6'd2 : log_entry = 17'd5732;
      6'd3 : log_entry = 17'd8473;
      6'd4 : log_entry = 17'd11136;
      6'd5 : log_entry = 17'd13727;
      6'd6 : log_entry = 17'd16248;
      6'd7 : log_entry = 17'd18704;
      6'd8 : log_entry = 17'd21098;
      6'd9 : log_entry = 17'd23433;
      6'd10: log_entry = 17'd25711;
      6'd11: log_entry = 17'd27936;
      6'd12: log_entry = 17'd30109;
      6'd13: log_entry = 17'd32234;
      6'd14: log_entry = 17'd34312;
      6'd15: log_entry = 17'd36346;
      6'd16: log_entry = 17'd38336;
      6'd17: log_entry = 17'd40286;
      6'd18: log_entry = 17'd42196;
      6'd19: log_entry = 17'd44068;
      6'd20: log_entry = 17'd45904;
      6'd21: log_entry = 17'd47705;
      6'd22: log_entry = 17'd49472;
      6'd23: log_entry = 17'd51207;
      6'd24: log_entry = 17'd52911;
      6'd25: log_entry = 17'd54584;
      6'd26: log_entry = 17'd56229;
      6'd27: log_entry = 17'd57845;
      6'd28: log_entry = 17'd59434;
      6'd29: log_entry = 17'd60997;
      6'd30: log_entry = 17'd62534;
      6'd31: log_entry = 17'd64047;
      6'd32: log_entry = 17'd65536;
      default: log_entry = 17'd0;
    endcase
  endfunction

  // leading one
  logic [4:0] exponent;

  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (sample[bit_index])
        exponent = 5'(bit_index);
    end
  end

  // normalised fraction and table step
  logic [18:0] normalised;
  logic [5:0]  index;
  logic [16:0] entry;

  assign normalised = 19'(sample << (5'd19 - exponent));
  assign index      = {1'b0, normalised[18:14]};
  assign fraction   = normalised[13:0];
  assign entry      = log_entry(index);
  assign step       = 12'(log_entry(index + 6'd1) - entry);
  assign base       = {exponent, 16'd0} + {4'd0, entry};

endmodule
