// Time at which the testbench releases the core reset, for the power estimate
`timescale 1ns/1ps

// A second top beside the testbench. The core reset is the last of the two
// to be released, so activity counted from this time starts after reset.
// With +reset_time_only the run ends there.
module gss_reset_time;
  initial begin
    @(posedge icicle_gss_tb.rst_n);
    $display("reset_release_ps %0d", longint'($realtime * 1000.0));
    if ($test$plusargs("reset_time_only"))
      $finish;
  end
endmodule
