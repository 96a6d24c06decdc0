// Reset from an unknown state: known outputs once reset has acted, no event from uninitialised memory
`timescale 1ns/1ps

module gss_xreset_tb;
  import gss_pkg::*;

  // The speed grade's core period, 7.142 ns unless +period_ns gives another
  function automatic real core_period_from_plusargs();
    real period = 7.142;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real core_period = core_period_from_plusargs();
  localparam real APB_PERIOD   = 20.0;
  localparam int  QUIET_CYCLES = 2500;
  localparam int  SAMPLES      = 16;
  localparam int  TAIL_CYCLES  = 500;
  localparam int  LATENCY      = 7;
  localparam int  ARM_EDGES    = 4;
  localparam int  SHOWN        = 5;

  // ports, every input quiet except the clocks and resets
  logic         clk = 1'b0;
  logic         rst_n;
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
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  icicle_gss dut (.*);

  gss_own_apb_master apb (
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // clocks, the APB clock off the core edges
  always #(core_period / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // failure bookkeeping
  string fault_order[$];
  int    fault_count[string];

  function automatic void fault(string kind, string detail);
    if (!fault_count.exists(kind)) begin
      fault_count[kind] = 0;
      fault_order.push_back(kind);
    end
    fault_count[kind]++;
    if (fault_count[kind] <= SHOWN)
      $display("%0.1f ns XRESET ERROR %s: %s", $realtime, kind, detail);
  endfunction

  // Checks start once each reset has been low for a few edges of its clock
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    repeat (ARM_EDGES) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (apb_rst_n === 1'b0);
    repeat (ARM_EDGES) @(posedge apb_clk);
    apb_armed = 1'b1;
  end

  // samples as captured at each rising edge
  bit captured [$];

  always @(posedge clk) begin
    captured.push_back(smp_valid === 1'b1);
    if (captured.size() > LATENCY)
      void'(captured.pop_front());
  end

  // core outputs, taken at the falling edge
  longint core_checked = 0;
  int     merged_seen = 0;
  int     events_seen = 0;

  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      if ($isunknown(mrg_valid))
        fault("mrg_valid unknown", $sformatf("mrg_valid = %b", mrg_valid));
      else if (mrg_valid) begin
        merged_seen++;
        if ($isunknown(mrg_data))
          fault("mrg_data unknown with mrg_valid", $sformatf("mrg_data = %h", mrg_data));
        if ($isunknown(mrg_pos))
          fault("mrg_pos unknown with mrg_valid", $sformatf("mrg_pos = %h", mrg_pos));
        if (captured.size() == LATENCY && !captured[0])
          fault("mrg_valid without a sample", "no valid sample 7 cycles before");
      end

      if ($isunknown(evt_valid))
        fault("evt_valid unknown", $sformatf("evt_valid = %b", evt_valid));
      else if (evt_valid) begin
        events_seen++;
        fault("event offered", $sformatf("evt_data = %h", evt_data));
        if ($isunknown(evt_data))
          fault("evt_data unknown with evt_valid", $sformatf("evt_data = %h", evt_data));
      end
    end
  end

  // APB outputs
  longint apb_checked = 0;

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      apb_checked++;
      if ($isunknown(apb_pready))
        fault("apb_pready unknown", $sformatf("apb_pready = %b", apb_pready));
      if ($isunknown(apb_pslverr))
        fault("apb_pslverr unknown", $sformatf("apb_pslverr = %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        fault("apb_prdata unknown with apb_pready", $sformatf("apb_prdata = %h", apb_prdata));
    end
  end

  // watchdog
  initial begin
    #((QUIET_CYCLES + SAMPLES + TAIL_CYCLES + 2000) * core_period);
    $display("XRESET ERROR time-out");
    $display("XRESET FAIL");
    $fatal(1, "time-out");
  end

  // sequence
  logic [31:0] status;
  logic        status_error;
  bit          answered;
  string       memory_start = "unknown";

  initial begin
    void'($value$plusargs("memory=%s", memory_start));

    // Both resets are asserted before the first clock edge, because the
    // queue level assertions fail on a clock edge that finds the state unknown.
    #1.0;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #200.0;
    apb_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;

    repeat (QUIET_CYCLES) @(negedge clk);

    // the descriptor clear must be over long before this
    apb.access(1'b0, REG_STATUS, '0, status, status_error, answered);
    if (!answered)
      fault("STATUS read", "no apb_pready");
    else if (status_error !== 1'b0 || $isunknown(status))
      fault("STATUS read", $sformatf("pslverr %b, prdata %h", status_error, status));
    else if (status[0] !== 1'b1)
      fault("STATUS read", $sformatf("descriptors_ready is 0 (prdata %h)", status));

    // a few samples on one track, each collector below its threshold
    for (int sample = 0; sample < SAMPLES; sample++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_pos   = {16'd3, 16'(sample)};
      for (int collector = 0; collector < 4; collector++)
        smp_data[28 * collector +: 28] = {14'(sample * 7 + collector), 14'(100 * sample + collector)};
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data  = '0;
    smp_pos   = '0;

    repeat (TAIL_CYCLES) @(negedge clk);

    if (merged_seen != SAMPLES)
      fault("merged count", $sformatf("%0d merged outputs for %0d samples", merged_seen, SAMPLES));

    $display("XRESET memory start %s, core period %0.3f ns", memory_start, core_period);
    $display("XRESET core cycles checked %0d, APB cycles checked %0d", core_checked, apb_checked);
    $display("XRESET STATUS %h, merged outputs %0d, events offered %0d", status, merged_seen, events_seen);
    foreach (fault_order[index])
      $display("XRESET fault %s: %0d", fault_order[index], fault_count[fault_order[index]]);
    if (fault_order.size() == 0 && core_checked > 0 && apb_checked > 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
      $error("xreset failed");
    end
    $finish;
  end

endmodule
