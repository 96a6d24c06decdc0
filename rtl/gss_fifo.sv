// Flip-flop FIFO. A push while full is taken only when a pop frees the slot in
// the same cycle, and a pop while empty is ignored, so neither can corrupt it.
// With HEAD_REGISTER set, the head comes from a register of its own that
// shows the same entry in the same cycle.
module gss_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_REGISTER = 1'b0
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

  // head
  // The register loads the entry that the pointers select in the next cycle.
  // Both candidates are formed from registers and the push, and the pop
  // input alone picks one, which keeps it short.
  generate
    if (HEAD_REGISTER) begin : gen_head_register
      logic [WIDTH-1:0] head_stay;
      logic [WIDTH-1:0] head_advance;
      logic [WIDTH-1:0] head_popped;
      logic [WIDTH-1:0] head_q;
      logic [POINTER_WIDTH-1:0] following_pointer;

      // Keep the function call out of the select index. Verilator 5.046 with
      // --coverage-line selects an entry wider than 64 bits with the index
      // of the previous evaluation when the index is a function call.
      assign following_pointer = next_pointer(read_pointer);

      assign head_stay    = (push && empty) ? push_data : entries[read_pointer];
      assign head_advance = (push && level == LEVEL_WIDTH'(1)) ? push_data : entries[following_pointer];
      assign head_popped  = empty ? head_stay : head_advance;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          head_q <= '0;
        else
          head_q <= pop ? head_popped : head_stay;
      end

      assign head = head_q;
    end else begin : gen_head_select
      assign head = entries[read_pointer];
    end
  endgenerate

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
