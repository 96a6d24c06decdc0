// Open cycles of every clock gate, for the power analysis
module gss_gate_duty (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 || scan_en === 1'b1)
      open_cycles <= open_cycles + 1;
  end

  final $display("GATE %m %0d %0d", open_cycles, cycles);

endmodule

bind gss_clock_gate gss_gate_duty u_duty (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
