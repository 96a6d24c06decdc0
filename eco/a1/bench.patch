--- a/tb/gss_tb_pkg.sv
+++ b/tb/gss_tb_pkg.sv
@@ -18,6 +18,12 @@
   localparam logic [11:0] ADDR_EVENT_COUNT     = 12'h040;
   localparam logic [11:0] ADDR_FIT_CYCLES_MAX  = 12'h044;
 
+  // metal revision of the layout, read in CAPABILITY[11:8]
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
+  // STATUS.drops_seen
+  localparam int STATUS_DROPS_SEEN = 4;
+
   function automatic logic [11:0] addr_threshold(int collector);
     return 12'h100 + 12'(16 * collector);
   endfunction
--- a/tb/icicle_gss_tb.sv
+++ b/tb/icicle_gss_tb.sv
@@ -588,10 +588,13 @@
     return 1'b1;
   endfunction
 
+  realtime core_edge_time = 0;
+
   // core tick: outputs as sampled at this edge, then the inputs for the next one
   always @(posedge clk) begin
     logic [144:0] line;
     core_edge = core_edge + 1;
+    core_edge_time = $realtime;
     if (monitors_on) begin
       check_merged(core_edge);
       check_events_port();
@@ -742,6 +745,23 @@
     check(name, data === value, $sformatf("%03h reads %08h, expected %08h", addr, data, value));
   endtask
 
+  task automatic expect_drops_seen(input string name, input bit value);
+    logic [31:0] status;
+    apb_read(ADDR_STATUS, status);
+    check(name, status[STATUS_DROPS_SEEN] === value,
+          $sformatf("STATUS %08h, expected drops_seen %0d", status, value));
+  endtask
+
+  // A write to a read-only register completes without error and carries no read data
+  task automatic write_read_only(input string name, input logic [11:0] addr);
+    apb_result_t result;
+    apb_access(1'b1, addr, 32'hFFFF_FFFF, result);
+    check(name, result.done && !result.error && result.rdata === '0,
+          $sformatf("write to %03h: done %0d error %0d data %08h", addr, result.done, result.error,
+                    result.rdata));
+    check_access_time(result);
+  endtask
+
   // no APB access ends while its own reset is asserted
   always @(posedge apb_clk)
     if (monitors_on && apb_rst_n !== 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1)
@@ -875,8 +895,8 @@
     foreach (meta_mem[i])
       meta_mem[i] = '0;
     lines = count_lines({folder, "/meta.hex"});
-    check("case.files", lines >= 11, {"missing or short ", folder, "/meta.hex"});
-    if (lines < 11) begin
+    check("case.files", lines >= 13, {"missing or short ", folder, "/meta.hex"});
+    if (lines < 13) begin
       ok = 1'b0;
       return;
     end
@@ -982,11 +1002,13 @@
                    final_fit_cycles));
   endtask
 
-  task automatic check_status_idle(string name);
+  task automatic check_status_idle(string name, bit drops_seen);
     logic [31:0] status;
     apb_read(ADDR_STATUS, status);
-    check({name, ".status"}, status[0] === 1'b1 && status[3] === 1'b0 && status[31:4] === '0,
-          $sformatf("STATUS %08h at the end, expected descriptors ready and the fitter idle", status));
+    check({name, ".status"}, status[0] === 1'b1 && status[3] === 1'b0 &&
+          status[STATUS_DROPS_SEEN] === drops_seen && status[31:5] === '0,
+          $sformatf("STATUS %08h at the end, expected descriptors ready, the fitter idle and drops_seen %0d",
+                    status, drops_seen));
   endtask
 
   task automatic check_fit_bound(string name);
@@ -999,6 +1021,7 @@
   task automatic run_case(input string name, input bit bounded, output bit ok);
     int missing;
     int extra;
+    logic [31:0] status;
     load_case(name, ok);
     if (!ok)
       return;
@@ -1006,6 +1029,8 @@
     apb_read(ADDR_CAPABILITY, capability);
     check("case.fit_lanes", capability[3:0] == meta_mem[9][3:0],
           $sformatf("case made for %0d lanes, CAPABILITY says %0d", meta_mem[9], capability[3:0]));
+    check("case.capability", capability === meta_mem[12],
+          $sformatf("CAPABILITY %08h, expected %08h", capability, meta_mem[12]));
 
     clear_events();
     for (int i = 0; i < events_count; i++)
@@ -1053,7 +1078,10 @@
     expect_read("counter.cal_updates", ADDR_CAL_UPDATES, meta_mem[5]);
     expect_read("counter.cal_errors", ADDR_CAL_ERRORS, meta_mem[6]);
     expect_read("counter.cal_timeouts", ADDR_CAL_TIMEOUTS, meta_mem[7]);
-    check_status_idle("case");
+    status = meta_mem[11];
+    if (bounded)
+      status[STATUS_DROPS_SEEN] = (final_drop_count != 0);
+    expect_read("case.status", ADDR_STATUS, status);
     check_fit_bound("case");
     expect_source = SOURCE_PREDICT;
     expect_events = 1'b0;
@@ -1530,6 +1558,7 @@
     apb_write(ADDR_PEAK_THRESHOLD, 32'h0000_2000);
     apb_write(ADDR_DROP_COUNT, 32'h0);
     apb_write(ADDR_EVENT_COUNT, 32'h0);
+    expect_drops_seen("gap.drops_cleared", 1'b0);
 
     build_gap_scene(16'h5000);
     ready_low_from[1] = 0;
@@ -1549,6 +1578,7 @@
     apb_read(ADDR_DROP_COUNT, drops_stalled);
     check("gap.drops_stalled", drops_stalled == GAP_DROPS && stream_index < ready_low_to[0],
           $sformatf("DROP_COUNT %0d before evt_ready rose, expected %0d", drops_stalled, GAP_DROPS));
+    expect_drops_seen("gap.drops_seen", 1'b1);
 
     finish_stream();
     wait_core(3000);
@@ -1563,7 +1593,7 @@
           final_event_count == 32'(records_taken),
           $sformatf("EVENT_COUNT %0d, %0d expected, %0d left the port", final_event_count,
                     expected_value.size(), records_taken));
-    check_status_idle("gap");
+    check_status_idle("gap", 1'b1);
   endtask
 
   task automatic enable_detection();
@@ -1606,7 +1636,8 @@
     apb_read(ADDR_CAPABILITY, data);
     capability = data;
     check({name, ".capability"}, data[7:4] == 4'd4 && data[3:0] >= 4'd2 && data[3:0] <= 4'd4 &&
-          data[31:8] == '0, $sformatf("CAPABILITY %08h", data));
+          data[11:8] == METAL_REVISION && data[31:12] == '0,
+          $sformatf("CAPABILITY %08h, expected metal revision %0d", data, METAL_REVISION));
     foreach (register_map[i]) begin
       apb_read(register_map[i].addr, data);
       check({name, ".", register_map[i].name}, data === register_map[i].value,
@@ -1663,9 +1694,9 @@
     end
 
     // read-only registers ignore writes
-    apb_write(ADDR_CAPABILITY, 32'hFFFF_FFFF);
+    write_read_only("registers.read_only_write", ADDR_CAPABILITY);
     expect_read("registers.read_only", ADDR_CAPABILITY, capability);
-    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    write_read_only("registers.read_only_write", ADDR_STATUS);
     expect_read("registers.read_only", ADDR_STATUS, 32'h1);
 
     // the low address bits are ignored
@@ -1734,10 +1765,12 @@
     expect_read("registers.counter_clear", ADDR_EVENT_COUNT, 32'h0);
     apb_write(ADDR_FIT_CYCLES_MAX, 32'hFFFF_FFFF);
     expect_read("registers.counter_clear", ADDR_FIT_CYCLES_MAX, 32'h0);
-    check_status_idle("registers");
+    check_status_idle("registers", 1'b0);
 
     // calibration counters from a scene with long tracks
     run_calibration("registers");
+
+    run_drop_scene("drops_seen");
   endtask
 
   // Long tracks for the regression engine. Collector 0 gets a straight line
@@ -1820,6 +1853,260 @@
     expect_read({name, ".counter_clear"}, ADDR_CAL_TIMEOUTS, 32'h0);
   endtask
 
+  // Drop scene. Every row peaks on one angle of collector 0 in one long track.
+  // The first two rows open events in the home bin and the bin above, and
+  // every later row finds both taken, so the linker drops it. A row is a peak
+  // and six lower samples, the fastest that the detector makes rows.
+  localparam logic [15:0] DROP_TRACK = 16'h0600;
+  localparam logic [15:0] DROP_ANGLE = 16'h1238;
+  localparam logic [13:0] DROP_PEAK = 14'd9000;
+  localparam int DROP_ROW_LINES = 7;
+
+  int drop_rows_presented = 0;
+
+  function automatic logic [144:0] drop_line(logic [15:0] track, bit peak);
+    logic [111:0] data;
+    data = {4{14'h0040, 14'h0123}};
+    data[13:0] = peak ? DROP_PEAK : 14'd100;
+    data[27:14] = peak ? 14'd560 : 14'd6;
+    return {1'b1, track, DROP_ANGLE, data};
+  endfunction
+
+  function automatic void push_drop_row();
+    direct_queue.push_back(drop_line(DROP_TRACK, 1'b1));
+    repeat (DROP_ROW_LINES - 1)
+      direct_queue.push_back(drop_line(DROP_TRACK, 1'b0));
+    drop_rows_presented++;
+  endfunction
+
+  // low samples of a track, then idle cycles
+  task automatic present_quiet(logic [15:0] track, int valid, int idle);
+    repeat (valid)
+      direct_queue.push_back(drop_line(track, 1'b0));
+    repeat (idle)
+      direct_queue.push_back('0);
+    while (direct_queue.size() > 0)
+      @(posedge clk);
+  endtask
+
+  // rows back to back, then time for the last one to pass the linker
+  task automatic present_drop_rows(int rows);
+    for (int r = 0; r < rows; r++) begin
+      while (direct_queue.size() > 2 * DROP_ROW_LINES)
+        @(posedge clk);
+      push_drop_row();
+    end
+    while (direct_queue.size() > 0)
+      @(posedge clk);
+    wait_core(60);
+  endtask
+
+  // Trials that move a drop against an APB access one clk cycle at a time.
+  // Each trial starts at an apb_clk edge after which the clk edges fall as
+  // in the first trial, up to the edges where the bridge takes the access,
+  // so one offset always gives one distance between the drop and the serve.
+  localparam int TRIAL_LEAD = 8;
+  localparam int TRIAL_OFFSETS = 24;
+  localparam int TRIAL_SPAN = TRIAL_LEAD + 5;
+
+  bit trial_aligned = 1'b0;
+  int trial_alignment [TRIAL_SPAN];
+
+  function automatic bit trial_edge(real phase);
+    int alignment [TRIAL_SPAN];
+    real margin;
+    real after;
+    margin = core_period_ns;
+    for (int k = 0; k < TRIAL_SPAN; k++) begin
+      after = phase + k * apb_period_ns;
+      alignment[k] = int'($floor(after / core_period_ns));
+      if (after - alignment[k] * core_period_ns < margin)
+        margin = after - alignment[k] * core_period_ns;
+      if ((alignment[k] + 1) * core_period_ns - after < margin)
+        margin = (alignment[k] + 1) * core_period_ns - after;
+    end
+    if (!trial_aligned) begin
+      if (margin < 0.5)
+        return 1'b0;
+      trial_alignment = alignment;
+      trial_aligned = 1'b1;
+      return 1'b1;
+    end
+    if (margin < 0.1)
+      return 1'b0;
+    foreach (alignment[k])
+      if (alignment[k] != trial_alignment[k])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The row's last sample is taken OFFSET + 8 clk edges after the trial's
+  // edge, and the access starts TRIAL_LEAD apb_clk cycles after it.
+  task automatic drop_trial(input bit write, input logic [11:0] addr, input int offset,
+                            output apb_result_t result);
+    do
+      @(posedge apb_clk);
+    while (!trial_edge($realtime - core_edge_time));
+    repeat (offset)
+      direct_queue.push_back('0);
+    push_drop_row();
+    wait_apb(TRIAL_LEAD);
+    apb_access(write, addr, '0, result);
+    check_access_time(result);
+    wait_core(60);
+  endtask
+
+  // Offset at which a sweep of trials changes its outcome, or -1 unless it
+  // changes exactly once
+  function automatic int sweep_edge(bit outcome [TRIAL_OFFSETS]);
+    int edge_at;
+    edge_at = -1;
+    for (int offset = 1; offset < TRIAL_OFFSETS; offset++)
+      if (outcome[offset] != outcome[offset - 1]) begin
+        if (edge_at >= 0)
+          return -1;
+        edge_at = offset;
+      end
+    return edge_at;
+  endfunction
+
+  task automatic run_drop_scene(string name);
+    apb_result_t result;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [31:0] previous;
+    bit          counted [TRIAL_OFFSETS];
+    bit          read_seen [TRIAL_OFFSETS];
+    int          meeting;
+    int          serve;
+    int          held_polls;
+    int          held_from;
+    bit          feeding;
+
+    // detection on collector 0 with a bin shift of 4, taken at the lead-in track
+    apb_write(ADDR_CONTROL, 32'h2);
+    apb_write(ADDR_DETECT_CONFIG, 32'h0000_0440);
+    apb_write(ADDR_PEAK_THRESHOLD, 32'h0000_2000);
+    apb_write(ADDR_DROP_COUNT, 32'h0);
+    clear_events();
+    repeat (2)
+      add_expected(pack_record(DROP_TRACK, DROP_ANGLE, 24'(DROP_PEAK), 16'd0, 12'd0, 3'd1, 1'b0, 1'b0),
+                   MASK_ALL);
+    expect_source = SOURCE_PREDICT;
+    extend_deadline(700000);
+    present_quiet(DROP_TRACK - 16'd1, 16, 400);
+    present_quiet(DROP_TRACK, 6, 400);
+
+    // the two rows that open events are no drops
+    expect_drops_seen({name, ".before_rows"}, 1'b0);
+    present_drop_rows(2);
+    expect_read({name, ".rows_kept"}, ADDR_DROP_COUNT, 32'h0);
+    expect_drops_seen({name, ".rows_kept"}, 1'b0);
+
+    present_drop_rows(1);
+    expect_read({name, ".first_count"}, ADDR_DROP_COUNT, 32'h1);
+    expect_drops_seen({name, ".first_drop"}, 1'b1);
+
+    // The clearing write against a drop. A drop up to the cycle of the write
+    // is cleared, so the last trial that leaves DROP_COUNT at 0 is the one in
+    // which the two meet. Each trial starts with a drop already counted.
+    for (int offset = 0; offset < TRIAL_OFFSETS; offset++) begin
+      present_drop_rows(1);
+      drop_trial(1'b1, ADDR_DROP_COUNT, offset, result);
+      check({name, ".clear_answered"}, result.done && !result.error,
+            $sformatf("offset %0d: clearing write not answered", offset));
+      apb_read(ADDR_DROP_COUNT, count);
+      apb_read(ADDR_STATUS, status);
+      check({name, ".clear_meeting"}, count <= 1 && status[STATUS_DROPS_SEEN] === (count != 0),
+            $sformatf("offset %0d: DROP_COUNT %0d and STATUS %08h after the clearing write", offset, count,
+                      status));
+      counted[offset] = (count != 0);
+    end
+    meeting = sweep_edge(counted) - 1;
+    check({name, ".meeting_found"}, meeting >= 0 && !counted[0],
+          "the clearing write never met a drop within the offsets tried");
+    note($sformatf("drop and clearing write meet at offset %0d", meeting));
+
+    // A STATUS read against a drop, with DROP_COUNT clear before each trial.
+    // The word is the one taken when the core serves the read, so the outcome
+    // must change at the offset where the write met the drop. The drops one
+    // and two cycles after the serve must not show. They land before the
+    // answer, since the APB half sees the acknowledge through two apb_clk flops.
+    for (int offset = 0; offset < TRIAL_OFFSETS; offset++) begin
+      apb_write(ADDR_DROP_COUNT, 32'h0);
+      expect_drops_seen({name, ".cleared"}, 1'b0);
+      drop_trial(1'b0, ADDR_STATUS, offset, result);
+      check({name, ".read_answered"}, result.done && !result.error,
+            $sformatf("offset %0d: STATUS read not answered", offset));
+      apb_read(ADDR_DROP_COUNT, count);
+      apb_read(ADDR_STATUS, status);
+      check({name, ".read_drop"}, count == 1 && status[STATUS_DROPS_SEEN] === 1'b1,
+            $sformatf("offset %0d: DROP_COUNT %0d and STATUS %08h after the trial", offset, count, status));
+      check({name, ".read_fields"}, (result.rdata | 32'h10) === (status | 32'h10),
+            $sformatf("offset %0d: STATUS read as %08h, then %08h", offset, result.rdata, status));
+      read_seen[offset] = result.rdata[STATUS_DROPS_SEEN];
+    end
+    serve = sweep_edge(read_seen);
+    check({name, ".read_at_serve"}, serve >= 0 && read_seen[0] && serve == meeting,
+          $sformatf("the STATUS read stops showing the drop at offset %0d, the clearing write met it at %0d",
+                    serve, meeting));
+    check({name, ".read_after_serve"}, serve >= 0 && serve + 2 < TRIAL_OFFSETS &&
+          !read_seen[serve + 1] && !read_seen[serve + 2],
+          "no trial put a drop one and two cycles after the serve");
+
+    // read-only writes with drops_seen set
+    write_read_only({name, ".read_only_write"}, ADDR_STATUS);
+    write_read_only({name, ".read_only_write"}, ADDR_CAPABILITY);
+    expect_read({name, ".read_only_kept"}, ADDR_DROP_COUNT, 32'h1);
+    expect_drops_seen({name, ".read_only_kept"}, 1'b1);
+    expect_read({name, ".read_only_kept"}, ADDR_CAPABILITY, capability);
+
+    present_drop_rows(1000);
+    expect_read({name, ".count"}, ADDR_DROP_COUNT, 32'd1001);
+
+    // on to 0xFFFF and 700 rows beyond, reading STATUS and DROP_COUNT on the way
+    held_polls = 0;
+    held_from = -1;
+    previous = 32'd1001;
+    feeding = 1'b1;
+    fork
+      begin
+        present_drop_rows(32'hFFFF - 1001 + 700);
+        feeding = 1'b0;
+      end
+      while (feeding) begin
+        wait_core(700);
+        apb_read(ADDR_STATUS, status);
+        apb_read(ADDR_DROP_COUNT, count);
+        check({name, ".rising"}, status[STATUS_DROPS_SEEN] === 1'b1 && count >= previous &&
+              count <= 32'hFFFF, $sformatf("STATUS %08h then DROP_COUNT %0d after %0d", status, count,
+                                           previous));
+        previous = count;
+        if (count == 32'hFFFF) begin
+          if (held_from < 0)
+            held_from = drop_rows_presented;
+          held_polls++;
+        end
+      end
+    join
+    expect_read({name, ".saturated_count"}, ADDR_DROP_COUNT, 32'hFFFF);
+    expect_drops_seen({name, ".saturated"}, 1'b1);
+    check({name, ".held"}, held_polls >= 3 && drop_rows_presented - held_from >= 300,
+          $sformatf("%0d reads at 0xFFFF over %0d rows", held_polls, drop_rows_presented - held_from));
+
+    apb_write(ADDR_DROP_COUNT, 32'h0);
+    expect_read({name, ".cleared_count"}, ADDR_DROP_COUNT, 32'h0);
+    expect_drops_seen({name, ".cleared"}, 1'b0);
+
+    // two more tracks close the two events
+    present_quiet(DROP_TRACK + 16'd1, 16, 400);
+    present_quiet(DROP_TRACK + 16'd2, 16, 400);
+    wait_core(1500);
+    check_scene_events(name, 1'b1);
+    expect_read({name, ".cleared_count"}, ADDR_DROP_COUNT, 32'h0);
+    note($sformatf("%0d rows in the drop scene", drop_rows_presented));
+  endtask
+
   // rst_n alone in mid-traffic
   task automatic start_stream();
     expect_source = SOURCE_PREDICT;
@@ -1880,6 +2167,11 @@
           result.cycles <= APB_CYCLES_FLAG,
           $sformatf("read in reset: done %0d error %0d data %08h after %0d cycles", result.done,
                     result.error, result.rdata, result.cycles));
+    apb_access(1'b0, ADDR_STATUS, '0, result);
+    check("core_reset.apb_error", result.done && result.error && result.rdata == '0 &&
+          result.cycles <= APB_CYCLES_FLAG,
+          $sformatf("STATUS read in reset: done %0d error %0d data %08h after %0d cycles", result.done,
+                    result.error, result.rdata, result.cycles));
     apb_access(1'b1, ADDR_CONTROL, 32'h3, result);
     check("core_reset.apb_error", result.done && result.error && result.cycles <= APB_CYCLES_FLAG,
           "write in reset not answered at once with an error");
@@ -2025,7 +2317,7 @@
           $sformatf("EVENT_COUNT %0d, %0d left the port, %0d expected", final_event_count, records_taken,
                     expected_value.size()));
     check("apb_reset.drop_count", final_drop_count == 0, $sformatf("DROP_COUNT %0d", final_drop_count));
-    check_status_idle("apb_reset");
+    check_status_idle("apb_reset", 1'b0);
   endtask
 
   // rst_n at each handshake phase of a read and of a write
