// Free map rows against their releases and row writes, checked inside the RTL
`timescale 1ns/1ps

// Simulation only, compiled by make free-map-rows with the testbench. No
// synthesis or sign-off file list names this file.
`ifndef SYNTHESIS

// Every released row is free in the next cycle, and every row written to the
// window memory is taken, whatever the group gates do.
module gss_own_free_map_checks;

  longint releases = 0;
  longint writes = 0;

  always @(posedge gss_detector.clk)
    if (gss_detector.rst_n === 1'b1) begin
      releases += (gss_detector.release_linker_valid === 1'b1) + (gss_detector.release_reporter_valid === 1'b1) +
                  (gss_detector.release_fitter_valid === 1'b1);
      if (gss_detector.win_we === 1'b1)
        writes++;
    end

  // verilator lint_off SYNCASYNCNET
  linker_release_frees: assert property (@(posedge gss_detector.clk) disable iff (!gss_detector.rst_n)
    gss_detector.release_linker_valid |=> gss_detector.free_map[$past(gss_detector.release_linker_ptr)])
    else $error("FREEMAP ERROR linker_release_frees: row %0d", $past(gss_detector.release_linker_ptr));

  reporter_release_frees: assert property (@(posedge gss_detector.clk) disable iff (!gss_detector.rst_n)
    gss_detector.release_reporter_valid |=> gss_detector.free_map[$past(gss_detector.release_reporter_ptr)])
    else $error("FREEMAP ERROR reporter_release_frees: row %0d", $past(gss_detector.release_reporter_ptr));

  fitter_release_frees: assert property (@(posedge gss_detector.clk) disable iff (!gss_detector.rst_n)
    gss_detector.release_fitter_valid |=> gss_detector.free_map[$past(gss_detector.release_fitter_ptr)])
    else $error("FREEMAP ERROR fitter_release_frees: row %0d", $past(gss_detector.release_fitter_ptr));

  row_write_takes: assert property (@(posedge gss_detector.clk) disable iff (!gss_detector.rst_n)
    gss_detector.win_we |=> !gss_detector.free_map[$past(gss_detector.win_waddr)])
    else $error("FREEMAP ERROR row_write_takes: row %0d", $past(gss_detector.win_waddr));
  // verilator lint_on SYNCASYNCNET

  final
    $display("FREEMAP %m checked %0d releases and %0d row writes", releases, writes);

endmodule

bind gss_detector gss_own_free_map_checks u_own_free_map_checks ();

`endif
