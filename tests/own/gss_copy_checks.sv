// Register copies that stand in for a decode or an arithmetic result, checked inside the RTL
`timescale 1ns/1ps

// Simulation only, compiled by make register-copies with the testbench. No
// synthesis or sign-off file list names this file.
`ifndef SYNTHESIS

// sample_select_q is the one-hot step of sweep_count_q, loaded with the
// counter under the same conditions, so it must equal the decode of the
// counter's bits 3:1 at every clk edge out of reset.
module gss_own_fitter_copies;

  localparam int STEPS = 12 / gss_pkg::FIT_LANES;

  longint cycles = 0;
  longint sweep_cycles = 0;

  always @(posedge gss_fitter.clk)
    if (gss_fitter.rst_n === 1'b1) begin
      cycles++;
      if (gss_fitter.sweeping === 1'b1)
        sweep_cycles++;
    end

  // verilator lint_off SYNCASYNCNET
  sample_select_is_count_step: assert property (@(posedge gss_fitter.clk) disable iff (!gss_fitter.rst_n)
    gss_fitter.sample_select_q == STEPS'(1) << gss_fitter.sweep_count_q[3:1])
    else $error("COPIES ERROR sample_select_is_count_step: sample_select_q %b, sweep_count_q %0d",
                $sampled(gss_fitter.sample_select_q), $sampled(gss_fitter.sweep_count_q));
  // verilator lint_on SYNCASYNCNET

  final
    $display("COPIES %m sample_select_q checked in %0d cycles, %0d of them sweeping", cycles, sweep_cycles);

endmodule

// level_argument_q stands for one less the level's fraction, ONE minus
// level_q[15:0], which the even exponential read directly before the copy was
// registered. The amplitude takes the exponential's value at take_exp, two
// edges after the argument went in, so that is the cycle of the read. There
// the even chain must be idle and the copy must equal the level as it stands.
module gss_own_solver_copies;

  localparam logic [20:0] ONE = 21'd65536;

  longint reads = 0;

  always @(posedge gss_fit_solver.clk)
    if (gss_fit_solver.rst_n === 1'b1 && gss_fit_solver.take_exp === 1'b1)
      reads++;

  // verilator lint_off SYNCASYNCNET
  level_argument_is_level: assert property (@(posedge gss_fit_solver.clk) disable iff (!gss_fit_solver.rst_n)
    gss_fit_solver.take_exp |-> $past(!gss_fit_solver.even_chain_q
      && 21'(gss_fit_solver.level_argument_q) == ONE - 21'(gss_fit_solver.level_q[15:0]), 2))
    else $error("COPIES ERROR level_argument_is_level: level_argument_q %0d, level_q[15:0] %0d at the read",
                $past(gss_fit_solver.level_argument_q, 2), $past(gss_fit_solver.level_q[15:0], 2));
  // verilator lint_on SYNCASYNCNET

  final
    $display("COPIES %m level_argument_q checked at %0d reads", reads);

endmodule

bind gss_fitter gss_own_fitter_copies u_own_fitter_copies ();

bind gss_fit_solver gss_own_solver_copies u_own_solver_copies ();

`endif
