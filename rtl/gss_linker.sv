// Links rows into events through the descriptor memory. Row updates and sweep
// steps share one port in a read-modify-write pipeline: a row reads three
// descriptors and decides in the cycle its last one becomes usable, and the
// sweep reads one descriptor a step in the cycles the row leaves free. An
// address lock keeps a row away from sweep steps still in flight and the sweep
// away from the addresses of the row in flight, so every outcome is that of a
// serial order. Closed events go to the clipped or the unclipped queue.
module gss_linker
  import gss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_push,
  input  link_entry_t link_entry,
  output logic        link_room_row,
  output logic        link_room_marker,
  output logic        desc_enable,
  output logic        desc_write,
  output logic [7:0]  desc_addr,
  output logic [63:0] desc_wdata,
  input  logic [63:0] desc_rdata,
  output logic        descriptors_ready,
  output logic        drop,
  output logic        release_valid,
  output logic [7:0]  release_ptr,
  output logic        clipped_valid,
  input  logic        clipped_ready,
  output event_t      clipped_event,
  output logic        unclipped_valid,
  input  logic        unclipped_ready,
  output event_t      unclipped_event
);

  localparam int ENTRY_WIDTH = $bits(link_entry_t);
  localparam int EVENT_WIDTH = $bits(event_t);
  localparam int CLOSE_WIDTH = 8 + EVENT_WIDTH;
  localparam int SWEEP_DEPTH = 4;

  // descriptor fields
  typedef struct packed {
    logic        valid;
    logic [2:0]  rows;
    logic [1:0]  tag;
    logic        clipped;
    logic [15:0] angle;
    logic [39:0] pointers;
    logic        spare;
  } descriptor_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [EVENT_WIDTH-1:0] event_bits;
  } close_t;

  // input queue
  logic        input_pop;
  link_entry_t input_head;
  logic        input_empty;
  logic        input_full;
  logic [2:0]  input_level;

  gss_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_input_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (link_push),
    .push_data (link_entry),
    .pop       (input_pop),
    .head      (input_head),
    .empty     (input_empty),
    .full      (input_full),
    .level     (input_level)
  );

  assign link_room_row    = input_level <= 3'd2;
  assign link_room_marker = !input_full;

  // track state
  logic        clearing;
  logic [15:0] track;
  logic [15:0] track_next;
  logic [15:0] gap_track;
  logic        track_known;
  logic        flush_mode;
  logic        gap_mode;
  logic [3:0]  bin_shift;
  logic [2:0]  tolerance;
  logic        sweep_busy;

  // Events are current, previous or stale by their 2-bit tag. During a flush
  // a previous event counts as stale so that no row joins it.
  function automatic logic is_joinable(input logic [1:0] tag, input logic [15:0] now,
                                       input logic flush);
    return !flush && tag == now[1:0] - 2'd1;
  endfunction

  function automatic logic is_stale(input logic [1:0] tag, input logic [15:0] now,
                                    input logic flush);
    return tag != now[1:0] && !is_joinable(tag, now, flush);
  endfunction

  // The first track is the last extended one, rebuilt from the tag, less the
  // rows before it.
  function automatic logic [15:0] first_track(input descriptor_t entry, input logic [15:0] now);
    logic [1:0] age;
    logic [2:0] back;
    age  = now[1:0] - entry.tag;
    back = {1'b0, age} + entry.rows - 3'd1;
    return now - 16'(back);
  endfunction

  function automatic event_t close_event(input descriptor_t entry, input logic [15:0] first);
    event_t result;
    result.track    = first;
    result.angle    = entry.angle;
    result.rows     = entry.rows;
    result.clipped  = entry.clipped;
    result.pointers = entry.pointers;
    return result;
  endfunction

  // port pipeline: P drives the port, C receives the data, U uses them
  logic        p_row;
  logic        p_sweep;
  logic [1:0]  p_slot;
  logic        c_row;
  logic        c_sweep;
  logic [1:0]  c_slot;
  logic [7:0]  c_addr;
  logic        u_row;
  logic        u_sweep;
  logic [1:0]  u_slot;
  logic [7:0]  u_addr;
  descriptor_t captured;

  // sweep state on the gated clock
  logic        sweep_clk;
  logic [8:0]  sweep_pointer;
  logic        close_push;
  logic        close_pop;
  close_t      close_head;
  close_t      close_entry;
  logic        close_empty;
  logic        close_full;
  event_t      close_head_event;

  gss_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_busy || clearing),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  gss_fifo #(
    .WIDTH (CLOSE_WIDTH),
    .DEPTH (SWEEP_DEPTH)
  ) u_close_buffer (
    .clk       (sweep_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (close_push),
    .push_data (close_entry),
    .pop       (close_pop),
    .head      (close_head),
    .empty     (close_empty),
    .full      (close_full),
    .level     ()
  );

  assign close_head_event = close_head.event_bits;

  // Sweep steps in flight cover the addresses from the oldest one not yet
  // retired up to the sweep pointer.
  logic [8:0] lock_low;
  logic [8:0] sweep_in_flight;
  logic       sweep_reading;
  logic       sweep_done;

  always_comb begin
    if (!close_empty)
      lock_low = {1'b0, close_head.addr};
    else if (u_sweep)
      lock_low = {1'b0, u_addr};
    else if (c_sweep)
      lock_low = {1'b0, c_addr};
    else if (p_sweep)
      lock_low = {1'b0, desc_addr};
    else
      lock_low = sweep_pointer;
  end

  assign sweep_in_flight = sweep_pointer - lock_low;
  assign sweep_reading   = sweep_busy && !sweep_pointer[8];
  assign sweep_done      = sweep_busy && sweep_pointer[8] && lock_low[8];

  // The row check uses last cycle's lower bound. It only rises during a
  // sweep, so the lagging copy is never too high, and it keeps the lock
  // compare off the close buffer's outputs.
  logic [8:0] lock_low_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lock_low_held <= '0;
    else
      lock_low_held <= lock_low;
  end

  function automatic logic sweep_locked(input logic [7:0] addr, input logic [8:0] low,
                                        input logic [8:0] high);
    return {1'b0, addr} >= low && {1'b0, addr} < high;
  endfunction

  // row in flight
  logic              row_active;
  logic [15:0]       row_angle;
  logic [7:0]        row_pointer;
  logic              row_clipped;
  logic [2:0][7:0]   row_addr;
  logic              row_home;
  logic [1:0]        row_issued;
  logic [2:0]        slot_ready;
  descriptor_t [2:0] slot_entry;

  // row load: bins, nearer neighbour and the three addresses
  logic [3:0] shift_used;
  logic [7:0] home_bin;
  logic       upper_half;
  logic [7:0] first_addr;

  always_comb begin
    if (bin_shift < 4'd4)
      shift_used = 4'd4;
    else if (bin_shift > 4'd8)
      shift_used = 4'd8;
    else
      shift_used = bin_shift;
  end

  always_comb begin
    case (shift_used)
      4'd4:    home_bin = input_head.value[11:4];
      4'd5:    home_bin = input_head.value[12:5];
      4'd6:    home_bin = input_head.value[13:6];
      4'd7:    home_bin = input_head.value[14:7];
      default: home_bin = input_head.value[15:8];
    endcase
    upper_half = input_head.value[shift_used - 4'd1];
    first_addr = upper_half ? home_bin : home_bin - 8'd1;
  end

  // row decision
  descriptor_t [2:0] slot_view;
  logic [2:0]        slot_match;
  logic [2:0]        slot_free;
  logic [2:0][2:0]   slot_distance;
  logic              row_decide;

  assign row_decide = row_active && slot_ready[0] && slot_ready[1] &&
                      (slot_ready[2] || (u_row && u_slot == 2'd2));

  always_comb begin
    slot_view[0] = slot_entry[0];
    slot_view[1] = slot_entry[1];
    slot_view[2] = slot_ready[2] ? slot_entry[2] : captured;
  end

  // A match needs |a - A| <= tolerance <= 7 as a signed 16-bit difference,
  // so only differences whose upper 13 bits are all equal can qualify.
  logic [2:0][15:0] slot_difference;
  logic [2:0]       slot_near;
  logic [2:0][15:0] slot_first;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_difference[k] = row_angle - slot_view[k].angle;
      if (!slot_difference[k][15]) begin
        slot_near[k]     = slot_difference[k][15:3] == '0;
        slot_distance[k] = slot_difference[k][2:0];
      end else begin
        slot_near[k]     = (&slot_difference[k][15:3]) && slot_difference[k][2:0] != 3'd0;
        slot_distance[k] = 3'd0 - slot_difference[k][2:0];
      end
      slot_match[k]    = slot_view[k].valid && is_joinable(slot_view[k].tag, track, flush_mode) &&
                         slot_view[k].rows < 3'd5 && slot_near[k] &&
                         slot_distance[k] <= tolerance;
      slot_free[k]     = !slot_view[k].valid || is_stale(slot_view[k].tag, track, flush_mode);
      slot_first[k]    = first_track(slot_view[k], track);
    end
  end

  logic [2:0]  pick;
  logic        join_row;
  logic        open_row;
  logic [1:0]  open_slot;
  logic [1:0]  target_slot;
  descriptor_t target;
  logic [15:0] target_first;
  logic [7:0]  target_addr;
  descriptor_t joined;
  descriptor_t opened;
  logic        row_writes;
  logic        row_closes;
  event_t      row_event;
  descriptor_t row_wdata;

  always_comb begin
    pick[0] = slot_match[0] &&
              (!slot_match[1] || slot_distance[0] <= slot_distance[1]) &&
              (!slot_match[2] || slot_distance[0] <= slot_distance[2]);
    pick[1] = slot_match[1] && !pick[0] &&
              (!slot_match[2] || slot_distance[1] <= slot_distance[2]);
    pick[2] = slot_match[2] && !pick[0] && !pick[1];
    join_row = |slot_match;

    if (slot_free[{1'b0, row_home}]) begin
      open_row  = 1'b1;
      open_slot = {1'b0, row_home};
    end else if (slot_free[{1'b0, row_home} + 2'd1]) begin
      open_row  = 1'b1;
      open_slot = {1'b0, row_home} + 2'd1;
    end else begin
      open_row  = 1'b0;
      open_slot = {1'b0, row_home};
    end
    open_row = open_row && !join_row;

    if (pick[0])
      target_slot = 2'd0;
    else if (pick[1])
      target_slot = 2'd1;
    else if (pick[2])
      target_slot = 2'd2;
    else
      target_slot = open_slot;
    case (target_slot)
      2'd0:    target = slot_view[0];
      2'd1:    target = slot_view[1];
      default: target = slot_view[2];
    endcase
    case (target_slot)
      2'd0:    target_first = slot_first[0];
      2'd1:    target_first = slot_first[1];
      default: target_first = slot_first[2];
    endcase
    case (target_slot)
      2'd0:    target_addr = row_addr[0];
      2'd1:    target_addr = row_addr[1];
      default: target_addr = row_addr[2];
    endcase

    joined         = target;
    joined.rows    = target.rows + 3'd1;
    joined.tag     = track[1:0];
    joined.clipped = target.clipped || row_clipped;
    for (int r = 0; r < 5; r++) begin
      if (target.rows == 3'(r))
        joined.pointers[8*r +: 8] = row_pointer;
    end

    opened          = '0;
    opened.valid    = 1'b1;
    opened.rows     = 3'd1;
    opened.tag      = track[1:0];
    opened.clipped  = row_clipped;
    opened.angle    = row_angle;
    opened.pointers = {32'd0, row_pointer};

    row_writes = join_row || open_row;
    if (join_row) begin
      row_closes = joined.rows == 3'd5;
      row_event  = close_event(joined, track - 16'd4);
      row_wdata  = row_closes ? descriptor_t'('0) : joined;
    end else begin
      row_closes = open_row && target.valid;
      row_event  = close_event(target, target_first);
      row_wdata  = opened;
    end
  end

  // event queues
  logic   push_clipped;
  logic   push_unclipped;
  event_t push_event;
  logic   clipped_empty;
  logic   unclipped_empty;
  logic   row_commit;
  logic   row_queue_full;
  logic   sweep_queue_full;

  // A closed event waits one cycle in the push register, which counts
  // against the room of its queue.
  logic   push_valid;
  logic   push_to_clipped;
  event_t push_held;
  logic   clipped_room;
  logic   unclipped_room;
  logic [3:0] clipped_level;
  logic [3:0] unclipped_level;

  assign clipped_room     = clipped_level + 4'(push_valid && push_to_clipped) < 4'd8;
  assign unclipped_room   = unclipped_level + 4'(push_valid && !push_to_clipped) < 4'd8;
  assign row_queue_full   = row_event.clipped ? !clipped_room : !unclipped_room;
  assign sweep_queue_full = close_head_event.clipped ? !clipped_room : !unclipped_room;
  assign row_commit       = row_decide && !(row_closes && row_queue_full);

  // port arbiter
  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_CLEAR,
    ACCESS_ROW_WRITE,
    ACCESS_ROW_READ,
    ACCESS_SWEEP_WRITE,
    ACCESS_SWEEP_READ
  } access_t;

  access_t access;
  logic    row_read_ready;
  logic    sweep_write_ready;
  logic    sweep_read_ready;
  logic [2:0] slot_locked;
  logic [7:0] read_addr;
  logic       read_locked;

  always_comb begin
    for (int k = 0; k < 3; k++)
      slot_locked[k] = sweep_locked(row_addr[k], lock_low_held, sweep_pointer);
  end

  always_comb begin
    case (row_issued)
      2'd0:    read_addr = row_addr[0];
      2'd1:    read_addr = row_addr[1];
      default: read_addr = row_addr[2];
    endcase
    case (row_issued)
      2'd0:    read_locked = slot_locked[0];
      2'd1:    read_locked = slot_locked[1];
      default: read_locked = slot_locked[2];
    endcase
  end

  assign row_read_ready    = row_active && row_issued != 2'd3 && !read_locked;
  assign sweep_write_ready = !close_empty && !sweep_queue_full;
  assign sweep_read_ready  = sweep_reading && sweep_in_flight < 9'(SWEEP_DEPTH) &&
                             !(row_active && (row_addr[0] == sweep_pointer[7:0] ||
                                              row_addr[1] == sweep_pointer[7:0] ||
                                              row_addr[2] == sweep_pointer[7:0]));

  // A row in its decision cycle holds the port whether or not it writes,
  // which keeps the decision logic out of the other requests' paths.
  always_comb begin
    if (clearing)
      access = sweep_pointer[8] ? ACCESS_NONE : ACCESS_CLEAR;
    else if (row_decide)
      access = (row_commit && row_writes) ? ACCESS_ROW_WRITE : ACCESS_NONE;
    else if (row_read_ready)
      access = ACCESS_ROW_READ;
    else if (sweep_write_ready)
      access = ACCESS_SWEEP_WRITE;
    else if (sweep_read_ready)
      access = ACCESS_SWEEP_READ;
    else
      access = ACCESS_NONE;
  end

  assign push_clipped   = (access == ACCESS_ROW_WRITE && row_closes && row_event.clipped) ||
                          (access == ACCESS_SWEEP_WRITE && close_head_event.clipped);
  assign push_unclipped = (access == ACCESS_ROW_WRITE && row_closes && !row_event.clipped) ||
                          (access == ACCESS_SWEEP_WRITE && !close_head_event.clipped);
  assign push_event     = (access == ACCESS_ROW_WRITE) ? row_event : close_head_event;
  assign close_pop      = access == ACCESS_SWEEP_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid      <= 1'b0;
      push_to_clipped <= 1'b0;
    end else begin
      push_valid      <= push_clipped || push_unclipped;
      push_to_clipped <= push_clipped;
    end
  end

  // held push on its own gate
  logic push_clk;

  gss_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (push_clipped || push_unclipped || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n)
      push_held <= '0;
    else
      push_held <= push_event;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_enable <= 1'b0;
      desc_write  <= 1'b0;
      desc_addr   <= '0;
      desc_wdata  <= '0;
      p_row       <= 1'b0;
      p_sweep     <= 1'b0;
      p_slot      <= '0;
    end else begin
      desc_enable <= access != ACCESS_NONE;
      desc_write  <= access == ACCESS_CLEAR || access == ACCESS_ROW_WRITE ||
                     access == ACCESS_SWEEP_WRITE;
      p_row       <= access == ACCESS_ROW_READ;
      p_sweep     <= access == ACCESS_SWEEP_READ;
      p_slot      <= row_issued;
      case (access)
        ACCESS_CLEAR: begin
          desc_addr  <= sweep_pointer[7:0];
          desc_wdata <= '0;
        end
        ACCESS_ROW_WRITE: begin
          desc_addr  <= target_addr;
          desc_wdata <= row_wdata;
        end
        ACCESS_ROW_READ: begin
          desc_addr <= read_addr;
        end
        ACCESS_SWEEP_WRITE: begin
          desc_addr  <= close_head.addr;
          desc_wdata <= '0;
        end
        ACCESS_SWEEP_READ: begin
          desc_addr <= sweep_pointer[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The read data arrive late in the cycle, so they go straight into the
  // capture register, without an enable in front of it, and are used from
  // the next cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_row    <= 1'b0;
      c_sweep  <= 1'b0;
      c_slot   <= '0;
      c_addr   <= '0;
      u_row    <= 1'b0;
      u_sweep  <= 1'b0;
      u_slot   <= '0;
      u_addr   <= '0;
      captured <= '0;
    end else begin
      c_row   <= p_row;
      c_sweep <= p_sweep;
      c_slot  <= p_slot;
      c_addr  <= desc_addr;
      u_row   <= c_row;
      u_sweep <= c_sweep;
      u_slot  <= c_slot;
      u_addr  <= c_addr;
      captured <= desc_rdata;
    end
  end

  // sweep step
  logic sweep_closes;

  always_comb begin
    sweep_closes           = u_sweep && captured.valid &&
                             (gap_mode || captured.rows == 3'd5 ||
                              is_stale(captured.tag, track, flush_mode));
    close_entry.addr       = u_addr;
    close_entry.event_bits = close_event(captured, first_track(captured, track));
  end

  assign close_push = sweep_closes;

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n)
      sweep_pointer <= '0;
    else if (access == ACCESS_CLEAR || access == ACCESS_SWEEP_READ)
      sweep_pointer <= sweep_pointer + 9'd1;
    else if ((clearing && sweep_pointer[8]) || sweep_done)
      sweep_pointer <= '0;
  end

  // markers and rows from the queue
  logic load_row;
  logic take_marker;
  logic marker_jump;

  assign take_marker = !input_empty && input_head.marker && !clearing &&
                       !row_active && !sweep_busy;
  // A row loads behind a decision only when both queues have room, which
  // makes the commit certain without waiting for the decision logic.
  assign load_row    = !input_empty && !input_head.marker && !gap_mode && !clearing &&
                       (!row_active || (row_decide && clipped_room && unclipped_room));
  assign input_pop   = take_marker || load_row;
  assign marker_jump = input_head.value != track_next;

  // the track that a marker without a gap must carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      track_next <= 16'd1;
    else
      track_next <= track + 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing          <= 1'b1;
      descriptors_ready <= 1'b0;
      track             <= '0;
      gap_track         <= '0;
      track_known       <= 1'b0;
      flush_mode        <= 1'b0;
      gap_mode          <= 1'b0;
      bin_shift         <= '0;
      tolerance         <= '0;
      sweep_busy        <= 1'b0;
    end else begin
      if (clearing && sweep_pointer[8]) begin
        clearing          <= 1'b0;
        descriptors_ready <= 1'b1;
      end

      if (take_marker) begin
        track_known <= 1'b1;
        bin_shift   <= input_head.bin_shift;
        tolerance   <= input_head.tolerance;
        sweep_busy  <= 1'b1;
        if (track_known && (input_head.gap || marker_jump)) begin
          gap_mode   <= 1'b1;
          gap_track  <= input_head.value;
          flush_mode <= 1'b0;
        end else begin
          track      <= input_head.value;
          flush_mode <= input_head.flush;
        end
      end else if (sweep_done) begin
        sweep_busy <= 1'b0;
        flush_mode <= 1'b0;
        gap_mode   <= 1'b0;
        if (gap_mode)
          track <= gap_track;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active  <= 1'b0;
      row_angle   <= '0;
      row_pointer <= '0;
      row_clipped <= 1'b0;
      row_addr    <= '0;
      row_home    <= 1'b0;
      row_issued  <= '0;
      slot_ready  <= '0;
    end else begin
      if (load_row) begin
        row_active  <= 1'b1;
        row_angle   <= input_head.value;
        row_pointer <= input_head.pointer;
        row_clipped <= input_head.clipped;
        row_addr[0] <= first_addr;
        row_addr[1] <= first_addr + 8'd1;
        row_addr[2] <= first_addr + 8'd2;
        row_home    <= !upper_half;
        row_issued  <= '0;
        slot_ready  <= '0;
      end else if (row_commit) begin
        row_active <= 1'b0;
        slot_ready <= '0;
      end else begin
        if (access == ACCESS_ROW_READ)
          row_issued <= row_issued + 2'd1;
        if (u_row)
          slot_ready[u_slot] <= 1'b1;
      end
    end
  end

  // slot entries, one gate each
  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    logic slot_clk;

    gss_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((u_row && (u_slot == 2'(slot))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        slot_entry[slot] <= '0;
      else
        slot_entry[slot] <= captured;
    end
  end

  // dropped rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop          <= 1'b0;
      release_valid <= 1'b0;
      release_ptr   <= '0;
    end else begin
      drop          <= row_commit && !row_writes;
      release_valid <= row_commit && !row_writes;
      if (row_commit && !row_writes)
        release_ptr <= row_pointer;
    end
  end

  gss_fifo #(
    .WIDTH (EVENT_WIDTH),
    .DEPTH (8),
    .GATED (1'b1)
  ) u_clipped_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push_valid && push_to_clipped),
    .push_data (push_held),
    .pop       (clipped_ready),
    .head      (clipped_event),
    .empty     (clipped_empty),
    .full      (),
    .level     (clipped_level)
  );

  gss_fifo #(
    .WIDTH (EVENT_WIDTH),
    .DEPTH (8),
    .GATED (1'b1)
  ) u_unclipped_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push_valid && !push_to_clipped),
    .push_data (push_held),
    .pop       (unclipped_ready),
    .head      (unclipped_event),
    .empty     (unclipped_empty),
    .full      (),
    .level     (unclipped_level)
  );

  assign clipped_valid   = !clipped_empty;
  assign unclipped_valid = !unclipped_empty;

  // pipeline invariants
  // verilator lint_off SYNCASYNCNET
  queue_push_never_full: assert property (@(posedge clk) disable iff (!rst_n)
    push_valid |-> (push_to_clipped ? clipped_level : unclipped_level) < 4'd8);

  close_push_never_full: assert property (@(posedge clk) disable iff (!rst_n)
    close_push |-> !close_full || close_pop);

  input_push_never_full: assert property (@(posedge clk) disable iff (!rst_n)
    link_push |-> !input_full);

  row_outside_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    row_decide |-> !sweep_locked(row_addr[0], lock_low, sweep_pointer) &&
                   !sweep_locked(row_addr[1], lock_low, sweep_pointer) &&
                   !sweep_locked(row_addr[2], lock_low, sweep_pointer));

  lock_bound_lags: assert property (@(posedge clk) disable iff (!rst_n)
    sweep_busy |-> lock_low_held <= lock_low || sweep_pointer == '0);

  row_write_keeps_live_event: assert property (@(posedge clk) disable iff (!rst_n)
    (access == ACCESS_ROW_WRITE && !join_row) |-> !target.valid || row_closes);

  no_row_before_ready: assert property (@(posedge clk) disable iff (!rst_n)
    link_push |-> descriptors_ready);
  // verilator lint_on SYNCASYNCNET

endmodule
