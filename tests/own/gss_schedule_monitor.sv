// Cycle record of the fitter's outputs, read by the schedule check only
`timescale 1ns/1ps

`ifndef SYNTHESIS

// Every output and the solver's state flags are sampled at the falling edge
// of clk, when the values that the next rising edge takes have settled. A
// line is written for each cycle in which one of them changed or a valid or
// strobe is high, numbered from the first release of rst_n. Later core resets
// do not restart the count.
module gss_schedule_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         event_ready,
  input logic         win_re,
  input logic [7:0]   win_raddr,
  input logic         rep_grant,
  input logic         rep_rdata_valid,
  input logic [255:0] rep_rdata,
  input logic         release_valid,
  input logic [7:0]   release_ptr,
  input logic         result_valid,
  input logic [95:0]  result_data,
  input logic         busy,
  input logic [15:0]  fit_cycles_max,
  input logic         solver_busy,
  input logic         solver_setting_up,
  input logic         solver_building
);

  int      file = 0;
  string   path;
  bit      started = 1'b0;
  longint  cycle = 0;
  longint  written = 0;
  string   values;
  string   previous;
  logic    active;

  initial begin
    if (!$value$plusargs("schedule_log=%s", path))
      $fatal(1, "gss_schedule_monitor: no +schedule_log=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "gss_schedule_monitor: cannot write %s", path);
    $fdisplay(file, "lanes %0d instance %m", gss_pkg::FIT_LANES);
  end

  always @(negedge clk) begin
    if (started)
      cycle++;
    else if (rst_n === 1'b1)
      started = 1'b1;

    if (started) begin
      values = $sformatf({"rst_n=%b event_ready=%b busy=%b solver_busy=%b setting_up=%b building=%b",
                          " win_re=%b win_raddr=%h rep_grant=%b rep_rdata_valid=%b release_valid=%b",
                          " release_ptr=%h result_valid=%b result_data=%h fit_cycles_max=%h rep_rdata=%h"},
                         rst_n, event_ready, busy, solver_busy, solver_setting_up, solver_building,
                         win_re, win_raddr, rep_grant, rep_rdata_valid, release_valid,
                         release_ptr, result_valid, result_data, fit_cycles_max, rep_rdata);
      active = win_re || rep_grant || rep_rdata_valid || release_valid || result_valid;

      // an unknown strobe counts as high
      if (cycle == 0 || values != previous || active !== 1'b0) begin
        $fdisplay(file, "%0d %s", cycle, values);
        written++;
      end
      previous = values;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d cycles %0d lines", cycle, written);
      $fclose(file);
    end
  end

endmodule

bind gss_fitter gss_schedule_monitor u_schedule_monitor (
  .clk               (clk),
  .rst_n             (rst_n),
  .event_ready       (event_ready),
  .win_re            (win_re),
  .win_raddr         (win_raddr),
  .rep_grant         (rep_grant),
  .rep_rdata_valid   (rep_rdata_valid),
  .rep_rdata         (rep_rdata),
  .release_valid     (release_valid),
  .release_ptr       (release_ptr),
  .result_valid      (result_valid),
  .result_data       (result_data),
  .busy              (busy),
  .fit_cycles_max    (fit_cycles_max),
  .solver_busy       (solver_busy),
  .solver_setting_up (solver_setting_up),
  .solver_building   (solver_building)
);

`endif
