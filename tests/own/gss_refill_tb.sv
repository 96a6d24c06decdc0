// Merged output of the refill case, with track boundaries on consecutive cycles, against the model
`timescale 1ns/1ps

module gss_refill_tb;
  import gss_pkg::*;

  function automatic real core_period_from_plusargs();
    real period = 7.142;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  function automatic string case_from_plusargs();
    string folder = "tests/cases/refill";
    void'($value$plusargs("case=%s", folder));
    return folder;
  endfunction

  real   core_period = core_period_from_plusargs();
  string case_folder = case_from_plusargs();

  localparam real APB_PERIOD   = 20.0;
  localparam int  LATENCY      = 7;
  localparam int  META_LINES   = 13;
  localparam int  SHOWN        = 20;
  localparam int  STATUS_TRIES = 100;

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

  gss_own_apb_master #(.WAIT_LIMIT (400)) apb (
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

  // case files
  logic [31:0]  meta [META_LINES];
  logic [147:0] stimulus [$];
  logic [79:0]  writes [$];
  logic [111:0] merged [$];
  int           errors = 0;
  int           shown = 0;

  function automatic void fault(string text);
    errors++;
    if (shown++ < SHOWN)
      $display("REFILL ERROR %s", text);
  endfunction

  task automatic read_hex(string name, int bits, int expected, output logic [147:0] lines [$]);
    int          file;
    logic [147:0] value;
    string       path = {case_folder, "/", name};
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fault($sformatf("cannot read %s", path));
      return;
    end
    while ($fscanf(file, "%h", value) == 1)
      lines.push_back(value);
    $fclose(file);
    if (expected >= 0 && lines.size() != expected)
      fault($sformatf("%s holds %0d lines, meta.hex gives %0d", path, lines.size(), expected));
  endtask

  // boundaries as the interface defines them, and the samples just before two on consecutive cycles
  bit boundary [$];
  bit refilled [$];
  int boundaries = 0;
  int consecutive = 0;
  int refilled_samples = 0;

  function automatic void find_boundaries();
    logic [15:0] last_track;
    bit          seen = 1'b0;
    for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
      bit start = 1'b0;
      if (stimulus[cycle][144]) begin
        start      = !seen || stimulus[cycle][143:128] != last_track;
        seen       = 1'b1;
        last_track = stimulus[cycle][143:128];
      end
      boundary.push_back(start);
    end
    for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
      refilled.push_back(stimulus[cycle][144] && cycle + 2 < stimulus.size() && boundary[cycle + 1]
                         && boundary[cycle + 2]);
      boundaries       += boundary[cycle];
      consecutive      += boundary[cycle] && cycle > 0 && boundary[cycle - 1];
      refilled_samples += refilled[cycle];
    end
  endfunction

  // what each rising edge captured
  typedef struct {
    bit  taken;
    int  cycle;
    int  line;
  } capture_t;

  capture_t captured [$];
  bit       streaming = 1'b0;
  int       presented = -1;
  int       next_line = 0;

  always @(posedge clk) begin
    capture_t entry;
    entry.taken = streaming && presented >= 0 && smp_valid === 1'b1;
    entry.cycle = presented;
    entry.line  = entry.taken ? next_line : -1;
    if (entry.taken)
      next_line++;
    captured.push_back(entry);
    if (captured.size() > LATENCY)
      void'(captured.pop_front());
  end

  // At the falling edge after edge n the output holds the sample taken at edge n-6
  longint compared [4];
  longint wrong [4];
  longint refilled_compared = 0;
  longint refilled_wrong = 0;
  longint words_seen = 0;
  longint idle_faults = 0;
  longint position_faults = 0;
  bit     checking = 1'b0;

  always @(negedge clk) begin
    capture_t     entry;
    logic [111:0] expected;
    bit           mismatch;
    string        note;
    if (checking && captured.size() == LATENCY) begin
      entry = captured[0];
      if (!entry.taken) begin
        if (mrg_valid !== 1'b0) begin
          idle_faults++;
          fault($sformatf("mrg_valid %b with no sample taken six edges before", mrg_valid));
        end
      end else if (mrg_valid !== 1'b1) begin
        idle_faults++;
        fault($sformatf("stimulus cycle %0d: mrg_valid %b, expected 1", entry.cycle, mrg_valid));
      end else if (entry.line >= merged.size()) begin
        fault($sformatf("stimulus cycle %0d: merged word %0d beyond merged.hex", entry.cycle, entry.line));
      end else begin
        expected = merged[entry.line];
        mismatch = 1'b0;
        note     = refilled[entry.cycle] ? ", just before boundaries on consecutive cycles" : "";
        words_seen++;
        if (mrg_pos !== expected[111:80]) begin
          position_faults++;
          fault($sformatf("stimulus cycle %0d: mrg_pos %h, expected %h", entry.cycle, mrg_pos, expected[111:80]));
        end
        for (int collector = 0; collector < 4; collector++) begin
          compared[collector]++;
          if (mrg_data[20 * collector +: 20] !== expected[20 * collector +: 20]) begin
            wrong[collector]++;
            mismatch = 1'b1;
            fault($sformatf("stimulus cycle %0d collector %0d: %0d, expected %0d%s", entry.cycle, collector,
                            mrg_data[20 * collector +: 20], expected[20 * collector +: 20], note));
          end
        end
        if (refilled[entry.cycle]) begin
          refilled_compared++;
          refilled_wrong += mismatch;
        end
      end
    end
  end

  task automatic access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    logic error;
    bit   answered;
    apb.access(write, address, value, data, error, answered);
    if (!answered || error !== 1'b0)
      fault($sformatf("%s %h: answered %b, pslverr %b", write ? "write" : "read", address, answered, error));
  endtask

  task automatic check_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    $display("REFILL %s %h, expected %h", name, value, expected);
    if (value !== expected)
      fault($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // watchdog
  initial begin
    #(200000 * core_period);
    fault("time-out");
    $display("REFILL FAIL");
    $fatal(1, "time-out");
  end

  initial begin
    logic [147:0] lines [$];
    logic [31:0]  status;
    int           write_index;
    bit           ready;

    read_hex("meta.hex", 32, META_LINES, lines);
    foreach (meta[index])
      meta[index] = index < lines.size() ? 32'(lines[index]) : '0;
    read_hex("stimulus.hex", 148, meta[0], stimulus);
    read_hex("apb.hex", 80, meta[3], lines);
    foreach (lines[index])
      writes.push_back(80'(lines[index]));
    read_hex("merged.hex", 112, meta[1], lines);
    foreach (lines[index])
      merged.push_back(112'(lines[index]));
    find_boundaries();
    if (errors != 0) begin
      $display("REFILL FAIL");
      $error("refill case files unreadable");
      $finish;
    end

    #1.0;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #200.0;
    apb_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;

    // the bus answers with an error until the core reset has passed its synchronizer
    repeat (16) @(negedge clk);
    ready = 1'b0;
    for (int tries = 0; tries < STATUS_TRIES && !ready; tries++) begin
      access(1'b0, REG_STATUS, '0, status);
      ready = status[0] === 1'b1;
    end
    if (!ready)
      fault("STATUS.descriptors_ready never read 1");

    // writes of cycle 0 in file order, then the stream with the later writes
    write_index = 0;
    while (write_index < writes.size() && writes[write_index][79:48] == 0) begin
      access(1'b1, writes[write_index][43:32], writes[write_index][31:0], status);
      write_index++;
    end

    repeat (LATENCY) @(negedge clk);
    checking  = 1'b1;
    streaming = 1'b1;
    fork
      for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
        @(negedge clk);
        smp_valid = stimulus[cycle][144];
        smp_pos   = stimulus[cycle][143:112];
        smp_data  = stimulus[cycle][111:0];
        presented = cycle;
      end
      while (write_index < writes.size()) begin
        wait (presented >= int'(writes[write_index][79:48]));
        access(1'b1, writes[write_index][43:32], writes[write_index][31:0], status);
        write_index++;
      end
    join
    @(negedge clk);
    smp_valid = 1'b0;
    presented = -1;
    repeat (meta[10]) @(negedge clk);
    checking = 1'b0;

    if (words_seen != meta[1] || next_line != meta[1])
      fault($sformatf("%0d merged words compared and %0d samples taken, merged.hex holds %0d", words_seen,
                      next_line, meta[1]));
    check_register("DROP_COUNT", REG_DROP_COUNT, meta[4]);
    check_register("CAL_UPDATES", REG_CAL_UPDATES, meta[5]);
    check_register("CAL_ERRORS", REG_CAL_ERRORS, meta[6]);
    check_register("CAL_TIMEOUTS", REG_CAL_TIMEOUTS, meta[7]);
    check_register("EVENT_COUNT", REG_EVENT_COUNT, meta[8]);
    check_register("STATUS", REG_STATUS, meta[11]);

    $display("REFILL case %s, core period %0.3f ns, %0d stimulus cycles, %0d APB writes", case_folder,
             core_period, stimulus.size(), writes.size());
    $display("REFILL boundaries %0d, %0d of them one cycle after another, %0d samples just before two such",
             boundaries, consecutive, refilled_samples);
    for (int collector = 0; collector < 4; collector++)
      $display("REFILL collector %0d: %0d words compared, %0d wrong", collector, compared[collector],
               wrong[collector]);
    $display("REFILL refilled samples: %0d compared, %0d wrong", refilled_compared, refilled_wrong);
    $display("REFILL mrg_valid faults %0d, mrg_pos faults %0d, errors %0d", idle_faults, position_faults, errors);
    if (errors == 0 && refilled_compared != 0) begin
      $display("REFILL PASS");
    end else begin
      $display("REFILL FAIL");
      $error("refill case failed");
    end
    $finish;
  end

endmodule
