module gss_linker
  import gss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_push,
  input  link_entry_t link_entry,
  output logic        link_room_row,
  output logic        link_room_marker,
  output logic        desc_enable,
  output logic        desc_write,
  output logic [7:0]  desc_addr,
  output logic [63:0] desc_wdata,
  input  logic [63:0] desc_rdata,
  output logic        descriptors_ready,
  output logic        drop,
  output logic        release_valid,
  output logic [7:0]  release_ptr,
  output logic        clipped_valid,
  input  logic        clipped_ready,
  output event_t      clipped_event,
  output logic        unclipped_valid,
  input  logic        unclipped_ready,
  output event_t      unclipped_event
);
endmodule
