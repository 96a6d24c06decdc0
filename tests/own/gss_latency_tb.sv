// Merge latency and merged values on every collector, for netlists as well as the RTL
`timescale 1ns/1ps

module gss_latency_tb;
  import gss_pkg::*;

  // The speed grade's core period, 7.142 ns unless +period_ns gives another
  function automatic real core_period_from_plusargs();
    real period = 7.142;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real core_period = core_period_from_plusargs();
  localparam real APB_PERIOD   = 20.0;
  localparam int  LATENCY      = 7;
  localparam int  HISTORY      = 12;
  localparam int  PHASE_CYCLES = 400;
  localparam int  SHOWN        = 8;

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

  always #(core_period / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // coefficient sets: reset values, then the written ones
  typedef struct {
    int unsigned threshold;
    int unsigned gain;
    int          offset;
  } coefficients_t;

  coefficients_t bank [4];

  function automatic int unsigned merge(int unsigned high, int unsigned low, coefficients_t set);
    longint scaled;
    if (high < set.threshold)
      return high;
    scaled = (longint'(low) * longint'(set.gain) + longint'(set.offset) * 1024 + 2048) >>> 12;
    if (scaled < 0)
      return 0;
    if (scaled > 20'hFFFFF)
      return 20'hFFFFF;
    return int'(scaled);
  endfunction

  // what each rising edge captured, with its expected merged word
  typedef struct {
    bit          valid;
    logic [31:0] pos;
    logic [79:0] merged;
  } capture_t;

  capture_t captured [$];
  bit       stimulus_valid = 1'b0;
  capture_t stimulus;

  always @(posedge clk) begin
    capture_t entry;
    entry.valid  = stimulus_valid && smp_valid === 1'b1;
    entry.pos    = stimulus.pos;
    entry.merged = stimulus.merged;
    captured.push_back(entry);
    if (captured.size() > HISTORY)
      void'(captured.pop_front());
  end

  // checks at the falling edge, when captured[$ - 6] is the sample taken seven edges back
  bit     checking = 1'b0;
  longint cycles_checked = 0;
  longint outputs_seen = 0;
  longint outputs_expected = 0;
  longint valid_faults = 0;
  longint position_faults = 0;
  longint collector_checked [4];
  longint collector_faults [4];
  longint latency_matches [HISTORY];
  int     shown = 0;

  function automatic bit same(capture_t entry);
    return entry.valid && mrg_pos === entry.pos && mrg_data === entry.merged;
  endfunction

  always @(negedge clk) begin
    if (checking && captured.size() == HISTORY) begin
      capture_t entry;
      entry = captured[HISTORY - LATENCY];
      cycles_checked++;
      if (entry.valid)
        outputs_expected++;
      if (mrg_valid === 1'b1)
        outputs_seen++;

      if (mrg_valid !== entry.valid) begin
        valid_faults++;
        if (shown++ < SHOWN)
          $display("%0.1f ns LATENCY ERROR mrg_valid %b, expected %b", $realtime, mrg_valid, entry.valid);
      end else if (entry.valid) begin
        if (mrg_pos !== entry.pos) begin
          position_faults++;
          if (shown++ < SHOWN)
            $display("%0.1f ns LATENCY ERROR mrg_pos %h, expected %h", $realtime, mrg_pos, entry.pos);
        end
        for (int collector = 0; collector < 4; collector++) begin
          collector_checked[collector]++;
          if (mrg_data[20 * collector +: 20] !== entry.merged[20 * collector +: 20]) begin
            collector_faults[collector]++;
            if (shown++ < SHOWN)
              $display("%0.1f ns LATENCY ERROR collector %0d: %h, expected %h", $realtime, collector,
                       mrg_data[20 * collector +: 20], entry.merged[20 * collector +: 20]);
          end
        end
      end

      // the age of the captured sample that the output matches, for the report
      if (mrg_valid === 1'b1)
        for (int age = 0; age < HISTORY; age++)
          if (same(captured[HISTORY - 1 - age]))
            latency_matches[age + 1]++;
    end
  end

  // random code pairs, weighted towards the threshold and the ends of the range
  function automatic logic [27:0] code_pair(coefficients_t set);
    int unsigned high;
    int unsigned low;
    case ($urandom_range(9))
      0, 1:    high = set.threshold + $urandom_range(3) - 2;
      2:       high = 14'h3FFF;
      3:       high = 0;
      default: high = $urandom_range(14'h3FFF);
    endcase
    case ($urandom_range(9))
      0:       low = 14'h3FFF;
      1:       low = 0;
      default: low = $urandom_range(14'h3FFF);
    endcase
    return {14'(low), 14'(high)};
  endfunction

  int phase_samples [2];
  int low_path [2];
  int saturated [2];
  int clamped [2];

  task automatic stream(int phase, logic [15:0] track);
    for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
      logic [27:0] pair;
      @(negedge clk);
      smp_valid = $urandom_range(3) != 0;
      smp_pos   = {smp_valid ? track : 16'($urandom), 16'($urandom)};
      for (int collector = 0; collector < 4; collector++) begin
        pair = code_pair(bank[collector]);
        smp_data[28 * collector +: 28] = pair;
        stimulus.merged[20 * collector +: 20] = 20'(merge(pair[13:0], pair[27:14], bank[collector]));
        if (smp_valid && pair[13:0] >= bank[collector].threshold) begin
          low_path[phase]++;
          saturated[phase] += stimulus.merged[20 * collector +: 20] == 20'hFFFFF;
          clamped[phase] += stimulus.merged[20 * collector +: 20] == 0;
        end
      end
      stimulus.pos = smp_pos;
      if (smp_valid)
        phase_samples[phase]++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    bit          answered;
    apb.access(1'b1, address, value, ignored, error, answered);
    if (!answered || error !== 1'b0) begin
      $display("LATENCY ERROR write %h to %h: answered %b, pslverr %b", value, address, answered, error);
      valid_faults++;
    end
  endtask

  // watchdog
  initial begin
    #(20000 * core_period);
    $display("LATENCY ERROR time-out");
    $display("LATENCY FAIL");
    $fatal(1, "time-out");
  end

  // written sets: ordinary, always low gain with saturation, high gain only
  // at full scale with the most negative offset, and a gain below one
  coefficients_t written [4] = '{
    '{threshold: 14'h2000, gain: 18'h0C000, offset: -200},
    '{threshold: 0,        gain: 18'h3FFFF, offset: 32767},
    '{threshold: 14'h3FFF, gain: 18'h10123, offset: -32768},
    '{threshold: 14'h3000, gain: 18'h00800, offset: 5}
  };

  bit failed;

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int collector = 0; collector < 4; collector++)
      bank[collector] = '{threshold: 14'h3800, gain: 18'h10000, offset: 0};

    #1.0;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #200.0;
    apb_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;

    repeat (16) @(negedge clk);
    checking       = 1'b1;
    stimulus_valid = 1'b1;
    repeat (300) @(negedge clk);

    // reset coefficients on track 1
    stream(0, 16'd1);
    repeat (HISTORY) @(negedge clk);

    // written coefficients, taken at the boundary of track 2
    for (int collector = 0; collector < 4; collector++) begin
      write(REG_COLLECTOR_BASE + 12'(16 * collector), written[collector].threshold);
      write(REG_COLLECTOR_BASE + 12'(16 * collector + 4), written[collector].gain);
      write(REG_COLLECTOR_BASE + 12'(16 * collector + 8), 32'(written[collector].offset) & 32'hFFFF);
    end
    repeat (40) @(negedge clk);
    bank = written;
    stream(1, 16'd2);
    repeat (HISTORY) @(negedge clk);

    for (int phase = 0; phase < 2; phase++)
      $display("LATENCY %s coefficients: samples %0d, low-gain intensities %0d, saturated %0d, zero %0d",
               phase == 0 ? "reset" : "written", phase_samples[phase], low_path[phase], saturated[phase],
               clamped[phase]);
    $display("LATENCY core period %0.3f ns, cycles checked %0d, merged outputs %0d of %0d", core_period, cycles_checked,
             outputs_seen, outputs_expected);
    for (int collector = 0; collector < 4; collector++)
      $display("LATENCY collector %0d checked %0d mismatches %0d", collector, collector_checked[collector],
               collector_faults[collector]);
    $display("LATENCY mrg_valid mismatches %0d, mrg_pos mismatches %0d", valid_faults, position_faults);
    for (int age = 1; age < HISTORY; age++)
      if (latency_matches[age] != 0)
        $display("LATENCY outputs matching a latency of %0d cycles: %0d", age, latency_matches[age]);

    failed = valid_faults != 0 || position_faults != 0 || outputs_seen != outputs_expected
             || phase_samples[0] == 0 || phase_samples[1] == 0;
    for (int collector = 0; collector < 4; collector++)
      failed |= collector_faults[collector] != 0;
    if (failed) begin
      $display("LATENCY FAIL");
      $error("merge latency failed");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
