// Icicle-GSS top-level testbench
`timescale 1ns/1ps

module icicle_gss_tb;
  import gss_tb_pkg::*;

  localparam int MAX_STIMULUS = 262144;
  localparam int MAX_MERGED   = 262144;
  localparam int MAX_EVENTS   = 16384;
  localparam int MAX_APB      = 4096;
  localparam int LATENCY      = 7;
  localparam int RING         = 64;
  localparam int MAX_PROBE    = 15;

  // First transfers after each reset, from the reset table of the interface.
  // With rst_n rising before clk edge E0 the sample for E0+2 is the first one
  // taken. With apb_rst_n rising before apb_clk edge A0 the first access phase
  // accepted is at A0+4. With rst_n rising before apb_clk edge B0 an access
  // phase at B0+4 or later completes normally and one at B0+3 ends with an error.
  localparam int CORE_FIRST_SAMPLE = 2;
  localparam int APB_FIRST_ACCESS  = 4;
  localparam int CORE_FLAG_ACCESS  = 4;

  // An access that finds the bridge idle spends 5 or 6 apb_clk cycles in its
  // access phase, and one that starts within one idle cycle of the previous
  // one can wait up to two more. This bench leaves one idle cycle between
  // accesses, where the wait is at most one cycle. Under the core-reset flag
  // the answer comes in the next cycle.
  localparam int APB_CYCLES_MIN   = 5;
  localparam int APB_CYCLES_MAX   = 7;
  localparam int APB_CYCLES_FLAG  = 2;
  localparam real RESET_PULSE_NS  = 100.0;

  localparam int SOURCE_PREDICT = 0;
  localparam int SOURCE_FILE    = 1;

  localparam int READY_ALWAYS       = 0;
  localparam int READY_BACKPRESSURE = 1;
  localparam int READY_LIGHT        = 2;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic [111:0] smp_data = '0;
  logic [31:0]  smp_pos = '0;
  logic         mrg_valid;
  logic [79:0]  mrg_data;
  logic [31:0]  mrg_pos;
  logic         evt_valid;
  logic [95:0]  evt_data;
  logic         evt_ready = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  icicle_gss dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_pos     (smp_pos),
    .mrg_valid   (mrg_valid),
    .mrg_data    (mrg_data),
    .mrg_pos     (mrg_pos),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit monitors_on = 1'b0;

  gss_tb_event_port event_port (
    .clk       (clk),
    .enable    (monitors_on),
    .rst_n     (rst_n),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .evt_ready (evt_ready)
  );

  // clocks
  real core_period_ns = 7.142;
  real apb_period_ns = 20.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.142;
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the APB clock starts off the core edges to keep the two phases apart at time 0
  initial begin
    #(3.3);
    forever begin
      #(apb_period_ns / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // check bookkeeping
  gss_tb_checks checks = new();

  function automatic void check(string name, bit ok, string detail = "");
    checks.check(name, ok, detail);
  endfunction

  function automatic void pass(string name);
    checks.pass(name);
  endfunction

  function automatic void require(string name);
    checks.require(name);
  endfunction

  function automatic void note(string text);
    $display("%0t NOTE %s", $realtime, text);
  endfunction

  // figures printed by the workload run
  string figure_names[$];
  longint figure_values[$];

  function automatic void figure(string name, longint value);
    figure_names.push_back(name);
    figure_values.push_back(value);
  endfunction

  // Stream and scoreboard state. Everything that the core tick touches is
  // initialised here, because a netlist run starts the bench's own
  // variables from random values too.
  longint core_edge = 0;
  bit     core_in_reset = 1'b1;
  longint accept_from = 0;
  longint accepted_samples = 0;
  longint refused_samples = 0;

  logic [144:0] stimulus_mem [MAX_STIMULUS];
  logic [111:0] merged_mem [MAX_MERGED];
  logic [95:0]  events_mem [MAX_EVENTS];
  logic [79:0]  apb_mem [MAX_APB];
  logic [31:0]  meta_mem [16];

  int stream_length = 0;
  int stream_index = 0;
  bit stream_active = 1'b0;
  int merged_count = 0;
  int merged_index = 0;
  int events_count = 0;
  int apb_count = 0;
  int expect_source = SOURCE_PREDICT;

  logic [144:0] direct_queue[$];

  // per-edge history of what the core accepted
  bit          hist_valid [RING];
  bit          hist_known [RING];
  logic [31:0] hist_pos [RING];
  logic [79:0] hist_data [RING];

  longint latency_match [4][MAX_PROBE + 1];
  longint position_match [MAX_PROBE + 1];
  longint output_miss [MAX_PROBE + 1];
  longint outputs_valid = 0;

  // coefficients as the bench expects them
  logic [13:0] pend_threshold [4];
  logic [17:0] pend_gain [4];
  logic [15:0] pend_offset [4];
  logic [17:0] staged_gain [4];
  logic [13:0] bank_threshold [4];
  logic [17:0] bank_gain [4];
  logic [15:0] bank_offset [4];
  bit          bank_known = 1'b1;
  bit          coefficient_write_open = 1'b0;
  bit          have_track = 1'b0;
  logic [15:0] last_track = '0;

  // regression engine as the bench expects it
  bit          cal_on = 1'b0;
  bit          cal_model_valid = 1'b1;
  logic [13:0] cal_floor_value = 14'h100;
  logic [7:0]  cal_turn_value = 8'd8;
  bit          turn_active = 1'b0;
  int          turn_collector = 0;
  int          turn_tracks = 0;
  int          next_collector = 0;
  longint      turn_count = 0;
  longint      sum_x = 0;
  longint      sum_y = 0;
  longint      sum_xx = 0;
  longint      sum_xy = 0;
  bit          solve_busy = 1'b0;
  longint      solve_edge = 0;
  bit          solve_error = 1'b0;
  int          solve_collector = 0;
  logic [17:0] solve_gain = '0;
  logic [15:0] solve_offset = '0;
  int          expected_updates = 0;
  int          expected_errors = 0;
  int          expected_timeouts = 0;

  // event scoreboard
  logic [95:0] expected_value[$];
  logic [95:0] expected_mask[$];
  bit          expected_used[$];
  logic [95:0] unexpected_records[$];
  bit          expect_events = 1'b0;
  longint      records_taken = 0;
  longint      records_matched = 0;
  longint      clipped_matched = 0;

  // event port drive
  int     ready_mode = READY_ALWAYS;
  int     ready_low_from [2];
  int     ready_low_to [2];
  int     ready_random_from = 0;
  logic [15:0] ready_lfsr = 16'hACE1;

  function automatic void reset_coefficients();
    for (int c = 0; c < 4; c++) begin
      pend_threshold[c] = RESET_THRESHOLD;
      pend_gain[c] = RESET_GAIN;
      pend_offset[c] = RESET_OFFSET;
      staged_gain[c] = RESET_GAIN;
      bank_threshold[c] = RESET_THRESHOLD;
      bank_gain[c] = RESET_GAIN;
      bank_offset[c] = RESET_OFFSET;
    end
    bank_known = 1'b1;
    have_track = 1'b0;
    cal_on = 1'b0;
    cal_floor_value = 14'h100;
    cal_turn_value = 8'd8;
    turn_active = 1'b0;
    next_collector = 0;
    solve_busy = 1'b0;
  endfunction

  function automatic void clear_history();
    for (int i = 0; i < RING; i++) begin
      hist_valid[i] = 1'b0;
      hist_known[i] = 1'b0;
      hist_pos[i] = '0;
      hist_data[i] = '0;
    end
  endfunction

  function automatic void clear_latency();
    for (int d = 0; d <= MAX_PROBE; d++) begin
      for (int c = 0; c < 4; c++)
        latency_match[c][d] = 0;
      position_match[d] = 0;
      output_miss[d] = 0;
    end
    outputs_valid = 0;
  endfunction

  initial begin
    reset_coefficients();
    clear_history();
    clear_latency();
    for (int i = 0; i < 16; i++)
      meta_mem[i] = '0;
    ready_low_from[0] = 0;
    ready_low_from[1] = 0;
    ready_low_to[0] = 0;
    ready_low_to[1] = 0;
  end

  function automatic int ring_slot(longint at_edge);
    return int'(at_edge % RING);
  endfunction

  // bench copy of the pending sets, updated when an APB write completes
  function automatic void note_register_write(logic [11:0] addr, logic [31:0] data);
    int collector;
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word >= 12'h100 && word < 12'h140) begin
      collector = int'((word - 12'h100) >> 4);
      case (word[3:0])
        4'h0: pend_threshold[collector] = data[13:0];
        4'h4: staged_gain[collector] = data[17:0];
        4'h8: begin
          pend_gain[collector] = staged_gain[collector];
          pend_offset[collector] = data[15:0];
        end
        default: ;
      endcase
    end
    if (word == ADDR_CONTROL)
      cal_on = data[0];
    if (word == ADDR_CAL_FLOOR)
      cal_floor_value = data[13:0];
    if (word == ADDR_CAL_TURN_TRACKS)
      cal_turn_value = data[7:0];
  endfunction

  // Regression engine model, one accepted sample at a time. Only used when
  // the bench predicts the merged output itself.
  function automatic void regression_step(longint at_edge, logic [111:0] data, bit boundary);
    logic [13:0] hi;
    logic [13:0] lo;
    int limit;
    if (!cal_on) begin
      turn_active = 1'b0;
      next_collector = 0;
      return;
    end
    limit = (cal_turn_value == 0) ? 256 : int'(cal_turn_value);
    if (boundary) begin
      if (turn_active) begin
        turn_tracks++;
        if (turn_tracks == limit + 1) begin
          expected_timeouts++;
          next_collector = (turn_collector + 1) % 4;
          turn_active = 1'b0;
        end
      end
      if (!turn_active && !(solve_busy && at_edge <= solve_edge)) begin
        turn_active = 1'b1;
        turn_collector = next_collector;
        turn_tracks = 1;
        turn_count = 0;
        sum_x = 0;
        sum_y = 0;
        sum_xx = 0;
        sum_xy = 0;
      end
    end
    if (!turn_active)
      return;
    hi = data[28 * turn_collector +: 14];
    lo = data[28 * turn_collector + 14 +: 14];
    if (hi < bank_threshold[turn_collector] && lo >= cal_floor_value) begin
      turn_count++;
      sum_x += longint'(lo);
      sum_y += longint'(hi);
      sum_xx += longint'(lo) * longint'(lo);
      sum_xy += longint'(lo) * longint'(hi);
      if (turn_count == 4096) begin
        regression_solve(sum_x, sum_y, sum_xx, sum_xy, solve_error, solve_gain, solve_offset);
        solve_busy = 1'b1;
        solve_edge = at_edge + 128;
        solve_collector = turn_collector;
        next_collector = (turn_collector + 1) % 4;
        turn_active = 1'b0;
      end
    end
  endfunction

  function automatic void regression_finish(longint at_edge);
    if (solve_busy && at_edge >= solve_edge) begin
      solve_busy = 1'b0;
      if (solve_error) begin
        expected_errors++;
      end else begin
        expected_updates++;
        pend_gain[solve_collector] = solve_gain;
        pend_offset[solve_collector] = solve_offset;
      end
    end
  endfunction

  // merged outputs, checked at every edge
  function automatic void check_merged(longint at_edge);
    int slot;
    slot = ring_slot(at_edge - LATENCY);
    if (rst_n !== 1'b1) begin
      if (mrg_valid === 1'b0)
        pass("reset.merged_quiet");
      else
        check("reset.merged_quiet", 1'b0, "mrg_valid while rst_n is low");
      return;
    end
    if (at_edge > LATENCY && hist_valid[slot]) begin
      if (mrg_valid === 1'b1)
        pass("merge.valid");
      else
        check("merge.valid", 1'b0, $sformatf("no merged output for the sample at position %08h", hist_pos[slot]));
      if (mrg_valid === 1'b1 && hist_known[slot]) begin
        if (mrg_pos === hist_pos[slot])
          pass("merge.position");
        else
          check("merge.position", 1'b0, $sformatf("mrg_pos %08h, expected %08h", mrg_pos, hist_pos[slot]));
        for (int c = 0; c < 4; c++)
          if (mrg_data[20 * c +: 20] === hist_data[slot][20 * c +: 20])
            pass("merge.data");
          else
            check("merge.data", 1'b0, $sformatf("collector %0d at position %08h: %05h, expected %05h", c,
                                                hist_pos[slot], mrg_data[20 * c +: 20],
                                                hist_data[slot][20 * c +: 20]));
      end
    end else if (mrg_valid === 1'b0) begin
      pass("merge.idle");
    end else begin
      check("merge.idle", 1'b0, "mrg_valid without a sample seven cycles before");
    end

    // latency seen on each collector, independent of the checks above
    if (mrg_valid === 1'b1)
      outputs_valid++;
    for (int d = 1; d <= MAX_PROBE; d++) begin
      slot = ring_slot(at_edge - d);
      if (at_edge > d && hist_valid[slot]) begin
        if (mrg_valid !== 1'b1)
          output_miss[d]++;
        else if (hist_known[slot]) begin
          for (int c = 0; c < 4; c++)
            if (mrg_data[20 * c +: 20] === hist_data[slot][20 * c +: 20])
              latency_match[c][d]++;
          if (mrg_pos === hist_pos[slot])
            position_match[d]++;
        end
      end
    end
  endfunction

  // samples that the core takes at this edge
  function automatic void accept_sample(longint at_edge);
    int slot;
    bit boundary;
    logic [79:0] expected;
    logic [31:0] expected_pos;
    bit known;
    logic [13:0] hi;
    logic [13:0] lo;

    slot = ring_slot(at_edge);
    hist_valid[slot] = 1'b0;
    hist_known[slot] = 1'b0;

    if (rst_n !== 1'b1) begin
      clear_history();
      reset_coefficients();
      core_in_reset = 1'b1;
      if (smp_valid === 1'b1)
        refused_samples++;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      accept_from = at_edge + (scan_mode === 1'b1 ? 0 : CORE_FIRST_SAMPLE);
    end
    regression_finish(at_edge);
    if (smp_valid !== 1'b1)
      return;
    if (at_edge < accept_from) begin
      refused_samples++;
      return;
    end

    accepted_samples++;
    boundary = !have_track || (smp_pos[31:16] !== last_track);
    have_track = 1'b1;
    last_track = smp_pos[31:16];

    if (boundary) begin
      if (coefficient_write_open) begin
        bank_known = 1'b0;
      end else begin
        bank_known = 1'b1;
        for (int c = 0; c < 4; c++) begin
          bank_threshold[c] = pend_threshold[c];
          bank_gain[c] = pend_gain[c];
          bank_offset[c] = pend_offset[c];
        end
      end
    end

    if (expect_source == SOURCE_FILE) begin
      if (merged_index < merged_count) begin
        expected = merged_mem[merged_index][79:0];
        expected_pos = merged_mem[merged_index][111:80];
        known = 1'b1;
      end else begin
        expected = '0;
        expected_pos = smp_pos;
        known = 1'b0;
        check("merge.count", 1'b0, "more valid samples than merged lines");
      end
      merged_index++;
    end else begin
      for (int c = 0; c < 4; c++) begin
        hi = smp_data[28 * c +: 14];
        lo = smp_data[28 * c + 14 +: 14];
        expected[20 * c +: 20] = merge_intensity(hi, lo, bank_threshold[c], bank_gain[c], bank_offset[c]);
      end
      expected_pos = smp_pos;
      known = bank_known && cal_model_valid;
      regression_step(at_edge, smp_data, boundary);
    end

    hist_valid[slot] = 1'b1;
    hist_known[slot] = known;
    hist_pos[slot] = expected_pos;
    hist_data[slot] = expected;
  endfunction

  // event records taken at this edge
  function automatic void take_record(logic [95:0] record);
    logic signed [15:0] centre_scan;
    bit found;
    records_taken++;

    check("event.format", record[6:0] == 7'd0 && record[11:9] >= 3'd1 && record[11:9] <= 3'd5,
          {"bad record ", record_text(record)});
    if (!record[8]) begin
      centre_scan = $signed(record[39:24]);
      check("event.unclipped_format",
            !record[7] && record[31:24] == 8'd0 && record[19:12] == 8'd0 &&
            record[23:20] < {1'b0, record[11:9]} && centre_scan >= -16'sd1792 && centre_scan <= 16'sd1792,
            {"unclipped record with fitted or fractional fields: ", record_text(record)});
    end

    if (!expect_events)
      return;
    found = 1'b0;
    for (int round = 0; round < 2 && !found; round++)
      for (int i = 0; i < expected_value.size(); i++) begin
        if (!expected_used[i] && ((record ^ expected_value[i]) & expected_mask[i]) == '0 &&
            (round == 1 || expected_mask[i] == MASK_ALL)) begin
          expected_used[i] = 1'b1;
          found = 1'b1;
          records_matched++;
          if (record[8])
            clipped_matched++;
          break;
        end
      end
    if (!found) begin
      unexpected_records.push_back(record);
      if (unexpected_records.size() <= 10)
        note({"record outside the expected set: ", record_text(record)});
    end
  endfunction

  function automatic void check_events_port();
    if (rst_n !== 1'b1) begin
      if (evt_valid === 1'b0)
        pass("reset.events_quiet");
      else
        check("reset.events_quiet", 1'b0, "evt_valid while rst_n is low");
      return;
    end
    if (evt_valid === 1'b1 && evt_ready === 1'b1)
      take_record(evt_data);
  endfunction

  function automatic logic next_ready();
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (ready_mode == READY_ALWAYS || !stream_active)
      return 1'b1;
    if (ready_mode == READY_LIGHT)
      return ready_lfsr[0] | ready_lfsr[5];
    for (int i = 0; i < 2; i++)
      if (stream_index >= ready_low_from[i] && stream_index < ready_low_to[i])
        return 1'b0;
    if (stream_index >= ready_random_from)
      return ready_lfsr[0] | ready_lfsr[3];
    return 1'b1;
  endfunction

  realtime core_edge_time = 0;

  // core tick: outputs as sampled at this edge, then the inputs for the next one
  always @(posedge clk) begin
    logic [144:0] line;
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
    if (monitors_on) begin
      check_merged(core_edge);
      check_events_port();
    end
    accept_sample(core_edge);

    if (direct_queue.size() > 0) begin
      line = direct_queue.pop_front();
    end else if (stream_active && stream_index < stream_length) begin
      line = stimulus_mem[stream_index];
      stream_index = stream_index + 1;
    end else begin
      line = '0;
    end
    smp_valid <= line[144];
    smp_pos <= line[143:112];
    smp_data <= line[111:0];
    evt_ready <= next_ready();
  end

  // APB master
  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          cycles;
    realtime     setup_time;
    realtime     end_time;
  } apb_result_t;

  bit apb_timing_checks = 1'b1;

  task automatic apb_access_body(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 output apb_result_t result);
    int waited;
    bit coefficient;
    result.done = 1'b0;
    result.error = 1'b0;
    result.rdata = '0;
    result.cycles = 0;
    result.setup_time = 0;
    result.end_time = 0;
    coefficient = write && addr >= 12'h100 && addr < 12'h140;
    if (coefficient)
      coefficient_write_open = 1'b1;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    result.setup_time = $realtime;
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1)
        break;
      result.cycles++;
      if (apb_pready === 1'b1) begin
        result.done = 1'b1;
        result.error = (apb_pslverr === 1'b1);
        result.rdata = apb_prdata;
        check("apb.known", !$isunknown(apb_pslverr) && (write || !$isunknown(apb_prdata)),
              $sformatf("unknown read data or error at %03h", addr));
        break;
      end
      waited++;
      if (waited >= 400)
        break;
    end
    result.end_time = $realtime;
    if (!result.done && apb_rst_n === 1'b1)
      check("apb.complete", 1'b0, $sformatf("access to %03h did not complete", addr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (result.done && !result.error && write)
      note_register_write(addr, wdata);
    if (coefficient)
      coefficient_write_open = 1'b0;
  endtask

  // One process performs every access, so the access code exists once
  // however many places ask for one.
  bit          request_claimed = 1'b0;
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  apb_result_t request_result;

  initial begin
    forever begin
      wait (request_pending);
      apb_access_body(request_write, request_addr, request_wdata, request_result);
      request_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output apb_result_t result);
    while (request_claimed)
      @(posedge apb_clk);
    request_claimed = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
    result = request_result;
    request_claimed = 1'b0;
  endtask

  function automatic void check_access_time(apb_result_t result);
    if (apb_timing_checks && result.done)
      check("apb.access_cycles", result.cycles >= APB_CYCLES_MIN && result.cycles <= APB_CYCLES_MAX,
            $sformatf("access phase of %0d cycles", result.cycles));
  endfunction

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_result_t result;
    apb_access(1'b1, addr, data, result);
    check("apb.no_error", result.done && !result.error, $sformatf("write %03h = %08h", addr, data));
    check_access_time(result);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_result_t result;
    apb_access(1'b0, addr, '0, result);
    check("apb.no_error", result.done && !result.error, $sformatf("read %03h", addr));
    check_access_time(result);
    data = result.rdata;
  endtask

  // An access whose access phase is sampled at edge A+k, called a quarter
  // period before edge A.
  task automatic apb_access_at(input int k, input bit write, input logic [11:0] addr,
                               input logic [31:0] wdata, output apb_result_t result);
    if (k > 2)
      wait_apb(k - 2);
    apb_access(write, addr, wdata, result);
  endtask

  task automatic expect_read(input string name, input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    check(name, data === value, $sformatf("%03h reads %08h, expected %08h", addr, data, value));
  endtask

  task automatic expect_drops_seen(input string name, input bit value);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    check(name, status[STATUS_DROPS_SEEN] === value,
          $sformatf("STATUS %08h, expected drops_seen %0d", status, value));
  endtask

  // A write to a read-only register completes without error and carries no read data
  task automatic write_read_only(input string name, input logic [11:0] addr);
    apb_result_t result;
    apb_access(1'b1, addr, 32'hFFFF_FFFF, result);
    check(name, result.done && !result.error && result.rdata === '0,
          $sformatf("write to %03h: done %0d error %0d data %08h", addr, result.done, result.error,
                    result.rdata));
    check_access_time(result);
  endtask

  // no APB access ends while its own reset is asserted
  always @(posedge apb_clk)
    if (monitors_on && apb_rst_n !== 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1)
      check("apb_reset.no_transfer", apb_pready !== 1'b1, "access completed while apb_rst_n is low");

  // time-outs
  realtime deadline = 2.0e6;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > deadline) begin
        check("bench.watchdog", 1'b0, "the run did not finish in time");
        finish_run();
      end
    end
  end

  function automatic void extend_deadline(longint core_cycles);
    deadline = $realtime + core_cycles * core_period_ns + 200000.0;
  endfunction

  // reset both domains at the start
  realtime core_release_time = 0;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Releases a quarter period after a clk edge, moved on when an apb_clk
  // edge is within a nanosecond, so B0 is never ambiguous.
  function automatic realtime next_apb_edge(realtime now);
    realtime first;
    first = 3.3 + apb_period_ns / 2.0;
    if (now <= first)
      return first;
    return first + apb_period_ns * $ceil((now - first) / apb_period_ns);
  endfunction

  task automatic release_core_reset();
    @(posedge clk);
    #(core_period_ns / 4.0);
    if (next_apb_edge($realtime) - $realtime < 1.0)
      #(2.0);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic release_apb_reset();
    @(posedge apb_clk);
    #(apb_period_ns / 4.0);
    apb_rst_n = 1'b1;
  endtask

  // STATUS.descriptors_ready after a core reset, read by polling
  task automatic wait_descriptors_ready();
    apb_result_t result;
    int polls;
    bit ready;
    ready = 1'b0;
    polls = 0;
    while (!ready && polls < 200) begin
      apb_access(1'b0, ADDR_STATUS, '0, result);
      polls++;
      if (!result.done)
        continue;
      if (result.error) begin
        check("reset.core_flag_clears", result.setup_time < core_release_time + CORE_FLAG_ACCESS * apb_period_ns,
              "STATUS read ends with an error after the core-reset flag should have cleared");
        continue;
      end
      if (result.rdata[0]) begin
        ready = 1'b1;
        check("reset.descriptor_clear_time", result.end_time - core_release_time >= 256.0 * core_period_ns,
              $sformatf("descriptors_ready after %0.1f ns, less than 256 cycles",
                        result.end_time - core_release_time));
      end else begin
        check("reset.descriptor_clear_time",
              result.setup_time - core_release_time < 320.0 * core_period_ns,
              "descriptors_ready still 0 more than 320 cycles after rst_n rose");
      end
    end
    check("reset.descriptors_ready", ready, "STATUS.descriptors_ready never rose");
  endtask

  task automatic start_up();
    extend_deadline(50000);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_core(2);
    monitors_on = 1'b1;
    #(RESET_PULSE_NS);
    wait_apb(2);
    release_apb_reset();
    wait_apb(APB_FIRST_ACCESS);
    release_core_reset();
    wait_apb(CORE_FLAG_ACCESS);
    wait_descriptors_ready();
  endtask

  // case files
  string case_root = "tests/cases";

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) > 0)
      if (text.len() > 1)
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    int lines;
    folder = {case_root, "/", name};
    ok = 1'b1;
    foreach (meta_mem[i])
      meta_mem[i] = '0;
    lines = count_lines({folder, "/meta.hex"});
    check("case.files", lines >= 13, {"missing or short ", folder, "/meta.hex"});
    if (lines < 13) begin
      ok = 1'b0;
      return;
    end
    $readmemh({folder, "/meta.hex"}, meta_mem);
    stream_length = int'(meta_mem[0]);
    merged_count = int'(meta_mem[1]);
    events_count = int'(meta_mem[2]);
    apb_count = int'(meta_mem[3]);
    if (stream_length > MAX_STIMULUS || merged_count > MAX_MERGED || events_count > MAX_EVENTS ||
        apb_count > MAX_APB) begin
      check("case.files", 1'b0, $sformatf("%s is larger than the bench holds", name));
      ok = 1'b0;
      return;
    end
    if (count_lines({folder, "/stimulus.hex"}) != stream_length ||
        (merged_count != 0 && count_lines({folder, "/merged.hex"}) != merged_count) ||
        (events_count != 0 && count_lines({folder, "/events.hex"}) != events_count) ||
        (apb_count != 0 && count_lines({folder, "/apb.hex"}) != apb_count)) begin
      check("case.files", 1'b0, {folder, ": a file is missing or does not hold the lines that meta.hex gives"});
      ok = 1'b0;
      return;
    end
    if (stream_length > 0)
      $readmemh({folder, "/stimulus.hex"}, stimulus_mem);
    if (merged_count > 0)
      $readmemh({folder, "/merged.hex"}, merged_mem);
    if (events_count > 0)
      $readmemh({folder, "/events.hex"}, events_mem);
    if (apb_count > 0)
      $readmemh({folder, "/apb.hex"}, apb_mem);
    note($sformatf("case %s: %0d cycles, %0d merged, %0d events, %0d APB writes, drain %0d",
                   name, stream_length, merged_count, events_count, apb_count, meta_mem[10]));
    extend_deadline(longint'(stream_length) + longint'(meta_mem[10]) + 100000);
  endtask

  function automatic void clear_events();
    expected_value.delete();
    expected_mask.delete();
    expected_used.delete();
    unexpected_records.delete();
    records_matched = 0;
    clipped_matched = 0;
    expect_events = 1'b1;
  endfunction

  function automatic void add_expected(logic [95:0] value, logic [95:0] mask);
    expected_value.push_back(value);
    expected_mask.push_back(mask);
    expected_used.push_back(1'b0);
  endfunction

  function automatic int missing_records();
    int missing;
    missing = 0;
    foreach (expected_used[i])
      if (!expected_used[i]) begin
        missing++;
        if (missing <= 10)
          note({"expected record never left: ", record_text(expected_value[i])});
      end
    return missing;
  endfunction

  // APB lines of a case
  task automatic apply_apb_lines(bit before_stream);
    logic [31:0] cycle;
    for (int i = 0; i < apb_count; i++) begin
      cycle = apb_mem[i][79:48];
      check("case.apb_format", apb_mem[i][47:44] == 4'h1, $sformatf("APB line %0d is not a write", i));
      if (before_stream != (cycle == 0))
        continue;
      if (!before_stream)
        while (stream_index <= int'(cycle))
          @(posedge clk);
      apb_write(apb_mem[i][43:32], apb_mem[i][31:0]);
    end
  endtask

  task automatic stream_loaded();
    stream_index = 0;
    @(negedge clk);
    stream_active = 1'b1;
    fork
      apply_apb_lines(1'b0);
      while (stream_index < stream_length)
        @(posedge clk);
    join
    @(negedge clk);
    stream_active = 1'b0;
  endtask

  // counters and status after a case, against meta.hex
  logic [31:0] final_drop_count = '0;
  logic [31:0] final_event_count = '0;
  logic [31:0] final_fit_cycles = '0;
  logic [31:0] capability = '0;

  task automatic read_counters();
    apb_read(ADDR_DROP_COUNT, final_drop_count);
    apb_read(ADDR_EVENT_COUNT, final_event_count);
    apb_read(ADDR_FIT_CYCLES_MAX, final_fit_cycles);
    note($sformatf("DROP_COUNT %0d, EVENT_COUNT %0d, FIT_CYCLES_MAX %0d", final_drop_count, final_event_count,
                   final_fit_cycles));
  endtask

  task automatic check_status_idle(string name, bit drops_seen);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    check({name, ".status"}, status[0] === 1'b1 && status[3] === 1'b0 &&
          status[STATUS_DROPS_SEEN] === drops_seen && status[31:5] === '0,
          $sformatf("STATUS %08h at the end, expected descriptors ready, the fitter idle and drops_seen %0d",
                    status, drops_seen));
  endtask

  task automatic check_fit_bound(string name);
    int lanes;
    lanes = int'(capability[3:0]);
    check({name, ".fit_cycles_bound"}, lanes >= 2 && final_fit_cycles <= 32'(1500 / lanes),
          $sformatf("FIT_CYCLES_MAX %0d with %0d lanes", final_fit_cycles, lanes));
  endtask

  task automatic run_case(input string name, input bit bounded, output bit ok);
    int missing;
    int extra;
    logic [31:0] status;
    load_case(name, ok);
    if (!ok)
      return;

    apb_read(ADDR_CAPABILITY, capability);
    check("case.fit_lanes", capability[3:0] == meta_mem[9][3:0],
          $sformatf("case made for %0d lanes, CAPABILITY says %0d", meta_mem[9], capability[3:0]));
    check("case.capability", capability === meta_mem[12],
          $sformatf("CAPABILITY %08h, expected %08h", capability, meta_mem[12]));

    clear_events();
    for (int i = 0; i < events_count; i++)
      add_expected(events_mem[i], MASK_ALL);
    merged_index = 0;
    expect_source = SOURCE_FILE;
    records_taken = 0;
    event_port.transfers = 0;

    apply_apb_lines(1'b1);
    stream_loaded();
    wait_core(int'(meta_mem[10]));
    if (bounded) begin
      // records still held back are let out before judging
      for (int i = 0; i < 200 && (evt_valid === 1'b1); i++)
        wait_core(100);
    end

    check("merge.count", merged_index == merged_count,
          $sformatf("%0d valid samples taken, %0d merged lines", merged_index, merged_count));
    require("merge.data");

    read_counters();
    missing = missing_records();
    if (!bounded) begin
      check("event.set", missing == 0 && unexpected_records.size() == 0,
            $sformatf("%0d expected records missing, %0d records outside the set", missing,
                      unexpected_records.size()));
      check("counter.drop_count", final_drop_count == meta_mem[4],
            $sformatf("DROP_COUNT %0d, expected %0d", final_drop_count, meta_mem[4]));
      check("counter.event_count", final_event_count == meta_mem[8],
            $sformatf("EVENT_COUNT %0d, expected %0d", final_event_count, meta_mem[8]));
    end else begin
      // A dropped row costs its event at most, and the rest of that event can
      // leave as up to four records of its own.
      extra = int'(final_drop_count);
      check("event.bounded_set", missing <= extra && unexpected_records.size() <= 4 * extra,
            $sformatf("%0d records missing and %0d outside the set, DROP_COUNT %0d", missing,
                      unexpected_records.size(), final_drop_count));
      check("counter.drop_count", final_drop_count >= meta_mem[4],
            $sformatf("DROP_COUNT %0d below the unstalled %0d", final_drop_count, meta_mem[4]));
    end
    check("counter.event_count_sent", final_event_count == 32'(records_taken),
          $sformatf("EVENT_COUNT %0d, %0d records left the port", final_event_count, records_taken));
    expect_read("counter.cal_updates", ADDR_CAL_UPDATES, meta_mem[5]);
    expect_read("counter.cal_errors", ADDR_CAL_ERRORS, meta_mem[6]);
    expect_read("counter.cal_timeouts", ADDR_CAL_TIMEOUTS, meta_mem[7]);
    status = meta_mem[11];
    if (bounded)
      status[STATUS_DROPS_SEEN] = (final_drop_count != 0);
    expect_read("case.status", ADDR_STATUS, status);
    check_fit_bound("case");
    expect_source = SOURCE_PREDICT;
    expect_events = 1'b0;
  endtask

  // The specification's fitter schedule: an event of n rows occupies the
  // fitter 268 + 72 n / FIT_LANES cycles, and row writes add at most 12.
  task automatic check_fit_schedule();
    int lanes;
    int shortest;
    lanes = int'(capability[3:0]);
    shortest = 268 + 72 * 5 / lanes;
    check("fit_worst.schedule", final_fit_cycles >= 32'(shortest) && final_fit_cycles <= 32'(shortest + 12),
          $sformatf("FIT_CYCLES_MAX %0d, five-row events take %0d to %0d cycles with %0d lanes",
                    final_fit_cycles, shortest, shortest + 12, lanes));
  endtask

  task automatic run_case_test(string name);
    bit ok;
    ready_mode = READY_LIGHT;
    run_case(name, 1'b0, ok);
    ready_mode = READY_ALWAYS;
    if (ok && name == "fit_worst")
      check_fit_schedule();
    check("case.ran", ok, {"case ", name, " could not be run"});
  endtask

  // latency seen on each collector over the whole run
  function automatic int measured_latency(output bit equal);
    int best [4];
    int best_position;
    equal = 1'b1;
    best_position = 0;
    for (int c = 0; c < 4; c++) begin
      best[c] = 0;
      for (int d = 1; d <= MAX_PROBE; d++)
        if (latency_match[c][d] > latency_match[c][best[c]] || best[c] == 0)
          best[c] = d;
    end
    for (int d = 1; d <= MAX_PROBE; d++)
      if (position_match[d] > position_match[best_position] || best_position == 0)
        best_position = d;
    for (int c = 0; c < 4; c++)
      if (best[c] != best[0] || latency_match[c][best[c]] == 0)
        equal = 1'b0;
    if (best_position != best[0])
      equal = 1'b0;
    note($sformatf("latency by collector %0d %0d %0d %0d, position %0d", best[0], best[1], best[2],
                   best[3], best_position));
    return best[0];
  endfunction

  task automatic run_workload();
    bit ok;
    bit equal;
    int latency;
    int lanes;
    longint interval;
    clear_latency();
    run_case("workload", 1'b0, ok);
    check("case.ran", ok, "case workload could not be run");
    if (!ok)
      return;
    lanes = int'(capability[3:0]);
    latency = measured_latency(equal);
    check("workload.latency_equal", equal, "merged latency differs between collectors");
    check("workload.latency_bound", latency <= 7, $sformatf("merged latency %0d", latency));
    interval = (clipped_matched > 0) ? longint'(stream_length) / clipped_matched : longint'(stream_length);
    check("workload.clipped_interval", lanes >= 2 && interval <= 1500 / lanes,
          $sformatf("one clipped event every %0d cycles with %0d lanes", interval, lanes));
    figure("fit_cycles_max", longint'(final_fit_cycles[15:0]));
    figure("fit_lanes", longint'(lanes));
    figure("clipped_events", clipped_matched);
    figure("clipped_interval_cycles", interval);
    figure("merged_dropped", output_miss[latency]);
    figure("events_dropped", longint'(final_drop_count[15:0]));
    figure("merge_latency_cycles", longint'(latency));
  endtask

  task automatic run_backpressure();
    bit ok;
    string name;
    name = "workload";
    void'($value$plusargs("case=%s", name));
    load_case(name, ok);
    check("case.ran", ok, {"case ", name, " could not be run"});
    if (!ok)
      return;
    ready_low_from[0] = stream_length / 8;
    ready_low_to[0] = stream_length * 3 / 8;
    ready_low_from[1] = stream_length / 2;
    ready_low_to[1] = stream_length * 11 / 16;
    ready_random_from = stream_length * 3 / 4;
    ready_mode = READY_BACKPRESSURE;
    note($sformatf("evt_ready low over cycles %0d..%0d and %0d..%0d, random from %0d",
                   ready_low_from[0], ready_low_to[0], ready_low_from[1], ready_low_to[1],
                   ready_random_from));
    run_case(name, 1'b1, ok);
    check("backpressure.stalled", event_port.held_cycles > 1000,
          $sformatf("only %0d cycles with a record held", event_port.held_cycles));
    ready_mode = READY_ALWAYS;
    run_gap_scene();
  endtask

  // Scenes made by the bench have isolated spots on collector 0 that repeat
  // over one to five tracks, some of them clipped. The fitted fields of
  // clipped records are not predicted. A sweep takes 256 cycles and more, so
  // every track is padded with invalid cycles to keep each sweep ahead of the
  // next boundary.
  localparam int SCENE_WIDTH = 64;
  localparam int SCENE_TRACK_CYCLES = 330;

  typedef struct {
    int          track_index;
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
  } scene_write_t;

  scene_write_t scene_writes[$];
  logic [15:0]  scene_lfsr = 16'h1D0F;

  function automatic logic [15:0] scene_random();
    for (int i = 0; i < 16; i++)
      scene_lfsr = {scene_lfsr[14:0], scene_lfsr[15] ^ scene_lfsr[13] ^ scene_lfsr[12] ^ scene_lfsr[10]};
    return scene_lfsr;
  endfunction

  function automatic logic [111:0] background_sample(logic [13:0] detect_hi, bit clip);
    logic [111:0] data;
    logic [13:0] hi;
    logic [13:0] lo;
    data = '0;
    for (int c = 0; c < 4; c++) begin
      if (c == 0) begin
        hi = clip ? FULL_SCALE : detect_hi;
        lo = clip ? FULL_SCALE : (detect_hi >> 4);
      end else begin
        hi = scene_random()[13:0];
        lo = scene_random()[13:0];
        if (hi < RESET_THRESHOLD && lo == FULL_SCALE)
          lo = FULL_SCALE - 1;
      end
      data[28 * c +: 14] = hi;
      data[28 * c + 14 +: 14] = lo;
    end
    return data;
  endfunction

  // Writes a scene into the stimulus memory and the expected records.
  // Groups of rows are separated by one empty track, so an event never
  // extends into the next group.
  int scene_lines = 0;

  function automatic void scene_push(bit valid, logic [31:0] pos, logic [111:0] data);
    stimulus_mem[scene_lines] = {valid, pos, data};
    scene_lines++;
  endfunction

  function automatic int scene_write_at(int track_index);
    foreach (scene_writes[i])
      if (scene_writes[i].track_index == track_index)
        return i;
    return -1;
  endfunction

  int scene_apb_lines = 0;

  // A track number that skips ahead makes the linker close every open event
  // in a gap sweep. Scenes jump by five tracks at this track index.
  int scene_jump_track = -1;

  function automatic void build_scene(int first_track, int groups, bit with_clipped);
    int amplitudes [5];
    int offsets [5];
    int track_index;
    int track;
    int peak;
    int rows;
    int base_angle;
    bit clipped_group;
    logic [19:0] threshold;
    int tolerance;
    bit flush;
    // event being built
    bit open_event;
    int event_track;
    int event_angle;
    int event_rows;
    int best_amplitude;
    int best_row;
    int best_offset;
    bit event_clipped;
    int row_angle;
    int row_amplitude;
    logic [19:0] clipped_peak;
    int track_offset;

    clipped_peak = merge_intensity(FULL_SCALE, FULL_SCALE, RESET_THRESHOLD, RESET_GAIN, RESET_OFFSET);
    amplitudes = '{9000, 9700, 9700, 9200, 9350};
    offsets = '{0, 1, -1, 2, -2};
    scene_lines = 0;
    scene_apb_lines = 0;
    track_index = 0;
    threshold = 20'h2000;
    tolerance = 4;
    flush = 1'b0;
    open_event = 1'b0;
    track_offset = 0;
    clear_events();

    for (int g = -1; g <= groups + 2; g++) begin
      rows = (g >= 0 && g < groups) ? 1 + (g % 5) : 1;
      clipped_group = with_clipped && g >= 0 && (g % 4 == 3);
      base_angle = (16'h0F00 + g * 16'h0123) & 16'hFFFF;
      peak = 14 + ((g < 0 ? 0 : g) % 8);
      for (int r = 0; r <= rows; r++) begin
        bit has_row;
        // rows, then one empty separator track
        has_row = (g >= 0 && g < groups && r < rows);
        if (track_index == scene_jump_track) begin
          track_offset += 4;
          flush = 1'b1;
        end
        track = (first_track + track_index + track_offset) & 16'hFFFF;
        row_angle = (base_angle + peak + offsets[r % 5]) & 16'hFFFF;
        row_amplitude = amplitudes[(r + g + 5) % 5];

        // configuration applied at this boundary
        if (flush && open_event) begin
          add_expected(pack_record(16'(event_track), 16'(event_angle), 24'(best_amplitude),
                                   16'(best_offset * 256), 12'(best_row * 256), 3'(event_rows),
                                   event_clipped, 1'b0),
                       event_clipped ? MASK_UNFITTED : MASK_ALL);
          open_event = 1'b0;
        end
        flush = 1'b0;

        // a track with no row closes the event it follows
        if (!has_row || (clipped_group ? clipped_peak : 20'(row_amplitude)) <= threshold) begin
          if (open_event)
            add_expected(pack_record(16'(event_track), 16'(event_angle), 24'(best_amplitude),
                                     16'(best_offset * 256), 12'(best_row * 256), 3'(event_rows),
                                     event_clipped, 1'b0),
                         event_clipped ? MASK_UNFITTED : MASK_ALL);
          open_event = 1'b0;
        end else begin
          int difference;
          difference = open_event ? row_angle - event_angle : 0;
          if (open_event && (difference > tolerance || difference < -tolerance)) begin
            add_expected(pack_record(16'(event_track), 16'(event_angle), 24'(best_amplitude),
                                     16'(best_offset * 256), 12'(best_row * 256), 3'(event_rows),
                                     event_clipped, 1'b0),
                         event_clipped ? MASK_UNFITTED : MASK_ALL);
            open_event = 1'b0;
          end
          if (!open_event) begin
            open_event = 1'b1;
            event_track = track;
            event_angle = row_angle;
            event_rows = 0;
            best_amplitude = -1;
            event_clipped = 1'b0;
          end
          if (clipped_group)
            event_clipped = 1'b1;
          if (row_amplitude > best_amplitude) begin
            best_amplitude = row_amplitude;
            best_row = event_rows;
            best_offset = row_angle - event_angle;
          end
          event_rows++;
          if (event_rows == 5) begin
            add_expected(pack_record(16'(event_track), 16'(event_angle), 24'(best_amplitude),
                                     16'(best_offset * 256), 12'(best_row * 256), 3'(event_rows),
                                     event_clipped, 1'b0),
                         event_clipped ? MASK_UNFITTED : MASK_ALL);
            open_event = 1'b0;
          end
        end

        // samples of the track
        for (int i = 0; i < SCENE_WIDTH; i++) begin
          int distance;
          logic [13:0] hi;
          bit clip;
          distance = i - (peak + offsets[r % 5]);
          if (distance < 0)
            distance = -distance;
          hi = 14'(100 + (i % 7) * 3);
          clip = 1'b0;
          if (has_row && distance <= 6)
            hi = 14'(row_amplitude - 600 * distance);
          if (has_row && clipped_group && distance == 0)
            clip = 1'b1;
          scene_push(1'b1, {16'(track), 16'((base_angle + i) & 16'hFFFF)}, background_sample(hi, clip));
          if (i == SCENE_WIDTH - 2 && scene_write_at(track_index) >= 0) begin
            // writes land in an idle stretch well inside the track
            foreach (scene_writes[w])
              if (scene_writes[w].track_index == track_index) begin
                apb_mem[scene_apb_lines] = {32'(scene_lines + 4), 4'h1, scene_writes[w].addr,
                                            scene_writes[w].data};
                scene_apb_lines++;
                if (scene_writes[w].addr == ADDR_PEAK_THRESHOLD) begin
                  threshold = scene_writes[w].data[19:0];
                  flush = 1'b1;
                end
                if (scene_writes[w].addr == ADDR_DETECT_CONFIG) begin
                  tolerance = int'(scene_writes[w].data[10:8]);
                  flush = 1'b1;
                end
              end
            for (int k = 0; k < 240; k++)
              scene_push(1'b0, {scene_random(), scene_random()}, {7{scene_random()}});
          end
        end
        // padding
        for (int k = SCENE_WIDTH + track_index % 3; k < SCENE_TRACK_CYCLES; k++)
          scene_push(1'b0, {scene_random(), scene_random()}, {7{scene_random()}});
        track_index++;
      end
    end
    stream_length = scene_lines;
    apb_count = scene_apb_lines;
    extend_deadline(longint'(stream_length) + 100000);
  endfunction

  task automatic stream_scene();
    expect_source = SOURCE_PREDICT;
    stream_loaded();
    wait_core(3000);
  endtask

  task automatic check_scene_events(string name, bit exact);
    int missing;
    missing = missing_records();
    if (exact)
      check({name, ".event_set"}, missing == 0 && unexpected_records.size() == 0,
            $sformatf("%0d expected records missing, %0d records outside the set", missing,
                      unexpected_records.size()));
    else
      check({name, ".event_subset"}, unexpected_records.size() == 0,
            $sformatf("%0d records outside the set", unexpected_records.size()));
  endtask

  // Gap scene. With evt_ready held low, the sweep that closes the events of
  // the scene's first track stalls on a full unclipped queue, so the next
  // marker waits at the head of the linker's input queue. Two rows and one
  // more marker fill the queue behind it, the marker after that is owed, and
  // three more boundaries pass before it is sent, so it arrives with the gap
  // flag and a track four ahead of the linker's. Tracks are numbered from the
  // scene's first track.
  localparam int GAP_FILL_ROWS = 24;
  localparam int GAP_DROPS = 5;

  int gap_count_line = 0;

  function automatic void gap_segment(int track, int first_angle, int count, int peak_index[$],
                                      int peak_amplitude[$]);
    for (int i = 0; i < count; i++) begin
      logic [13:0] hi;
      hi = 14'(100 + (i % 7) * 3);
      foreach (peak_index[p]) begin
        int distance;
        distance = (i > peak_index[p]) ? i - peak_index[p] : peak_index[p] - i;
        if (distance <= 6)
          hi = 14'(peak_amplitude[p] - 600 * distance);
      end
      scene_push(1'b1, {16'(track), 16'(first_angle + i)}, background_sample(hi, 1'b0));
    end
  endfunction

  function automatic void gap_idle(int cycles);
    for (int k = 0; k < cycles; k++)
      scene_push(1'b0, {scene_random(), scene_random()}, {7{scene_random()}});
  endfunction

  function automatic void gap_record(int track, int angle, int amplitude, int best_offset, int best_row,
                                     int rows);
    add_expected(pack_record(16'(track), 16'(angle), 24'(amplitude), 16'(best_offset * 256),
                             12'(best_row * 256), 3'(rows), 1'b0, 1'b0), MASK_ALL);
  endfunction

  function automatic void build_gap_scene(int first);
    int fill_index[$];
    int fill_amplitude[$];
    int none[$];
    scene_lines = 0;
    clear_events();

    // a lead-in track takes the flush of the new configuration
    gap_segment(first - 1, 16'h0100, 64, none, none);
    gap_idle(400);

    // track 0: one-row events in 24 bins, closed by the sweep of track 2
    for (int j = 0; j < GAP_FILL_ROWS; j++) begin
      fill_index.push_back(8 + 16 * j);
      fill_amplitude.push_back(9000 + 50 * j);
      gap_record(first, 16'h0108 + 16 * j, 9000 + 50 * j, 0, 0, 1);
    end
    gap_segment(first, 16'h0100, 400, fill_index, fill_amplitude);
    gap_idle(300);

    // track 1 has no rows, and evt_ready falls after it
    gap_segment(first + 1, 16'h0C00, 64, none, none);
    ready_low_from[0] = scene_lines + 40;
    gap_idle(350);

    // track 2: the sweep stalls while three rows open events
    gap_segment(first + 2, 16'h0C00, 90, '{8, 40, 72}, '{9200, 9600, 9300});
    gap_idle(100);

    // track 3: its marker waits, two rows queue behind it and the third drops
    gap_segment(first + 3, 16'h0C00, 90, '{9, 38, 72}, '{9500, 9100, 9800});
    gap_idle(100);

    // track 4: its marker fills the queue and its row drops
    gap_segment(first + 4, 16'h0C00, 40, '{8}, '{9000});
    gap_idle(60);

    // tracks 5 to 7: the owed marker drops their rows
    gap_segment(first + 5, 16'h0C00, 50, '{40}, '{9000});
    gap_idle(60);
    gap_segment(first + 6, 16'h0C00, 80, '{72}, '{9000});
    gap_idle(60);
    gap_segment(first + 7, 16'h0C00, 40, '{8}, '{9000});
    gap_idle(60);

    // Track 8: evt_ready rises. Its one row reaches the input queue behind
    // the gap marker and must wait for the gap sweep, which closes the
    // events of tracks 2 and 3 under the old track number.
    gap_segment(first + 8, 16'h0C00, 64, none, none);
    gap_count_line = scene_lines;
    gap_idle(40);
    ready_low_to[0] = scene_lines;
    gap_idle(520);
    gap_segment(first + 8, 16'h0C00, 24, '{10}, '{9400});
    gap_idle(1500);
    gap_record(first + 2, 16'h0C48, 9300, 0, 0, 1);
    gap_record(first + 2, 16'h0C08, 9500, 1, 1, 2);
    gap_record(first + 2, 16'h0C28, 9600, 0, 0, 2);

    // track 9 links with the linker on track 8 again
    gap_segment(first + 9, 16'h0C00, 64, '{11, 42}, '{9000, 9700});
    gap_idle(350);
    gap_record(first + 8, 16'h0C0A, 9400, 0, 0, 2);
    gap_record(first + 9, 16'h0C2A, 9700, 0, 0, 1);

    // tracks 10 to 12 close what is left
    for (int k = 10; k <= 12; k++) begin
      gap_segment(first + k, 16'h0C00, 64, none, none);
      gap_idle(350);
    end

    stream_length = scene_lines;
    apb_count = 0;
    extend_deadline(longint'(stream_length) + 100000);
  endfunction

  task automatic run_gap_scene();
    logic [31:0] drops_stalled;
    int held_before;

    // calibration off and every pending set at its reset value, so the bench
    // knows the banks again after a case
    apb_write(ADDR_CONTROL, 32'h2);
    wait_core(300);
    for (int c = 0; c < 4; c++) begin
      apb_write(addr_threshold(c), 32'(RESET_THRESHOLD));
      apb_write(addr_gain(c), 32'(RESET_GAIN));
      apb_write(addr_offset(c), 32'(RESET_OFFSET));
    end
    apb_write(ADDR_DETECT_CONFIG, 32'h0000_0440);
    apb_write(ADDR_PEAK_THRESHOLD, 32'h0000_2000);
    apb_write(ADDR_DROP_COUNT, 32'h0);
    apb_write(ADDR_EVENT_COUNT, 32'h0);
    expect_drops_seen("gap.drops_cleared", 1'b0);

    build_gap_scene(16'h5000);
    ready_low_from[1] = 0;
    ready_low_to[1] = 0;
    ready_random_from = stream_length + 1;
    ready_mode = READY_BACKPRESSURE;
    records_taken = 0;
    held_before = event_port.held_cycles;
    expect_source = SOURCE_PREDICT;
    stream_index = 0;
    @(negedge clk);
    stream_active = 1'b1;

    // every drop has happened before evt_ready rises
    while (stream_index < gap_count_line)
      @(posedge clk);
    apb_read(ADDR_DROP_COUNT, drops_stalled);
    check("gap.drops_stalled", drops_stalled == GAP_DROPS && stream_index < ready_low_to[0],
          $sformatf("DROP_COUNT %0d before evt_ready rose, expected %0d", drops_stalled, GAP_DROPS));
    expect_drops_seen("gap.drops_seen", 1'b1);

    finish_stream();
    wait_core(3000);
    ready_mode = READY_ALWAYS;
    check("gap.stalled", event_port.held_cycles - held_before > 500,
          $sformatf("a record was held for only %0d cycles", event_port.held_cycles - held_before));
    check_scene_events("gap", 1'b1);
    read_counters();
    check("gap.drop_count", final_drop_count == GAP_DROPS,
          $sformatf("DROP_COUNT %0d, expected %0d", final_drop_count, GAP_DROPS));
    check("gap.event_count", final_event_count == 32'(expected_value.size()) &&
          final_event_count == 32'(records_taken),
          $sformatf("EVENT_COUNT %0d, %0d expected, %0d left the port", final_event_count,
                    expected_value.size(), records_taken));
    check_status_idle("gap", 1'b1);
  endtask

  task automatic enable_detection();
    apb_write(ADDR_CONTROL, 32'h2);
  endtask

  // Reset values, masks and the behaviour of every register
  typedef struct {
    string       name;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
  } register_t;

  register_t register_map[$];

  initial begin
    register_map.push_back('{"control", ADDR_CONTROL, 32'h0, 32'h0000_0003});
    register_map.push_back('{"status", ADDR_STATUS, 32'h1, 32'h0});
    register_map.push_back('{"detect_config", ADDR_DETECT_CONFIG, 32'h0000_0450, 32'h0000_07F3});
    register_map.push_back('{"peak_threshold", ADDR_PEAK_THRESHOLD, 32'h0000_2000, 32'h000F_FFFF});
    register_map.push_back('{"fit_shape", ADDR_FIT_SHAPE, 32'h8000_2000, 32'hFFFF_FFFF});
    register_map.push_back('{"cal_floor", ADDR_CAL_FLOOR, 32'h0000_0100, 32'h0000_3FFF});
    register_map.push_back('{"cal_turn_tracks", ADDR_CAL_TURN_TRACKS, 32'h0000_0008, 32'h0000_00FF});
    register_map.push_back('{"drop_count", ADDR_DROP_COUNT, 32'h0, 32'h0});
    register_map.push_back('{"cal_updates", ADDR_CAL_UPDATES, 32'h0, 32'h0});
    register_map.push_back('{"cal_errors", ADDR_CAL_ERRORS, 32'h0, 32'h0});
    register_map.push_back('{"cal_timeouts", ADDR_CAL_TIMEOUTS, 32'h0, 32'h0});
    register_map.push_back('{"event_count", ADDR_EVENT_COUNT, 32'h0, 32'h0});
    register_map.push_back('{"fit_cycles_max", ADDR_FIT_CYCLES_MAX, 32'h0, 32'h0});
    for (int c = 0; c < 4; c++) begin
      register_map.push_back('{"threshold", addr_threshold(c), 32'h0000_3800, 32'h0000_3FFF});
      register_map.push_back('{"gain", addr_gain(c), 32'h0001_0000, 32'h0});
      register_map.push_back('{"offset", addr_offset(c), 32'h0, 32'h0});
    end
  end

  task automatic check_reset_values(string name);
    logic [31:0] data;
    apb_read(ADDR_CAPABILITY, data);
    capability = data;
    check({name, ".capability"}, data[7:4] == 4'd4 && data[3:0] >= 4'd2 && data[3:0] <= 4'd4 &&
          data[11:8] == METAL_REVISION && data[31:12] == '0,
          $sformatf("CAPABILITY %08h, expected metal revision %0d", data, METAL_REVISION));
    foreach (register_map[i]) begin
      apb_read(register_map[i].addr, data);
      check({name, ".", register_map[i].name}, data === register_map[i].value,
            $sformatf("%03h reads %08h, expected %08h", register_map[i].addr, data, register_map[i].value));
    end
  endtask

  // every plain read/write register, with four patterns, then its reset value again
  task automatic check_masks();
    logic [31:0] patterns [4];
    logic [31:0] data;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (register_map[i])
      if (register_map[i].mask != '0) begin
        foreach (patterns[k]) begin
          apb_write(register_map[i].addr, patterns[k]);
          apb_read(register_map[i].addr, data);
          check("registers.mask", data === (patterns[k] & register_map[i].mask),
                $sformatf("%03h reads %08h after writing %08h", register_map[i].addr, data, patterns[k]));
        end
        apb_write(register_map[i].addr, register_map[i].value);
      end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] saved [$];
    logic [11:0] unmapped [19];
    logic [11:0] mapped [12];
    apb_result_t result;
    int groups;

    check_reset_values("reset_value");

    // read/write masks
    check_masks();

    // staged gain and commit
    for (int c = 0; c < 4; c++) begin
      apb_write(addr_gain(c), 32'hFFFF_0000 | 32'(c * 16'h1111 + 16'h0123));
      expect_read("registers.gain_staged", addr_gain(c), 32'h0001_0000);
    end
    for (int c = 0; c < 4; c++) begin
      apb_write(addr_offset(c), 32'hFFFF_8000 | 32'(c * 3 + 5));
      expect_read("registers.gain_commit", addr_gain(c), (32'hFFFF_0000 | 32'(c * 16'h1111 + 16'h0123)) & 32'h3FFFF);
      expect_read("registers.offset_commit", addr_offset(c), 32'h8000 | 32'(c * 3 + 5));
    end
    apb_write(addr_offset(1), 32'h0000_0077);
    expect_read("registers.gain_kept", addr_gain(1), (32'hFFFF_0000 | 32'h1234) & 32'h3FFFF);
    for (int c = 0; c < 4; c++) begin
      apb_write(addr_gain(c), 32'h0001_0000);
      apb_write(addr_offset(c), 32'h0);
      expect_read("registers.gain_commit", addr_gain(c), 32'h0001_0000);
    end

    // read-only registers ignore writes
    write_read_only("registers.read_only_write", ADDR_CAPABILITY);
    expect_read("registers.read_only", ADDR_CAPABILITY, capability);
    write_read_only("registers.read_only_write", ADDR_STATUS);
    expect_read("registers.read_only", ADDR_STATUS, 32'h1);

    // the low address bits are ignored
    expect_read("registers.byte_address", ADDR_PEAK_THRESHOLD | 12'h3, 32'h0000_2000);
    expect_read("registers.byte_address", addr_threshold(2) | 12'h1, 32'h0000_3800);

    // unmapped addresses
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h048, 12'h04C, 12'h080, 12'h0FC, 12'h10C,
                 12'h11C, 12'h12C, 12'h13C, 12'h140, 12'h144, 12'h148, 12'h200, 12'h400, 12'h800,
                 12'hFFC};
    mapped = '{ADDR_CONTROL, ADDR_DETECT_CONFIG, ADDR_PEAK_THRESHOLD, ADDR_FIT_SHAPE, ADDR_CAL_FLOOR,
               ADDR_CAL_TURN_TRACKS, 12'h100, 12'h104, 12'h108, 12'h130, 12'h134, 12'h138};
    foreach (mapped[i]) begin
      apb_read(mapped[i], data);
      saved.push_back(data);
    end
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, result);
      check("registers.unmapped_read", result.done && result.error && result.rdata == '0,
            $sformatf("read of %03h: done %0d error %0d data %08h", unmapped[i], result.done,
                      result.error, result.rdata));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, result);
      check("registers.unmapped_write", result.done && result.error,
            $sformatf("write of %03h: done %0d error %0d", unmapped[i], result.done, result.error));
    end
    foreach (mapped[i])
      expect_read("registers.unmapped_changes_nothing", mapped[i], saved[i]);

    // The first sample after reset is a boundary even on track 0, so it must
    // load the pending set written before it.
    apb_write(addr_gain(1), 32'h0000_C000);
    apb_write(addr_offset(1), 32'h0000_0040);

    // streaming: staged and committed coefficients, shadowed detector settings
    enable_detection();
    groups = 14;
    scene_writes.delete();
    scene_writes.push_back('{4, 0, addr_gain(1), 32'h0000_8000});
    scene_writes.push_back('{9, 0, addr_offset(1), 32'h0000_FFC0});
    scene_writes.push_back('{12, 0, addr_threshold(2), 32'h0000_2000});
    scene_writes.push_back('{15, 0, addr_gain(3), 32'h0002_0000});
    scene_writes.push_back('{15, 0, addr_offset(3), 32'h0000_0010});
    scene_writes.push_back('{21, 0, ADDR_DETECT_CONFIG, 32'h0000_0350});
    scene_writes.push_back('{30, 0, ADDR_PEAK_THRESHOLD, 32'h000F_FFFF});
    scene_writes.push_back('{36, 0, ADDR_PEAK_THRESHOLD, 32'h0000_2000});
    scene_jump_track = 18;
    build_scene(16'h0000, groups, 1'b1);
    ready_mode = READY_LIGHT;
    stream_scene();
    ready_mode = READY_ALWAYS;
    check_scene_events("registers", 1'b1);
    read_counters();
    check("registers.event_count", final_event_count == 32'(expected_value.size()) &&
          final_event_count == 32'(records_taken),
          $sformatf("EVENT_COUNT %0d, %0d expected, %0d left the port", final_event_count,
                    expected_value.size(), records_taken));
    check("registers.drop_count", final_drop_count == 0, $sformatf("DROP_COUNT %0d", final_drop_count));
    check("registers.fit_cycles", final_fit_cycles != 0 && final_fit_cycles <= 32'(1500 / int'(capability[3:0])),
          $sformatf("FIT_CYCLES_MAX %0d", final_fit_cycles));
    expect_read("registers.shadow_read", ADDR_DETECT_CONFIG, 32'h0000_0350);
    expect_read("registers.coefficients", addr_gain(1), 32'h0000_8000);
    expect_read("registers.coefficients", addr_offset(1), 32'h0000_FFC0);

    // counters clear on any write
    apb_write(ADDR_EVENT_COUNT, 32'h0000_1234);
    expect_read("registers.counter_clear", ADDR_EVENT_COUNT, 32'h0);
    apb_write(ADDR_FIT_CYCLES_MAX, 32'hFFFF_FFFF);
    expect_read("registers.counter_clear", ADDR_FIT_CYCLES_MAX, 32'h0);
    check_status_idle("registers", 1'b0);

    // calibration counters from a scene with long tracks
    run_calibration("registers");

    run_drop_scene("drops_seen");
  endtask

  // Long tracks for the regression engine. Collector 0 gets a straight line
  // with some samples on the low-gain path, collector 1 a constant, which
  // makes a zero denominator, and collectors 2 and 3 stay below CAL_FLOOR.
  function automatic void build_calibration_scene(int first_track, int tracks, int width);
    logic [111:0] data;
    logic [13:0] lo;
    logic [13:0] hi;
    scene_lines = 0;
    for (int t = 0; t < tracks; t++) begin
      for (int i = 0; i < width; i++) begin
        data = '0;
        lo = 14'(300 + ((i * 37 + t * 11) % 3700));
        hi = 14'(int'(lo) * 3 + 37 + (i % 3));
        if (i % 10 == 9) begin
          hi = 14'h3A00 + 14'(i % 64);
          lo = 14'(i * 13 % 16000);
        end
        // the boundary sample that starts a turn takes the low-gain path and must not count
        if (i == 0) begin
          hi = 14'h3F00;
          lo = 14'd9000;
        end
        data[13:0] = hi;
        data[27:14] = lo;
        data[41:28] = (i == 0) ? 14'h3F00 : 14'd1000;
        data[55:42] = (i == 0) ? 14'd700 : 14'd500;
        data[69:56] = 14'(scene_random() % 14000);
        data[83:70] = 14'd50;
        data[97:84] = 14'h3F00;
        data[111:98] = 14'(scene_random() % 200);
        scene_push(1'b1, {16'(first_track + t), 16'(i)}, data);
        if (i == width / 2 && t == 0) begin
          apb_mem[0] = {32'(scene_lines + 4), 4'h1, ADDR_CONTROL, 32'h1};
          for (int k = 0; k < 240; k++)
            scene_push(1'b0, '0, '0);
        end
      end
    end
    for (int k = 0; k < 400; k++)
      scene_push(1'b0, '0, '0);
    stream_length = scene_lines;
    apb_count = 1;
    extend_deadline(longint'(stream_length) + 100000);
  endfunction

  task automatic run_calibration(string name);
    logic [31:0] data;
    expected_updates = 0;
    expected_errors = 0;
    expected_timeouts = 0;
    apb_write(ADDR_CONTROL, 32'h0);
    apb_write(ADDR_CAL_UPDATES, 32'h0);
    apb_write(ADDR_CAL_ERRORS, 32'h0);
    apb_write(ADDR_CAL_TIMEOUTS, 32'h0);
    apb_write(ADDR_CAL_TURN_TRACKS, 32'h0000_0003);
    clear_events();
    expect_events = 1'b0;
    build_calibration_scene(16'h0200, 12, 1700);
    stream_scene();
    apb_read(ADDR_STATUS, data);
    check({name, ".cal_collector"}, data[2:1] == 2'(turn_active ? turn_collector : next_collector),
          $sformatf("STATUS %08h, engine on collector %0d", data, turn_active ? turn_collector : next_collector));
    apb_write(ADDR_CONTROL, 32'h0);
    note($sformatf("calibration: %0d updates, %0d errors, %0d time-outs expected", expected_updates,
                   expected_errors, expected_timeouts));
    check({name, ".cal_activity"}, expected_updates > 0 && expected_errors > 0 && expected_timeouts > 0,
          "the calibration scene did not reach an update, an error and a time-out");
    expect_read({name, ".cal_updates"}, ADDR_CAL_UPDATES, 32'(expected_updates));
    expect_read({name, ".cal_errors"}, ADDR_CAL_ERRORS, 32'(expected_errors));
    expect_read({name, ".cal_timeouts"}, ADDR_CAL_TIMEOUTS, 32'(expected_timeouts));
    expect_read({name, ".cal_gain"}, addr_gain(0), 32'(pend_gain[0]));
    expect_read({name, ".cal_offset"}, addr_offset(0), 32'(pend_offset[0]));
    apb_write(ADDR_CAL_UPDATES, 32'h1);
    expect_read({name, ".counter_clear"}, ADDR_CAL_UPDATES, 32'h0);
    apb_write(ADDR_CAL_ERRORS, 32'h1);
    expect_read({name, ".counter_clear"}, ADDR_CAL_ERRORS, 32'h0);
    apb_write(ADDR_CAL_TIMEOUTS, 32'h1);
    expect_read({name, ".counter_clear"}, ADDR_CAL_TIMEOUTS, 32'h0);
  endtask

  // Drop scene. Every row peaks on one angle of collector 0 in one long track.
  // The first two rows open events in the home bin and the bin above, and
  // every later row finds both taken, so the linker drops it. A row is a peak
  // and six lower samples, the fastest that the detector makes rows.
  localparam logic [15:0] DROP_TRACK = 16'h0600;
  localparam logic [15:0] DROP_ANGLE = 16'h1238;
  localparam logic [13:0] DROP_PEAK = 14'd9000;
  localparam int DROP_ROW_LINES = 7;

  int drop_rows_presented = 0;

  function automatic logic [144:0] drop_line(logic [15:0] track, bit peak);
    logic [111:0] data;
    data = {4{14'h0040, 14'h0123}};
    data[13:0] = peak ? DROP_PEAK : 14'd100;
    data[27:14] = peak ? 14'd560 : 14'd6;
    return {1'b1, track, DROP_ANGLE, data};
  endfunction

  function automatic void push_drop_row();
    direct_queue.push_back(drop_line(DROP_TRACK, 1'b1));
    repeat (DROP_ROW_LINES - 1)
      direct_queue.push_back(drop_line(DROP_TRACK, 1'b0));
    drop_rows_presented++;
  endfunction

  // low samples of a track, then idle cycles
  task automatic present_quiet(logic [15:0] track, int valid, int idle);
    repeat (valid)
      direct_queue.push_back(drop_line(track, 1'b0));
    repeat (idle)
      direct_queue.push_back('0);
    while (direct_queue.size() > 0)
      @(posedge clk);
  endtask

  // rows back to back, then time for the last one to pass the linker
  task automatic present_drop_rows(int rows);
    for (int r = 0; r < rows; r++) begin
      while (direct_queue.size() > 2 * DROP_ROW_LINES)
        @(posedge clk);
      push_drop_row();
    end
    while (direct_queue.size() > 0)
      @(posedge clk);
    wait_core(60);
  endtask

  // Trials that move a drop against an APB access one clk cycle at a time.
  // Each trial starts at an apb_clk edge after which the clk edges fall as
  // in the first trial, up to the edges where the bridge takes the access,
  // so one offset always gives one distance between the drop and the serve.
  localparam int TRIAL_LEAD = 8;
  localparam int TRIAL_OFFSETS = 24;
  localparam int TRIAL_SPAN = TRIAL_LEAD + 5;

  bit trial_aligned = 1'b0;
  int trial_alignment [TRIAL_SPAN];

  function automatic bit trial_edge(real phase);
    int alignment [TRIAL_SPAN];
    real margin;
    real after;
    margin = core_period_ns;
    for (int k = 0; k < TRIAL_SPAN; k++) begin
      after = phase + k * apb_period_ns;
      alignment[k] = int'($floor(after / core_period_ns));
      if (after - alignment[k] * core_period_ns < margin)
        margin = after - alignment[k] * core_period_ns;
      if ((alignment[k] + 1) * core_period_ns - after < margin)
        margin = (alignment[k] + 1) * core_period_ns - after;
    end
    if (!trial_aligned) begin
      if (margin < 0.5)
        return 1'b0;
      trial_alignment = alignment;
      trial_aligned = 1'b1;
      return 1'b1;
    end
    if (margin < 0.1)
      return 1'b0;
    foreach (alignment[k])
      if (alignment[k] != trial_alignment[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // The row's last sample is taken OFFSET + 8 clk edges after the trial's
  // edge, and the access starts TRIAL_LEAD apb_clk cycles after it.
  task automatic drop_trial(input bit write, input logic [11:0] addr, input int offset,
                            output apb_result_t result);
    do
      @(posedge apb_clk);
    while (!trial_edge($realtime - core_edge_time));
    repeat (offset)
      direct_queue.push_back('0);
    push_drop_row();
    wait_apb(TRIAL_LEAD);
    apb_access(write, addr, '0, result);
    check_access_time(result);
    wait_core(60);
  endtask

  // Offset at which a sweep of trials changes its outcome, or -1 unless it
  // changes exactly once
  function automatic int sweep_edge(bit outcome [TRIAL_OFFSETS]);
    int edge_at;
    edge_at = -1;
    for (int offset = 1; offset < TRIAL_OFFSETS; offset++)
      if (outcome[offset] != outcome[offset - 1]) begin
        if (edge_at >= 0)
          return -1;
        edge_at = offset;
      end
    return edge_at;
  endfunction

  task automatic run_drop_scene(string name);
    apb_result_t result;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] previous;
    bit          counted [TRIAL_OFFSETS];
    bit          read_seen [TRIAL_OFFSETS];
    int          meeting;
    int          serve;
    int          held_polls;
    int          held_from;
    bit          feeding;

    // detection on collector 0 with a bin shift of 4, taken at the lead-in track
    apb_write(ADDR_CONTROL, 32'h2);
    apb_write(ADDR_DETECT_CONFIG, 32'h0000_0440);
    apb_write(ADDR_PEAK_THRESHOLD, 32'h0000_2000);
    apb_write(ADDR_DROP_COUNT, 32'h0);
    clear_events();
    repeat (2)
      add_expected(pack_record(DROP_TRACK, DROP_ANGLE, 24'(DROP_PEAK), 16'd0, 12'd0, 3'd1, 1'b0, 1'b0),
                   MASK_ALL);
    expect_source = SOURCE_PREDICT;
    extend_deadline(700000);
    present_quiet(DROP_TRACK - 16'd1, 16, 400);
    present_quiet(DROP_TRACK, 6, 400);

    // the two rows that open events are no drops
    expect_drops_seen({name, ".before_rows"}, 1'b0);
    present_drop_rows(2);
    expect_read({name, ".rows_kept"}, ADDR_DROP_COUNT, 32'h0);
    expect_drops_seen({name, ".rows_kept"}, 1'b0);

    present_drop_rows(1);
    expect_read({name, ".first_count"}, ADDR_DROP_COUNT, 32'h1);
    expect_drops_seen({name, ".first_drop"}, 1'b1);

    // The clearing write against a drop. A drop up to the cycle of the write
    // is cleared, so the last trial that leaves DROP_COUNT at 0 is the one in
    // which the two meet. Each trial starts with a drop already counted.
    for (int offset = 0; offset < TRIAL_OFFSETS; offset++) begin
      present_drop_rows(1);
      drop_trial(1'b1, ADDR_DROP_COUNT, offset, result);
      check({name, ".clear_answered"}, result.done && !result.error,
            $sformatf("offset %0d: clearing write not answered", offset));
      apb_read(ADDR_DROP_COUNT, count);
      apb_read(ADDR_STATUS, status);
      check({name, ".clear_meeting"}, count <= 1 && status[STATUS_DROPS_SEEN] === (count != 0),
            $sformatf("offset %0d: DROP_COUNT %0d and STATUS %08h after the clearing write", offset, count,
                      status));
      counted[offset] = (count != 0);
    end
    meeting = sweep_edge(counted) - 1;
    check({name, ".meeting_found"}, meeting >= 0 && !counted[0],
          "the clearing write never met a drop within the offsets tried");
    note($sformatf("drop and clearing write meet at offset %0d", meeting));

    // A STATUS read against a drop, with DROP_COUNT clear before each trial.
    // The word is the one taken when the core serves the read, so the outcome
    // must change at the offset where the write met the drop. The drops one
    // and two cycles after the serve must not show. They land before the
    // answer, since the APB half sees the acknowledge through two apb_clk flops.
    for (int offset = 0; offset < TRIAL_OFFSETS; offset++) begin
      apb_write(ADDR_DROP_COUNT, 32'h0);
      expect_drops_seen({name, ".cleared"}, 1'b0);
      drop_trial(1'b0, ADDR_STATUS, offset, result);
      check({name, ".read_answered"}, result.done && !result.error,
            $sformatf("offset %0d: STATUS read not answered", offset));
      apb_read(ADDR_DROP_COUNT, count);
      apb_read(ADDR_STATUS, status);
      check({name, ".read_drop"}, count == 1 && status[STATUS_DROPS_SEEN] === 1'b1,
            $sformatf("offset %0d: DROP_COUNT %0d and STATUS %08h after the trial", offset, count, status));
      check({name, ".read_fields"}, (result.rdata | 32'h10) === (status | 32'h10),
            $sformatf("offset %0d: STATUS read as %08h, then %08h", offset, result.rdata, status));
      read_seen[offset] = result.rdata[STATUS_DROPS_SEEN];
    end
    serve = sweep_edge(read_seen);
    check({name, ".read_at_serve"}, serve >= 0 && read_seen[0] && serve == meeting,
          $sformatf("the STATUS read stops showing the drop at offset %0d, the clearing write met it at %0d",
                    serve, meeting));
    check({name, ".read_after_serve"}, serve >= 0 && serve + 2 < TRIAL_OFFSETS &&
          !read_seen[serve + 1] && !read_seen[serve + 2],
          "no trial put a drop one and two cycles after the serve");

    // read-only writes with drops_seen set
    write_read_only({name, ".read_only_write"}, ADDR_STATUS);
    write_read_only({name, ".read_only_write"}, ADDR_CAPABILITY);
    expect_read({name, ".read_only_kept"}, ADDR_DROP_COUNT, 32'h1);
    expect_drops_seen({name, ".read_only_kept"}, 1'b1);
    expect_read({name, ".read_only_kept"}, ADDR_CAPABILITY, capability);

    present_drop_rows(1000);
    expect_read({name, ".count"}, ADDR_DROP_COUNT, 32'd1001);

    // on to 0xFFFF and 700 rows beyond, reading STATUS and DROP_COUNT on the way
    held_polls = 0;
    held_from = -1;
    previous = 32'd1001;
    feeding = 1'b1;
    fork
      begin
        present_drop_rows(32'hFFFF - 1001 + 700);
        feeding = 1'b0;
      end
      while (feeding) begin
        wait_core(700);
        apb_read(ADDR_STATUS, status);
        apb_read(ADDR_DROP_COUNT, count);
        check({name, ".rising"}, status[STATUS_DROPS_SEEN] === 1'b1 && count >= previous &&
              count <= 32'hFFFF, $sformatf("STATUS %08h then DROP_COUNT %0d after %0d", status, count,
                                           previous));
        previous = count;
        if (count == 32'hFFFF) begin
          if (held_from < 0)
            held_from = drop_rows_presented;
          held_polls++;
        end
      end
    join
    expect_read({name, ".saturated_count"}, ADDR_DROP_COUNT, 32'hFFFF);
    expect_drops_seen({name, ".saturated"}, 1'b1);
    check({name, ".held"}, held_polls >= 3 && drop_rows_presented - held_from >= 300,
          $sformatf("%0d reads at 0xFFFF over %0d rows", held_polls, drop_rows_presented - held_from));

    apb_write(ADDR_DROP_COUNT, 32'h0);
    expect_read({name, ".cleared_count"}, ADDR_DROP_COUNT, 32'h0);
    expect_drops_seen({name, ".cleared"}, 1'b0);

    // two more tracks close the two events
    present_quiet(DROP_TRACK + 16'd1, 16, 400);
    present_quiet(DROP_TRACK + 16'd2, 16, 400);
    wait_core(1500);
    check_scene_events(name, 1'b1);
    expect_read({name, ".cleared_count"}, ADDR_DROP_COUNT, 32'h0);
    note($sformatf("%0d rows in the drop scene", drop_rows_presented));
  endtask

  // rst_n alone in mid-traffic
  task automatic start_stream();
    expect_source = SOURCE_PREDICT;
    stream_index = 0;
    @(negedge clk);
    stream_active = 1'b1;
  endtask

  task automatic finish_stream();
    while (stream_index < stream_length)
      @(posedge clk);
    @(negedge clk);
    stream_active = 1'b0;
  endtask

  task automatic run_core_reset();
    apb_result_t inflight;
    apb_result_t result;
    logic [31:0] status;
    bit busy_seen;
    longint taken_before;
    longint refused_before;

    enable_detection();
    scene_writes.delete();
    build_scene(16'h0300, 16, 1'b1);
    start_stream();

    // wait for the fitter to be busy after the first third of the scene
    busy_seen = 1'b0;
    while (!busy_seen && stream_index < stream_length - 400) begin
      apb_read(ADDR_STATUS, status);
      busy_seen = (stream_index > stream_length / 3) && status[3];
    end
    check("core_reset.fitter_busy_seen", busy_seen, "STATUS.fitter_busy never read 1 during the scene");

    // rst_n falls between the setup and the access phase of a read, so the
    // access is taken before the flag arrives and ends with an error
    refused_before = refused_samples;
    fork
      apb_access(1'b0, ADDR_CAPABILITY, '0, inflight);
      begin
        wait_apb(2);
        #(apb_period_ns / 4.0);
        rst_n = 1'b0;
      end
    join
    check("core_reset.inflight_access", inflight.done && inflight.error && inflight.rdata == '0,
          $sformatf("read cut by rst_n: done %0d error %0d data %08h", inflight.done, inflight.error,
                    inflight.rdata));
    check_scene_events("core_reset.before", 1'b0);
    expect_events = 1'b0;

    // while rst_n is low the APB side answers at once with an error
    wait_apb(3);
    apb_access(1'b0, ADDR_CAPABILITY, '0, result);
    check("core_reset.apb_error", result.done && result.error && result.rdata == '0 &&
          result.cycles <= APB_CYCLES_FLAG,
          $sformatf("read in reset: done %0d error %0d data %08h after %0d cycles", result.done,
                    result.error, result.rdata, result.cycles));
    apb_access(1'b0, ADDR_STATUS, '0, result);
    check("core_reset.apb_error", result.done && result.error && result.rdata == '0 &&
          result.cycles <= APB_CYCLES_FLAG,
          $sformatf("STATUS read in reset: done %0d error %0d data %08h after %0d cycles", result.done,
                    result.error, result.rdata, result.cycles));
    apb_access(1'b1, ADDR_CONTROL, 32'h3, result);
    check("core_reset.apb_error", result.done && result.error && result.cycles <= APB_CYCLES_FLAG,
          "write in reset not answered at once with an error");
    apb_access(1'b0, ADDR_CONTROL, '0, result);
    check("core_reset.apb_error", result.done && result.error && result.rdata == '0 &&
          result.cycles <= APB_CYCLES_FLAG, "read in reset not answered at once with an error");
    wait_core(100);
    check("core_reset.samples_refused", refused_samples - refused_before > 50,
          $sformatf("only %0d samples presented during the reset", refused_samples - refused_before));

    // stop the scene, then samples for E0, E0+1, E0+2 and E0+3
    @(negedge clk);
    stream_active = 1'b0;
    wait_core(4);
    taken_before = accepted_samples;
    @(negedge clk);
    direct_queue.push_back({1'b1, 32'h7000_0000, {4{14'h0101, 14'h0202}}});
    release_core_reset();
    direct_queue.push_back({1'b1, 32'h7000_0001, {4{14'h0111, 14'h0222}}});
    direct_queue.push_back({1'b1, 32'h7001_0002, {4{14'h3FFF, 14'h3AAA}}});
    direct_queue.push_back({1'b1, 32'h7001_0003, {4{14'h1234, 14'h0BCD}}});

    // B0 is the first apb_clk edge after the release, and an access phase at B0+3 still ends with an error
    @(posedge apb_clk);
    apb_access(1'b0, ADDR_CONTROL, '0, result);
    check("core_reset.flag_last_edge", result.done && result.error && result.rdata == '0,
          $sformatf("access phase at B0+3: error %0d data %08h", result.error, result.rdata));
    wait_core(20);
    check("core_reset.first_sample", accepted_samples - taken_before == 2,
          $sformatf("%0d samples taken after the release, expected the two from E0+2",
                    accepted_samples - taken_before));

    // registers after the reset, descriptors cleared before linking
    wait_descriptors_ready();
    check_reset_values("core_reset.reset_value");

    // a short case after the reset
    run_case_after_reset();
  endtask

  task automatic run_case_after_reset();
    bit ok;
    string name;
    name = "fit_worst";
    void'($value$plusargs("case=%s", name));
    ready_mode = READY_LIGHT;
    run_case(name, 1'b0, ok);
    ready_mode = READY_ALWAYS;
    check("case.ran", ok, {"case ", name, " could not be run after the reset"});
  endtask

  // apb_rst_n alone: the core keeps merging and linking
  task automatic apb_reset_pulse(int cycles);
    @(posedge apb_clk);
    #(apb_period_ns / 8.0);
    apb_rst_n = 1'b0;
    wait_apb(cycles);
    release_apb_reset();
  endtask

  task automatic run_apb_reset();
    apb_result_t result;
    apb_result_t cut;
    realtime reset_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int steps;

    enable_detection();
    scene_writes.delete();
    scene_jump_track = 18;
    build_scene(16'h0400, 20, 1'b1);
    start_stream();
    wait_core(200);

    // an access phase at A0+2 is held until A0+4 and then completes normally
    apb_reset_pulse(5);
    apb_access_at(2, 1'b0, ADDR_CONTROL, '0, result);
    check("apb_reset.early_access_held", result.done && !result.error && result.rdata == 32'h2 &&
          result.cycles >= APB_CYCLES_MIN + APB_FIRST_ACCESS - 2 &&
          result.cycles <= APB_CYCLES_MIN + APB_FIRST_ACCESS - 1,
          $sformatf("access phase at A0+2: done %0d error %0d data %08h after %0d cycles", result.done,
                    result.error, result.rdata, result.cycles));

    // the first accepted access phase, at A0+4
    apb_reset_pulse(3);
    apb_access_at(APB_FIRST_ACCESS, 1'b0, ADDR_CONTROL, '0, result);
    check("apb_reset.first_access", result.done && !result.error && result.rdata == 32'h2,
          $sformatf("access phase at A0+4: done %0d error %0d data %08h", result.done, result.error,
                    result.rdata));
    check_access_time(result);

    // apb_rst_n at each phase of a write, then of a read
    apb_read(ADDR_CAL_FLOOR, old_value);
    steps = 16;
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < steps; step++) begin
        new_value = 32'(16'h0155 + step + 64 * kind);
        fork
          apb_access(kind == 0, ADDR_CAL_FLOOR, new_value, cut);
          begin
            @(posedge apb_clk);
            #(apb_period_ns * (step + 1) / 2.0 + 1.0);
            apb_rst_n = 1'b0;
            reset_time = $realtime;
          end
        join
        wait_apb(3);
        release_apb_reset();
        apb_access_at(APB_FIRST_ACCESS, 1'b0, ADDR_CAL_FLOOR, '0, result);
        check("apb_reset.first_access", result.done && !result.error,
              $sformatf("step %0d: first access after apb_rst_n failed", step));
        check_access_time(result);
        if (kind == 0) begin
          check("apb_reset.cut_write", result.rdata == old_value || result.rdata == new_value,
                $sformatf("step %0d: CAL_FLOOR %08h after a cut write of %08h over %08h", step,
                          result.rdata, new_value, old_value));
          if (reset_time < cut.setup_time + apb_period_ns)
            check("apb_reset.write_not_raised", result.rdata == old_value,
                  $sformatf("step %0d: write cut before its access phase was performed", step));
          if (cut.done)
            check("apb_reset.write_answered", !cut.error && result.rdata == new_value,
                  $sformatf("step %0d: write answered but CAL_FLOOR reads %08h", step, result.rdata));
        end else begin
          check("apb_reset.cut_read", !cut.done || (!cut.error && cut.rdata == old_value),
                $sformatf("step %0d: read answered with %08h", step, cut.rdata));
          check("apb_reset.read_unchanged", result.rdata == old_value,
                $sformatf("step %0d: CAL_FLOOR %08h after a cut read", step, result.rdata));
        end
        old_value = result.rdata;
        apb_read(ADDR_CAL_FLOOR, data);
        check("apb_reset.stable", data == old_value, "CAL_FLOOR changed after the reset");
      end

    // the scene runs to its end untouched
    finish_stream();
    wait_core(3000);
    check_scene_events("apb_reset", 1'b1);
    read_counters();
    check("apb_reset.event_count", final_event_count == 32'(records_taken) &&
          final_event_count == 32'(expected_value.size()),
          $sformatf("EVENT_COUNT %0d, %0d left the port, %0d expected", final_event_count, records_taken,
                    expected_value.size()));
    check("apb_reset.drop_count", final_drop_count == 0, $sformatf("DROP_COUNT %0d", final_drop_count));
    check_status_idle("apb_reset", 1'b0);
  endtask

  // rst_n at each handshake phase of a read and of a write
  task automatic run_apb_core_reset();
    apb_result_t cut;
    apb_result_t result;
    realtime reset_time;
    bit normal;
    int steps;
    int flag_edge;

    steps = 48;
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < steps; step++) begin
        apb_write(ADDR_CAL_FLOOR, 32'h0000_0155);
        fork
          apb_access(kind == 0, ADDR_CAL_FLOOR, 32'h0000_02AA, cut);
          begin
            @(posedge apb_clk);
            #(core_period_ns * step * 0.75 + 0.5);
            rst_n = 1'b0;
            reset_time = $realtime;
          end
        join
        if ($realtime < reset_time + RESET_PULSE_NS)
          #(reset_time + RESET_PULSE_NS - $realtime);

        // outcome of the cut access
        check("apb_core_reset.completes", cut.done, $sformatf("step %0d: the cut access hung", step));
        normal = !cut.error && (kind == 0 || cut.rdata == 32'h155);
        if (cut.end_time < reset_time)
          check("apb_core_reset.before_reset", normal,
                $sformatf("step %0d: access before the reset: error %0d data %08h", step, cut.error,
                          cut.rdata));
        else
          check("apb_core_reset.cut_access", (cut.error && cut.rdata == '0) ||
                (normal && cut.end_time <= reset_time + 3.0 * apb_period_ns),
                $sformatf("step %0d: access ended in reset: error %0d data %08h", step, cut.error,
                          cut.rdata));

        // access phase at B0+3 ends with an error, at B0+4 it completes
        release_core_reset();
        @(posedge apb_clk);
        flag_edge = (step % 2 == 0) ? CORE_FLAG_ACCESS - 1 : CORE_FLAG_ACCESS;
        if (flag_edge > 3)
          wait_apb(flag_edge - 3);
        apb_access(1'b0, ADDR_CAL_FLOOR, '0, result);
        if (flag_edge < CORE_FLAG_ACCESS)
          check("apb_core_reset.flag_edge", result.done && result.error && result.rdata == '0,
                $sformatf("step %0d: access phase at B0+%0d: error %0d data %08h", step, flag_edge,
                          result.error, result.rdata));
        else begin
          check("apb_core_reset.first_access", result.done && !result.error && result.rdata == 32'h100,
                $sformatf("step %0d: access phase at B0+%0d: error %0d CAL_FLOOR %08h", step, flag_edge,
                          result.error, result.rdata));
          check_access_time(result);
        end
        expect_read("apb_core_reset.cal_floor", ADDR_CAL_FLOOR, 32'h100);
        expect_read("apb_core_reset.control", ADDR_CONTROL, 32'h0);
      end
    wait_descriptors_ready();
    check_reset_values("apb_core_reset.reset_value");
    run_scan_mode_resets();
  endtask

  // With scan_mode = 1 the reset ports drive the resets directly, so a
  // sample presented for E0 is already taken.
  task automatic run_scan_mode_resets();
    apb_result_t result;
    bit answered;
    longint taken_before;
    scan_mode = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_PULSE_NS);
    release_apb_reset();
    answered = 1'b0;
    for (int i = 0; i < 10 && !answered; i++) begin
      apb_access(1'b0, ADDR_CONTROL, '0, result);
      answered = result.done && result.error && result.rdata == '0;
    end
    check("scan_mode.core_flag", answered, "no error answer while rst_n is low in scan mode");
    taken_before = accepted_samples;
    @(negedge clk);
    direct_queue.push_back({1'b1, 32'h0005_0001, {4{14'h0123, 14'h3210}}});
    release_core_reset();
    direct_queue.push_back({1'b1, 32'h0005_0002, {4{14'h3AAA, 14'h1555}}});
    wait_core(20);
    check("scan_mode.first_sample", accepted_samples - taken_before == 2,
          $sformatf("%0d samples taken after a direct release", accepted_samples - taken_before));
    answered = 1'b0;
    for (int i = 0; i < 10 && !answered; i++) begin
      apb_access(1'b0, ADDR_CAL_FLOOR, '0, result);
      answered = result.done && !result.error;
    end
    check("scan_mode.apb", answered && result.rdata == 32'h100,
          $sformatf("CAL_FLOOR in scan mode: answered %0d data %08h", answered, result.rdata));
  endtask

  // summary and verdict
  function automatic void finish_run();
    bit passed_all;
    check("event.hold", event_port.hold_errors == 0,
          $sformatf("%0d cycles with an offer withdrawn or changed", event_port.hold_errors));
    check("event.reset_quiet", event_port.reset_errors == 0,
          $sformatf("%0d cycles with evt_valid in reset", event_port.reset_errors));
    check("event.known", event_port.unknown_errors == 0,
          $sformatf("%0d cycles with unknown event bits", event_port.unknown_errors));
    passed_all = checks.all_passed();
    $display("samples taken %0d, refused %0d, records %0d, matched %0d", accepted_samples,
             refused_samples, records_taken, records_matched);
    foreach (figure_names[i])
      $display("FIGURE %s %0d", figure_names[i], figure_values[i]);
    if (passed_all)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin : main
    string test_name;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $display("run %s, clk period %0.3f ns, apb_clk period %0.3f ns", test_name, core_period_ns, apb_period_ns);
    start_up();
    if (test_name != "registers")
      check_reset_values("reset_value");
    case (test_name)
      "workload":       run_workload();
      "merge":          run_case_test(test_name);
      "regression":     run_case_test(test_name);
      "link":           run_case_test(test_name);
      "config":         run_case_test(test_name);
      "fit_worst":      run_case_test(test_name);
      "fit_wide":       run_case_test(test_name);
      "backpressure":   run_backpressure();
      "core_reset":     run_core_reset();
      "apb_reset":      run_apb_reset();
      "apb_core_reset": run_apb_core_reset();
      "registers":      run_registers();
      default:          check("bench.test_name", 1'b0, {"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
