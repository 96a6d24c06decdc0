// Internal invariants behind mutants that no port check can catch
`timescale 1ns/1ps

// The reporter's grant excludes a fitter read twice, through needs_capture
// and through !fitter_read. The first alone must keep the two reads apart:
// the fitter reads only rows that it has still to sweep.
//
// The sweep counter feeds the lanes while a row is swept. Every accept clears
// it, so its reset value is never used. We check that each sweep cycle sees
// the count that an accept since the last reset started.
module gss_tb_fitter_checks
  import gss_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       fitter_read,
  input logic       rep_req,
  input logic       needs_capture,
  input logic       accept,
  input logic       sweeping,
  input logic [3:0] sweep_count_q
);

  localparam int SWEEP_CYCLES = 2 * (12 / FIT_LANES);

  logic       count_known;
  logic [3:0] count_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_known    <= 1'b0;
      count_expected <= '0;
    end else if (accept) begin
      count_known    <= 1'b1;
      count_expected <= '0;
    end else if (sweeping) begin
      count_expected <= (count_expected == 4'(SWEEP_CYCLES - 1)) ? '0 : count_expected + 1'b1;
    end
  end

  // verilator lint_off SYNCASYNCNET
  reads_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(fitter_read && rep_req && !needs_capture));

  sweep_count_from_accept: assert property (@(posedge clk) disable iff (!rst_n)
    sweeping |-> count_known && sweep_count_q == count_expected);
  // verilator lint_on SYNCASYNCNET

endmodule

// A queue entry that has not been written since the last reset is never at
// the head while the queue holds anything. The event output queue shows its
// head on evt_data, so this is what keeps its entries out of reset.
module gss_tb_fifo_checks #(
  parameter int DEPTH = 4,
  parameter int POINTER_WIDTH = 2
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     do_push,
  input logic                     empty,
  input logic [POINTER_WIDTH-1:0] read_pointer,
  input logic [POINTER_WIDTH-1:0] write_pointer
);

  logic [DEPTH-1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written <= '0;
    else if (do_push)
      written[write_pointer] <= 1'b1;
  end

  // verilator lint_off SYNCASYNCNET
  head_written: assert property (@(posedge clk) disable iff (!rst_n)
    !empty |-> written[read_pointer]);
  // verilator lint_on SYNCASYNCNET

endmodule

// Bound to the module types, not to instances of the top. A netlist run reads
// the same files, but its flat netlist has no instance of either module, so
// the checks attach only in RTL runs.
bind gss_fitter gss_tb_fitter_checks u_tb_fitter_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .fitter_read   (fitter_read),
  .rep_req       (rep_req),
  .needs_capture (needs_capture),
  .accept        (accept),
  .sweeping      (sweeping),
  .sweep_count_q (sweep_count_q)
);

bind gss_fifo gss_tb_fifo_checks #(
  .DEPTH         (DEPTH),
  .POINTER_WIDTH (POINTER_WIDTH)
) u_tb_fifo_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .do_push       (do_push),
  .empty         (empty),
  .read_pointer  (read_pointer),
  .write_pointer (write_pointer)
);
