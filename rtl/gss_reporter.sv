module gss_reporter
  import gss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_valid,
  output logic         event_ready,
  input  event_t       event_in,
  output logic         rep_req,
  output logic [7:0]   rep_addr,
  input  logic         rep_grant,
  input  logic         rep_rdata_valid,
  input  logic [255:0] rep_rdata,
  output logic         release_valid,
  output logic [7:0]   release_ptr,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [95:0]  result_data
);
endmodule
