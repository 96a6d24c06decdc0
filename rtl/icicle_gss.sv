// Icicle-GSS top level with the units, the memory wrappers and the window port select
module icicle_gss
  import gss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [111:0] smp_data,
  input  logic [31:0]  smp_pos,
  output logic         mrg_valid,
  output logic [79:0]  mrg_data,
  output logic [31:0]  mrg_pos,
  output logic         evt_valid,
  output logic [95:0]  evt_data,
  input  logic         evt_ready,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic apb_domain_rst_n;

  gss_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  gss_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_domain_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // position pipeline
  logic        s1_valid;
  logic        s1_boundary;
  logic        s5_valid;
  logic [31:0] s5_pos;
  logic        s5_boundary;

  gss_position u_position (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_pos     (smp_pos),
    .s1_valid    (s1_valid),
    .s1_boundary (s1_boundary),
    .s5_valid    (s5_valid),
    .s5_pos      (s5_pos),
    .s5_boundary (s5_boundary),
    .mrg_valid   (mrg_valid),
    .mrg_pos     (mrg_pos)
  );

  // merge pipelines
  logic [3:0][13:0] pend_threshold;
  logic [3:0][17:0] pend_gain;
  logic [3:0][15:0] pend_offset;
  logic [3:0][13:0] s1_hi;
  logic [3:0][13:0] s1_lo;
  logic [3:0]       s1_use_high;
  logic [3:0][19:0] s5_intensity;
  logic [3:0]       s5_clipped;

  gss_merge u_merge0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_hi         (smp_data[13:0]),
    .smp_lo         (smp_data[27:14]),
    .s1_valid       (s1_valid),
    .s1_boundary    (s1_boundary),
    .pend_threshold (pend_threshold[0]),
    .pend_gain      (pend_gain[0]),
    .pend_offset    (pend_offset[0]),
    .s1_hi          (s1_hi[0]),
    .s1_lo          (s1_lo[0]),
    .s1_use_high    (s1_use_high[0]),
    .s5_intensity   (s5_intensity[0]),
    .s5_clipped     (s5_clipped[0]),
    .mrg_intensity  (mrg_data[19:0])
  );

  gss_merge u_merge1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_hi         (smp_data[41:28]),
    .smp_lo         (smp_data[55:42]),
    .s1_valid       (s1_valid),
    .s1_boundary    (s1_boundary),
    .pend_threshold (pend_threshold[1]),
    .pend_gain      (pend_gain[1]),
    .pend_offset    (pend_offset[1]),
    .s1_hi          (s1_hi[1]),
    .s1_lo          (s1_lo[1]),
    .s1_use_high    (s1_use_high[1]),
    .s5_intensity   (s5_intensity[1]),
    .s5_clipped     (s5_clipped[1]),
    .mrg_intensity  (mrg_data[39:20])
  );

  gss_merge u_merge2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_hi         (smp_data[69:56]),
    .smp_lo         (smp_data[83:70]),
    .s1_valid       (s1_valid),
    .s1_boundary    (s1_boundary),
    .pend_threshold (pend_threshold[2]),
    .pend_gain      (pend_gain[2]),
    .pend_offset    (pend_offset[2]),
    .s1_hi          (s1_hi[2]),
    .s1_lo          (s1_lo[2]),
    .s1_use_high    (s1_use_high[2]),
    .s5_intensity   (s5_intensity[2]),
    .s5_clipped     (s5_clipped[2]),
    .mrg_intensity  (mrg_data[59:40])
  );

  gss_merge u_merge3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_hi         (smp_data[97:84]),
    .smp_lo         (smp_data[111:98]),
    .s1_valid       (s1_valid),
    .s1_boundary    (s1_boundary),
    .pend_threshold (pend_threshold[3]),
    .pend_gain      (pend_gain[3]),
    .pend_offset    (pend_offset[3]),
    .s1_hi          (s1_hi[3]),
    .s1_lo          (s1_lo[3]),
    .s1_use_high    (s1_use_high[3]),
    .s5_intensity   (s5_intensity[3]),
    .s5_clipped     (s5_clipped[3]),
    .mrg_intensity  (mrg_data[79:60])
  );

  // regression engine
  logic        cal_enable;
  logic [13:0] cal_floor;
  logic [7:0]  cal_turn_tracks;
  logic        upd_valid;
  logic [1:0]  upd_collector;
  logic [17:0] upd_gain;
  logic [15:0] upd_offset;
  logic        cal_update;
  logic        cal_error;
  logic        cal_timeout;
  logic [1:0]  cal_collector;

  gss_regression u_regression (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s1_valid        (s1_valid),
    .s1_boundary     (s1_boundary),
    .s1_hi           (s1_hi),
    .s1_lo           (s1_lo),
    .s1_use_high     (s1_use_high),
    .cal_enable      (cal_enable),
    .cal_floor       (cal_floor),
    .cal_turn_tracks (cal_turn_tracks),
    .upd_valid       (upd_valid),
    .upd_collector   (upd_collector),
    .upd_gain        (upd_gain),
    .upd_offset      (upd_offset),
    .cal_update      (cal_update),
    .cal_error       (cal_error),
    .cal_timeout     (cal_timeout),
    .cal_collector   (cal_collector)
  );

  // event detector
  logic         detect_enable;
  logic [1:0]   cfg_collector;
  logic [3:0]   cfg_bin_shift;
  logic [2:0]   cfg_tolerance;
  logic [19:0]  cfg_threshold;
  logic         config_changed;
  logic         config_taken;
  logic         descriptors_ready;
  logic         win_we;
  logic [7:0]   win_waddr;
  logic [255:0] win_wdata;
  logic         link_push;
  link_entry_t  link_entry;
  logic         link_room_row;
  logic         link_room_marker;
  logic         release_linker_valid;
  logic [7:0]   release_linker_ptr;
  logic         release_reporter_valid;
  logic [7:0]   release_reporter_ptr;
  logic         release_fitter_valid;
  logic [7:0]   release_fitter_ptr;
  logic         drop_detector;

  gss_detector u_detector (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .s5_valid               (s5_valid),
    .s5_pos                 (s5_pos),
    .s5_boundary            (s5_boundary),
    .s5_intensity           (s5_intensity),
    .s5_clipped             (s5_clipped),
    .detect_enable          (detect_enable),
    .cfg_collector          (cfg_collector),
    .cfg_bin_shift          (cfg_bin_shift),
    .cfg_tolerance          (cfg_tolerance),
    .cfg_threshold          (cfg_threshold),
    .config_changed         (config_changed),
    .config_taken           (config_taken),
    .descriptors_ready      (descriptors_ready),
    .win_we                 (win_we),
    .win_waddr              (win_waddr),
    .win_wdata              (win_wdata),
    .link_push              (link_push),
    .link_entry             (link_entry),
    .link_room_row          (link_room_row),
    .link_room_marker       (link_room_marker),
    .release_linker_valid   (release_linker_valid),
    .release_linker_ptr     (release_linker_ptr),
    .release_reporter_valid (release_reporter_valid),
    .release_reporter_ptr   (release_reporter_ptr),
    .release_fitter_valid   (release_fitter_valid),
    .release_fitter_ptr     (release_fitter_ptr),
    .drop                   (drop_detector)
  );

  // linker
  logic        desc_enable;
  logic        desc_write;
  logic [7:0]  desc_addr;
  logic [63:0] desc_wdata;
  logic [63:0] desc_rdata;
  logic        drop_linker;
  logic        clipped_valid;
  logic        clipped_ready;
  event_t      clipped_event;
  logic        unclipped_valid;
  logic        unclipped_ready;
  event_t      unclipped_event;

  gss_linker u_linker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .link_push         (link_push),
    .link_entry        (link_entry),
    .link_room_row     (link_room_row),
    .link_room_marker  (link_room_marker),
    .desc_enable       (desc_enable),
    .desc_write        (desc_write),
    .desc_addr         (desc_addr),
    .desc_wdata        (desc_wdata),
    .desc_rdata        (desc_rdata),
    .descriptors_ready (descriptors_ready),
    .drop              (drop_linker),
    .release_valid     (release_linker_valid),
    .release_ptr       (release_linker_ptr),
    .clipped_valid     (clipped_valid),
    .clipped_ready     (clipped_ready),
    .clipped_event     (clipped_event),
    .unclipped_valid   (unclipped_valid),
    .unclipped_ready   (unclipped_ready),
    .unclipped_event   (unclipped_event)
  );

  // peak reporter
  logic         rep_req;
  logic [7:0]   rep_addr;
  logic         rep_grant;
  logic         rep_rdata_valid;
  logic [255:0] rep_rdata;
  logic         rep_result_valid;
  logic         rep_result_ready;
  logic [95:0]  rep_result_data;

  gss_reporter u_reporter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .event_valid     (unclipped_valid),
    .event_ready     (unclipped_ready),
    .event_in        (unclipped_event),
    .rep_req         (rep_req),
    .rep_addr        (rep_addr),
    .rep_grant       (rep_grant),
    .rep_rdata_valid (rep_rdata_valid),
    .rep_rdata       (rep_rdata),
    .release_valid   (release_reporter_valid),
    .release_ptr     (release_reporter_ptr),
    .result_valid    (rep_result_valid),
    .result_ready    (rep_result_ready),
    .result_data     (rep_result_data)
  );

  // profile fitter
  logic [15:0]  fit_kx;
  logic [15:0]  fit_ky;
  logic         win_re;
  logic [7:0]   win_raddr;
  logic [255:0] win_rdata;
  logic         fit_result_valid;
  logic         fit_result_ready;
  logic [95:0]  fit_result_data;
  logic         fitter_busy;
  logic         fit_cycles_clear;
  logic [15:0]  fit_cycles_max;

  gss_fitter u_fitter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .event_valid      (clipped_valid),
    .event_ready      (clipped_ready),
    .event_in         (clipped_event),
    .fit_kx           (fit_kx),
    .fit_ky           (fit_ky),
    .win_we           (win_we),
    .win_re           (win_re),
    .win_raddr        (win_raddr),
    .win_rdata        (win_rdata),
    .rep_req          (rep_req),
    .rep_addr         (rep_addr),
    .rep_grant        (rep_grant),
    .rep_rdata_valid  (rep_rdata_valid),
    .rep_rdata        (rep_rdata),
    .release_valid    (release_fitter_valid),
    .release_ptr      (release_fitter_ptr),
    .result_valid     (fit_result_valid),
    .result_ready     (fit_result_ready),
    .result_data      (fit_result_data),
    .busy             (fitter_busy),
    .fit_cycles_clear (fit_cycles_clear),
    .fit_cycles_max   (fit_cycles_max)
  );

  // event output
  logic event_sent;

  gss_event_out u_event_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fit_valid  (fit_result_valid),
    .fit_ready  (fit_result_ready),
    .fit_data   (fit_result_data),
    .rep_valid  (rep_result_valid),
    .rep_ready  (rep_result_ready),
    .rep_data   (rep_result_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .event_sent (event_sent)
  );

  // APB bridge
  logic        req;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  gss_apb u_apb (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_domain_rst_n),
    .core_rst_n_in (rst_n),
    .scan_mode     (scan_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .hold_write    (hold_write),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  // register file
  gss_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .hold_write        (hold_write),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .cal_enable        (cal_enable),
    .detect_enable     (detect_enable),
    .cfg_collector     (cfg_collector),
    .cfg_bin_shift     (cfg_bin_shift),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_threshold     (cfg_threshold),
    .config_changed    (config_changed),
    .config_taken      (config_taken),
    .fit_kx            (fit_kx),
    .fit_ky            (fit_ky),
    .cal_floor         (cal_floor),
    .cal_turn_tracks   (cal_turn_tracks),
    .pend_threshold    (pend_threshold),
    .pend_gain         (pend_gain),
    .pend_offset       (pend_offset),
    .upd_valid         (upd_valid),
    .upd_collector     (upd_collector),
    .upd_gain          (upd_gain),
    .upd_offset        (upd_offset),
    .drop_detector     (drop_detector),
    .drop_linker       (drop_linker),
    .cal_update        (cal_update),
    .cal_error         (cal_error),
    .cal_timeout       (cal_timeout),
    .event_sent        (event_sent),
    .descriptors_ready (descriptors_ready),
    .cal_collector     (cal_collector),
    .fitter_busy       (fitter_busy),
    .fit_cycles_max    (fit_cycles_max),
    .fit_cycles_clear  (fit_cycles_clear)
  );

  // window memory, a row write takes the port over a read
  logic        window_enable;
  logic [7:0]  window_addr;
  logic [63:0] window_rdata0;
  logic [63:0] window_rdata1;
  logic [63:0] window_rdata2;
  logic [63:0] window_rdata3;

  assign window_enable = win_we || win_re;
  assign window_addr   = win_we ? win_waddr : win_raddr;
  assign win_rdata     = {window_rdata3, window_rdata2, window_rdata1, window_rdata0};

  gss_window_ram u_window0 (
    .clk    (clk),
    .enable (window_enable),
    .write  (win_we),
    .addr   (window_addr),
    .wdata  (win_wdata[63:0]),
    .rdata  (window_rdata0)
  );

  gss_window_ram u_window1 (
    .clk    (clk),
    .enable (window_enable),
    .write  (win_we),
    .addr   (window_addr),
    .wdata  (win_wdata[127:64]),
    .rdata  (window_rdata1)
  );

  gss_window_ram u_window2 (
    .clk    (clk),
    .enable (window_enable),
    .write  (win_we),
    .addr   (window_addr),
    .wdata  (win_wdata[191:128]),
    .rdata  (window_rdata2)
  );

  gss_window_ram u_window3 (
    .clk    (clk),
    .enable (window_enable),
    .write  (win_we),
    .addr   (window_addr),
    .wdata  (win_wdata[255:192]),
    .rdata  (window_rdata3)
  );

  // descriptor memory, low half in u_descriptor0
  gss_descriptor_ram u_descriptor0 (
    .clk    (clk),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_addr),
    .wdata  (desc_wdata[31:0]),
    .rdata  (desc_rdata[31:0])
  );

  gss_descriptor_ram u_descriptor1 (
    .clk    (clk),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_addr),
    .wdata  (desc_wdata[63:32]),
    .rdata  (desc_rdata[63:32])
  );

endmodule
