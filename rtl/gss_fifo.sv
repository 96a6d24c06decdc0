// Flip-flop FIFO. A push while full is taken only when a pop frees the slot in
// the same cycle, and a pop while empty is ignored, so neither can corrupt it.
module gss_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic                        do_push;
  logic                        do_pop;

  assign empty = (level == '0);
  assign full  = (level == LEVEL_WIDTH'(DEPTH));
  assign head  = entries[read_pointer];

  assign do_pop  = pop && !empty;
  assign do_push = push && (!full || do_pop);

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (do_push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      level         <= '0;
    end else begin
      if (do_pop)
        read_pointer <= next_pointer(read_pointer);
      if (do_push)
        write_pointer <= next_pointer(write_pointer);
      if (do_push && !do_pop)
        level <= level + 1'b1;
      else if (do_pop && !do_push)
        level <= level - 1'b1;
    end
  end

  // protection checks
  // verilator lint_off SYNCASYNCNET
  level_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    level <= LEVEL_WIDTH'(DEPTH));

  push_while_full_kept: assert property (@(posedge clk) disable iff (!rst_n)
    (push && full && !pop) |=> (level == LEVEL_WIDTH'(DEPTH)) && (head == $past(head)));

  pop_while_empty_kept: assert property (@(posedge clk) disable iff (!rst_n)
    (pop && empty && !push) |=> empty);
  // verilator lint_on SYNCASYNCNET

endmodule
