module gss_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_pos,
  output logic        s1_valid,
  output logic        s1_boundary,
  output logic        s5_valid,
  output logic [31:0] s5_pos,
  output logic        s5_boundary,
  output logic        mrg_valid,
  output logic [31:0] mrg_pos
);
endmodule
