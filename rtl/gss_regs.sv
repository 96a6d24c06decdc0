// Core side of the APB bridge and the register file. A request seen through
// the synchronizer is served in one cycle, and the read data and error are
// held with the acknowledge until the request falls. After a core reset we
// serve nothing until the request has been seen low, so that a request raised
// before the reset is never served late.
module gss_regs
  import gss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      hold_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]      hold_wdata,
  input  logic             hold_write,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             cal_enable,
  output logic             detect_enable,
  output logic [1:0]       cfg_collector,
  output logic [3:0]       cfg_bin_shift,
  output logic [2:0]       cfg_tolerance,
  output logic [19:0]      cfg_threshold,
  output logic             config_changed,
  input  logic             config_taken,
  output logic [15:0]      fit_kx,
  output logic [15:0]      fit_ky,
  output logic [13:0]      cal_floor,
  output logic [7:0]       cal_turn_tracks,
  output logic [3:0][13:0] pend_threshold,
  output logic [3:0][17:0] pend_gain,
  output logic [3:0][15:0] pend_offset,
  input  logic             upd_valid,
  input  logic [1:0]       upd_collector,
  input  logic [17:0]      upd_gain,
  input  logic [15:0]      upd_offset,
  input  logic             drop_detector,
  input  logic             drop_linker,
  input  logic             cal_update,
  input  logic             cal_error,
  input  logic             cal_timeout,
  input  logic             event_sent,
  input  logic             descriptors_ready,
  input  logic [1:0]       cal_collector,
  input  logic             fitter_busy,
  input  logic [15:0]      fit_cycles_max,
  output logic             fit_cycles_clear
);

  // reset values
  localparam logic [13:0] THRESHOLD_RESET = 14'h3800;
  localparam logic [17:0] GAIN_RESET      = 18'h1_0000;
  localparam logic [15:0] OFFSET_RESET    = 16'h0000;

  // Register-map revision, read in CAPABILITY[11:8]: 1 for the map with
  // STATUS[4] (drops_seen), which revision A1 brought and B0 keeps
  localparam logic [3:0] MAP_REVISION = 4'd1;

  // request synchronizer
  // It carries the inverted level, so the request reads as present straight
  // after reset and the core waits for a low level before it is armed.
  logic request_low;
  logic request_seen;
  logic armed;
  logic serve;

  gss_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~req),
    .q     (request_low)
  );

  assign request_seen = !request_low;
  assign serve = armed && request_seen && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!request_seen)
        armed <= 1'b1;

      if (serve)
        ack <= 1'b1;
      else if (!request_seen)
        ack <= 1'b0;
    end
  end

  // address decode
  logic [11:0] word_addr;
  logic        collector_space;
  logic [1:0]  collector_index;
  logic [1:0]  collector_field;
  logic        mapped;
  logic        write_strobe;

  assign word_addr       = {hold_addr[11:2], 2'b00};
  assign collector_space = (word_addr[11:6] == REG_COLLECTOR_BASE[11:6]);
  assign collector_index = word_addr[5:4];
  assign collector_field = word_addr[3:2];

  always_comb begin
    case (word_addr)
      REG_CAPABILITY,
      REG_CONTROL,
      REG_STATUS,
      REG_DETECT_CONFIG,
      REG_PEAK_THRESHOLD,
      REG_FIT_SHAPE,
      REG_CAL_FLOOR,
      REG_CAL_TURN_TRACKS,
      REG_DROP_COUNT,
      REG_CAL_UPDATES,
      REG_CAL_ERRORS,
      REG_CAL_TIMEOUTS,
      REG_EVENT_COUNT,
      REG_FIT_CYCLES_MAX: mapped = 1'b1;
      default:            mapped = collector_space && (collector_field != 2'd3);
    endcase
  end

  assign write_strobe = serve && hold_write && mapped;

  function automatic logic write_to(input logic [11:0] offset);
    return write_strobe && (word_addr == offset);
  endfunction

  function automatic logic collector_write(input logic [1:0] collector, input logic [1:0] field);
    return write_strobe && collector_space
      && (collector_index == collector) && (collector_field == field);
  endfunction

  // Written values sit behind a gate that only a write opens, and the
  // coefficients behind one that a regression update opens as well. Each
  // register keeps its own address decode in front of it.
  logic write_clk;
  logic coefficient_clk;

  gss_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  gss_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (write_strobe || upd_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  // control and configuration
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_enable      <= 1'b0;
      detect_enable   <= 1'b0;
      cfg_collector   <= 2'd0;
      cfg_bin_shift   <= 4'd5;
      cfg_tolerance   <= 3'd4;
      cfg_threshold   <= 20'h0_2000;
      fit_kx          <= 16'h2000;
      fit_ky          <= 16'h8000;
      cal_floor       <= 14'h0100;
      cal_turn_tracks <= 8'h08;
    end else begin
      if (write_to(REG_CONTROL)) begin
        cal_enable    <= hold_wdata[0];
        detect_enable <= hold_wdata[1];
      end

      if (write_to(REG_DETECT_CONFIG)) begin
        cfg_collector <= hold_wdata[1:0];
        cfg_bin_shift <= hold_wdata[7:4];
        cfg_tolerance <= hold_wdata[10:8];
      end

      if (write_to(REG_PEAK_THRESHOLD))
        cfg_threshold <= hold_wdata[19:0];

      if (write_to(REG_FIT_SHAPE)) begin
        fit_kx <= hold_wdata[15:0];
        fit_ky <= hold_wdata[31:16];
      end

      if (write_to(REG_CAL_FLOOR))
        cal_floor <= hold_wdata[13:0];

      if (write_to(REG_CAL_TURN_TRACKS))
        cal_turn_tracks <= hold_wdata[7:0];
    end
  end

  // Shadowed registers. A write in the cycle of config_taken keeps the flag
  // set, because the detector took the values from before the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      config_changed <= 1'b0;
    else if (write_to(REG_DETECT_CONFIG) || write_to(REG_PEAK_THRESHOLD))
      config_changed <= 1'b1;
    else if (config_taken)
      config_changed <= 1'b0;
  end

  // pending coefficient sets
  logic [3:0][17:0] staged_gain;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        pend_threshold[c] <= THRESHOLD_RESET;
        staged_gain[c]    <= GAIN_RESET;
      end
    end else begin
      for (int c = 0; c < COLLECTORS; c++) begin
        if (collector_write(2'(c), 2'd0))
          pend_threshold[c] <= hold_wdata[13:0];

        if (collector_write(2'(c), 2'd1))
          staged_gain[c] <= hold_wdata[17:0];
      end
    end
  end

  // An OFFSET_c commit takes the collector's pending set over a regression
  // result in the same cycle, so the result is dropped.
  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        pend_gain[c]   <= GAIN_RESET;
        pend_offset[c] <= OFFSET_RESET;
      end
    end else begin
      for (int c = 0; c < COLLECTORS; c++) begin
        if (collector_write(2'(c), 2'd2)) begin
          pend_gain[c]   <= staged_gain[c];
          pend_offset[c] <= hold_wdata[15:0];
        end else if (upd_valid && upd_collector == 2'(c)) begin
          pend_gain[c]   <= upd_gain;
          pend_offset[c] <= upd_offset;
        end
      end
    end
  end

  // counters
  logic [15:0] drop_count;
  logic [15:0] cal_updates;
  logic [15:0] cal_errors;
  logic [15:0] cal_timeouts;
  logic [15:0] event_count;

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count   <= '0;
      cal_updates  <= '0;
      cal_errors   <= '0;
      cal_timeouts <= '0;
      event_count  <= '0;
    end else begin
      if (write_to(REG_DROP_COUNT))
        drop_count <= '0;
      else
        drop_count <= count_up(drop_count, 2'(drop_detector) + 2'(drop_linker));

      if (write_to(REG_CAL_UPDATES))
        cal_updates <= '0;
      else
        cal_updates <= count_up(cal_updates, {1'b0, cal_update});

      if (write_to(REG_CAL_ERRORS))
        cal_errors <= '0;
      else
        cal_errors <= count_up(cal_errors, {1'b0, cal_error});

      if (write_to(REG_CAL_TIMEOUTS))
        cal_timeouts <= '0;
      else
        cal_timeouts <= count_up(cal_timeouts, {1'b0, cal_timeout});

      if (write_to(REG_EVENT_COUNT))
        event_count <= '0;
      else
        event_count <= count_up(event_count, {1'b0, event_sent});
    end
  end

  // DROP_COUNT is not zero
  logic drops_seen;

  assign drops_seen = |drop_count;

  // The fitter keeps FIT_CYCLES_MAX and clears it on this pulse.
  assign fit_cycles_clear = write_to(REG_FIT_CYCLES_MAX);

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;

    if (collector_space) begin
      case (collector_field)
        2'd0:    read_value = {18'd0, pend_threshold[collector_index]};
        2'd1:    read_value = {14'd0, pend_gain[collector_index]};
        2'd2:    read_value = {16'd0, pend_offset[collector_index]};
        default: read_value = '0;
      endcase
    end else begin
      case (word_addr)
        REG_CAPABILITY:      read_value = {20'd0, MAP_REVISION, 4'(COLLECTORS), 4'(FIT_LANES)};
        REG_CONTROL:         read_value = {30'd0, detect_enable, cal_enable};
        REG_STATUS:          read_value = {27'd0, drops_seen, fitter_busy, cal_collector, descriptors_ready};
        REG_DETECT_CONFIG:   read_value = {21'd0, cfg_tolerance, cfg_bin_shift, 2'd0, cfg_collector};
        REG_PEAK_THRESHOLD:  read_value = {12'd0, cfg_threshold};
        REG_FIT_SHAPE:       read_value = {fit_ky, fit_kx};
        REG_CAL_FLOOR:       read_value = {18'd0, cal_floor};
        REG_CAL_TURN_TRACKS: read_value = {24'd0, cal_turn_tracks};
        REG_DROP_COUNT:      read_value = {16'd0, drop_count};
        REG_CAL_UPDATES:     read_value = {16'd0, cal_updates};
        REG_CAL_ERRORS:      read_value = {16'd0, cal_errors};
        REG_CAL_TIMEOUTS:    read_value = {16'd0, cal_timeouts};
        REG_EVENT_COUNT:     read_value = {16'd0, event_count};
        REG_FIT_CYCLES_MAX:  read_value = {16'd0, fit_cycles_max};
        default:             read_value = '0;
      endcase
    end
  end

  // Held response, loaded with the acknowledge and never reset, so that the
  // APB side reads the data of this access even across a core reset.
  always_ff @(posedge clk) begin
    if (serve) begin
      ack_rdata <= (hold_write || !mapped) ? 32'd0 : read_value;
      ack_error <= !mapped;
    end
  end

endmodule
