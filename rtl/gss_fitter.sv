module gss_fitter
  import gss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_valid,
  output logic         event_ready,
  input  event_t       event_in,
  input  logic [15:0]  fit_kx,
  input  logic [15:0]  fit_ky,
  input  logic         win_we,
  output logic         win_re,
  output logic [7:0]   win_raddr,
  input  logic [255:0] win_rdata,
  input  logic         rep_req,
  input  logic [7:0]   rep_addr,
  output logic         rep_grant,
  output logic         rep_rdata_valid,
  output logic [255:0] rep_rdata,
  output logic         release_valid,
  output logic [7:0]   release_ptr,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [95:0]  result_data,
  output logic         busy,
  input  logic         fit_cycles_clear,
  output logic [15:0]  fit_cycles_max
);
endmodule
