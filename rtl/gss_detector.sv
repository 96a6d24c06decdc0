module gss_detector
  import gss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             s5_valid,
  input  logic [31:0]      s5_pos,
  input  logic             s5_boundary,
  input  logic [3:0][19:0] s5_intensity,
  input  logic [3:0]       s5_clipped,
  input  logic             detect_enable,
  input  logic [1:0]       cfg_collector,
  input  logic [3:0]       cfg_bin_shift,
  input  logic [2:0]       cfg_tolerance,
  input  logic [19:0]      cfg_threshold,
  input  logic             config_changed,
  output logic             config_taken,
  input  logic             descriptors_ready,
  output logic             win_we,
  output logic [7:0]       win_waddr,
  output logic [255:0]     win_wdata,
  output logic             link_push,
  output link_entry_t      link_entry,
  input  logic             link_room_row,
  input  logic             link_room_marker,
  input  logic             release_linker_valid,
  input  logic [7:0]       release_linker_ptr,
  input  logic             release_reporter_valid,
  input  logic [7:0]       release_reporter_ptr,
  input  logic             release_fitter_valid,
  input  logic [7:0]       release_fitter_ptr,
  output logic             drop
);
endmodule
