module gss_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] smp_hi,
  input  logic [13:0] smp_lo,
  input  logic        s1_valid,
  input  logic        s1_boundary,
  input  logic [13:0] pend_threshold,
  input  logic [17:0] pend_gain,
  input  logic [15:0] pend_offset,
  output logic [13:0] s1_hi,
  output logic [13:0] s1_lo,
  output logic        s1_use_high,
  output logic [19:0] s5_intensity,
  output logic        s5_clipped,
  output logic [19:0] mrg_intensity
);
endmodule
