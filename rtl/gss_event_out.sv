// Event output queue of four records, one record taken a cycle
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

  logic        empty;
  logic        full;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]  level;
  // verilator lint_on UNUSEDSIGNAL
  logic [95:0] push_data;

  // The fitter goes first when both offer in one cycle. Ready does not look
  // at evt_ready, to keep the port input off the fitter and reporter paths.
  assign fit_ready  = !full;
  assign rep_ready  = !full && !fit_valid;
  assign event_sent = (fit_valid || rep_valid) && !full;
  assign push_data  = fit_valid ? fit_data : rep_data;

  gss_fifo #(
    .WIDTH (96),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (event_sent),
    .push_data (push_data),
    .pop       (evt_ready),
    .head      (evt_data),
    .empty     (empty),
    .full      (full),
    .level     (level)
  );

  assign evt_valid = !empty;

endmodule
