module gss_event_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fit_valid,
  output logic        fit_ready,
  input  logic [95:0] fit_data,
  input  logic        rep_valid,
  output logic        rep_ready,
  input  logic [95:0] rep_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [95:0] evt_data,
  output logic        event_sent
);
endmodule
