// Internal invariants behind mutants that no port check can catch
`timescale 1ns/1ps

// Simulation only. The sign-off's RTL reader keeps the module boundaries,
// across which the upward names below cannot reach.
`ifndef SYNTHESIS

// The reporter's grant excludes a fitter read twice, through needs_capture
// and through !fitter_read. The first alone must keep the two reads apart,
// since the fitter reads only rows that it has still to sweep.
//
// The sweep counter feeds the lanes while a row is swept. Every accept clears
// it, so its reset value is never used. We check that each sweep cycle sees
// the count that an accept since the last reset started.
module gss_tb_fitter_checks;

  localparam int SWEEP_CYCLES = 2 * (12 / gss_pkg::FIT_LANES);

  logic       count_known;
  logic [3:0] count_expected;

  always_ff @(posedge gss_fitter.clk or negedge gss_fitter.rst_n) begin
    if (!gss_fitter.rst_n) begin
      count_known    <= 1'b0;
      count_expected <= '0;
    end else if (gss_fitter.accept) begin
      count_known    <= 1'b1;
      count_expected <= '0;
    end else if (gss_fitter.sweeping) begin
      count_expected <= (count_expected == 4'(SWEEP_CYCLES - 1)) ? '0 : count_expected + 1'b1;
    end
  end

  // verilator lint_off SYNCASYNCNET
  reads_apart: assert property (@(posedge gss_fitter.clk) disable iff (!gss_fitter.rst_n)
    !(gss_fitter.fitter_read && gss_fitter.rep_req && !gss_fitter.needs_capture));

  sweep_count_from_accept: assert property (@(posedge gss_fitter.clk) disable iff (!gss_fitter.rst_n)
    gss_fitter.sweeping |-> count_known && gss_fitter.sweep_count_q == count_expected);
  // verilator lint_on SYNCASYNCNET

endmodule

// A queue entry that has not been written since the last reset is never at
// the head while the queue holds anything. The event output queue shows its
// head on evt_data, so this is what lets its entries go without a reset.
module gss_tb_fifo_checks #(
  parameter int DEPTH = 4
);

  logic [DEPTH-1:0] written;

  always_ff @(posedge gss_fifo.clk or negedge gss_fifo.rst_n) begin
    if (!gss_fifo.rst_n)
      written <= '0;
    else if (gss_fifo.do_push)
      written[gss_fifo.write_pointer] <= 1'b1;
  end

  // verilator lint_off SYNCASYNCNET
  head_written: assert property (@(posedge gss_fifo.clk) disable iff (!gss_fifo.rst_n)
    !gss_fifo.empty |-> written[gss_fifo.read_pointer]);
  // verilator lint_on SYNCASYNCNET

endmodule

// The checks are bound to module types and reach their signals upwards, with
// no ports. A netlist run reads this file too, but its flat netlist has no
// instance of either module, so nothing is attached there. Without ports the
// synthesis front end sees no new nets, and it drops the unread registers.
bind gss_fitter gss_tb_fitter_checks u_tb_fitter_checks ();

bind gss_fifo gss_tb_fifo_checks #(.DEPTH (DEPTH)) u_tb_fifo_checks ();

`endif
