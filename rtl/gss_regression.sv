module gss_regression (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s1_valid,
  input  logic             s1_boundary,
  input  logic [3:0][13:0] s1_hi,
  input  logic [3:0][13:0] s1_lo,
  input  logic [3:0]       s1_use_high,
  input  logic             cal_enable,
  input  logic [13:0]      cal_floor,
  input  logic [7:0]       cal_turn_tracks,
  output logic             upd_valid,
  output logic [1:0]       upd_collector,
  output logic [17:0]      upd_gain,
  output logic [15:0]      upd_offset,
  output logic             cal_update,
  output logic             cal_error,
  output logic             cal_timeout,
  output logic [1:0]       cal_collector
);
endmodule
