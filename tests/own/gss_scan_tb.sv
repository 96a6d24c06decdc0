// Scan shift through every chain of the stitched netlist, lengths from the chain trace
`timescale 1ns/1ps

module gss_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  CORE_CHAINS = 7;
  localparam real PERIOD      = 20.0;
  localparam int  FLUSH_EXTRA = 64;
  localparam int  SHOWN       = 5;

  // functional inputs quiet, resets held off, both test pins high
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  icicle_gss dut (.*);

  // both clocks at the shift period, the APB clock a quarter period later
  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // chain lengths and inversion mask, one per line
  logic [31:0] chain_table [CHAINS + 1];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          measured [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];

  task automatic wait_falling(int chain);
    if (chain < CORE_CHAINS)
      @(negedge clk);
    else
      @(negedge apb_clk);
  endtask

  // Zeros first to clear the unknown start, then a single one that gives
  // the measured length, then a pseudo-random pattern compared bit for bit.
  task automatic shift(int chain);
    bit          presented [$];
    bit [31:0]   lfsr = 32'h1D87_2B41 ^ (chain * 32'h0101_0101);
    int          flush = length[chain] + FLUSH_EXTRA;
    int          total = flush + 2 * length[chain] + 64;
    bit          next_bit;
    logic        expected;

    measured[chain]   = -1;
    compared[chain]   = 0;
    mismatches[chain] = 0;
    unknown[chain]    = 0;

    // the bit presented before rising edge e + 1 is presented[e]
    presented.push_back(1'b0);
    scan_in[chain] = 1'b0;
    for (int edges = 1; edges <= total; edges++) begin
      wait_falling(chain);

      if (measured[chain] < 0 && edges > flush && (scan_out[chain] ^ inverted[chain]) === 1'b1)
        measured[chain] = edges - flush;
      if (edges >= length[chain]) begin
        expected = presented[edges - length[chain]] ^ inverted[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN)
            $display("SCAN ERROR chain %0d after %0d edges: scan_out %b, expected %b",
                     chain, edges, scan_out[chain], expected);
        end
      end

      if (edges < flush)
        next_bit = 1'b0;
      else if (edges == flush)
        next_bit = 1'b1;
      else begin
        lfsr     = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        next_bit = lfsr[0];
      end
      presented.push_back(next_bit);
      scan_in[chain] = next_bit;
    end
  endtask

  // watchdog
  initial begin
    #(PERIOD * 40000);
    $display("SCAN ERROR time-out");
    $display("SCAN FAIL");
    $fatal(1, "time-out");
  end

  string table_file;
  bit    failed = 1'b0;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN ERROR no +chains= table");
      $display("SCAN FAIL");
      $fatal(1, "no chain table");
    end
    chain_table = '{default: 'x};
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain] == 0 || $isunknown(chain_table[CHAINS])) begin
        $display("SCAN ERROR chain table %s is incomplete", table_file);
        $display("SCAN FAIL");
        $fatal(1, "bad chain table");
      end
      length[chain]   = chain_table[chain];
      inverted[chain] = chain_table[CHAINS][chain];
    end

    // let the test pins settle before the first edge
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d clock %s length %0d measured %0d compared %0d mismatches %0d unknown %0d",
               chain, chain < CORE_CHAINS ? "clk" : "apb_clk", length[chain], measured[chain],
               compared[chain], mismatches[chain], unknown[chain]);
      if (measured[chain] != length[chain] || mismatches[chain] != 0)
        failed = 1'b1;
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
