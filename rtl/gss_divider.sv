// Unsigned restoring divider, one quotient bit a cycle. The quotient
// saturates to all ones and overflow is set when it does not fit.
module gss_divider #(
  parameter int NUM_WIDTH = 64,
  parameter int DEN_WIDTH = 52,
  parameter int QUO_WIDTH = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0] denominator,
  output logic                 busy,
  output logic                 done,
  output logic [QUO_WIDTH-1:0] quotient,
  output logic                 overflow
);
endmodule
