// Profile fitter. For each clipped event it reads the event's rows from
// window memory three times, once a pass, and the lanes form the row sums
// that the solver finishes into a 3x3 least-squares system. The solver runs
// the log-linear pass and two Gauss-Newton steps, and the result goes out as
// an event record before the rows are released. The fitter also owns the
// window read port and serves the reporter's reads when it does not need it.
module gss_fitter
  import gss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_valid,
  output logic         event_ready,
  input  event_t       event_in,
  input  logic [15:0]  fit_kx,
  input  logic [15:0]  fit_ky,
  input  logic         win_we,
  output logic         win_re,
  output logic [7:0]   win_raddr,
  input  logic [255:0] win_rdata,
  input  logic         rep_req,
  input  logic [7:0]   rep_addr,
  output logic         rep_grant,
  output logic         rep_rdata_valid,
  output logic [255:0] rep_rdata,
  output logic         release_valid,
  output logic [7:0]   release_ptr,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [95:0]  result_data,
  output logic         busy,
  input  logic         fit_cycles_clear,
  output logic [15:0]  fit_cycles_max
);

  localparam int          SWEEP_CYCLES     = 2 * (12 / FIT_LANES);
  localparam int          SWEEP_STEPS      = 12 / FIT_LANES;
  localparam int          OCCUPANCY_LIMIT  = 1500 / FIT_LANES;
  localparam int          ROW_DONE_DELAY   = 5;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_SWEEP   = 2'd1;
  localparam logic [1:0] STATE_SOLVE   = 2'd2;
  localparam logic [1:0] STATE_OFFER   = 2'd3;

  logic [1:0] state_q;
  logic [1:0] pass_q;
  event_t     event_q;
  logic       accept;
  logic       log_pass;
  logic       releasing_q;

  assign event_ready = (state_q == STATE_IDLE);
  assign accept      = event_valid && event_ready;
  assign busy        = (state_q != STATE_IDLE) || releasing_q;
  assign log_pass    = (pass_q == 2'd0);

  function automatic logic [7:0] row_pointer(input logic [39:0] pointers, input logic [2:0] row);
    case (row)
      3'd0:    return pointers[7:0];
      3'd1:    return pointers[15:8];
      3'd2:    return pointers[23:16];
      3'd3:    return pointers[31:24];
      3'd4:    return pointers[39:32];
      default: return 8'd0;
    endcase
  endfunction

  // capture registers, straight from the macro outputs
  logic [255:0] capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_q <= '0;
    else
      capture_q <= win_rdata;
  end

  // datapath clock, gated while no event is being fitted
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = accept || (state_q == STATE_SWEEP) || (state_q == STATE_SOLVE);

  gss_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // row reads and sweep
  logic [2:0] read_row_q;
  logic [2:0] arriving_row_1_q;
  logic [2:0] arriving_row_2_q;
  logic       pending_1_q;
  logic       pending_2_q;
  logic       present_q;
  logic [2:0] sweep_row_q;
  logic [3:0] sweep_count_q;
  logic [2:0] rows_swept_q;
  logic [2:0] rows_finished_q;
  logic       row_present;
  logic [2:0] row_now;
  logic       solver_busy;
  logic       solver_setting_up;
  logic       solver_building;
  logic       reads_open;
  logic       reads_early_q;
  logic       sweeping;
  logic       sweep_last;
  logic       want_read;
  logic       fitter_read;
  logic       read_taken;
  logic       needs_capture;

  assign row_present   = present_q || pending_2_q;
  assign row_now       = pending_2_q ? arriving_row_2_q : sweep_row_q;
  assign sweeping      = (state_q == STATE_SWEEP) && row_present && !solver_setting_up;
  assign sweep_last    = sweeping && (sweep_count_q == 4'(SWEEP_CYCLES - 1));
  assign reads_open    = (state_q == STATE_SWEEP) || reads_early_q || ((state_q == STATE_SOLVE) && solver_building && (pass_q != 2'd2));
  assign want_read     = (read_row_q != event_q.rows) && !pending_1_q && !pending_2_q
                         && (!present_q || (sweeping && sweep_count_q >= 4'(SWEEP_CYCLES - 2)));
  assign fitter_read   = reads_open && want_read;
  assign read_taken    = fitter_read && !win_we;
  assign needs_capture = reads_open && (rows_swept_q != event_q.rows);

  // window port and reporter service
  logic grant_1_q;
  logic grant_2_q;

  assign win_re    = fitter_read || (rep_req && !needs_capture);
  assign win_raddr = fitter_read ? row_pointer(event_q.pointers, read_row_q) : rep_addr;
  assign rep_grant = rep_req && !needs_capture && !fitter_read && !win_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_1_q <= 1'b0;
      grant_2_q <= 1'b0;
    end else begin
      grant_1_q <= rep_grant;
      grant_2_q <= grant_1_q;
    end
  end

  assign rep_rdata_valid = grant_2_q;
  assign rep_rdata       = capture_q;

  // row in the capture registers
  logic [3:0]         angle_low;
  logic [3:0]         offset;
  logic [11:0][20:0]  row_samples;
  logic [20:0]        row_term;
  logic [16:0]        kx2;
  logic [16:0]        ky2;

  assign angle_low = {capture_q[255], capture_q[191], capture_q[127], capture_q[63]};
  assign offset    = angle_low - event_q.angle[3:0];
  assign row_term  = 21'(ky2 * 5'(row_now * row_now));

  for (genvar word = 0; word < 4; word++) begin : gen_word
    for (genvar part = 0; part < 3; part++) begin : gen_part
      assign row_samples[3 * word + part] = capture_q[64 * word + 21 * part +: 21];
    end
  end

  // Sample select of the lanes, one-hot by step. It is loaded with
  // sweep_count_q and takes the step of the counter's next value, so the
  // lanes' sample multiplexers start from a register.
  logic [3:0]             sweep_count_next;
  logic [SWEEP_STEPS-1:0] sample_select_q;

  assign sweep_count_next = sweep_last ? 4'd0 : sweep_count_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_select_q <= SWEEP_STEPS'(1);
    else if (accept)
      sample_select_q <= SWEEP_STEPS'(1);
    else if (sweeping)
      sample_select_q <= SWEEP_STEPS'(1) << sweep_count_next[3:1];
  end

  // row term, a stage behind like the lanes' logarithm
  logic [20:0] row_term_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      row_term_q <= '0;
    else
      row_term_q <= row_term;
  end

  // lanes
  logic [25:0][16:0]             column;
  logic [4:0]                    centre_x;
  logic [FIT_LANES-1:0][4:0][39:0] lane_sums;
  logic [FIT_LANES-1:0]          candidate_valid;
  logic [FIT_LANES-1:0][19:0]    candidate_intensity;
  logic [FIT_LANES-1:0][5:0]     candidate_x;

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : gen_lane
    gss_fit_lane #(
      .LANE  (lane),
      .LANES (FIT_LANES)
    ) u_lane (
      .clk                 (datapath_clk),
      .rst_n               (rst_n),
      .issue               (sweeping),
      .weight_cycle        (sweep_count_q[0]),
      .log_pass            (log_pass),
      .first               (sweep_count_q < 4'd2),
      .step                (3'(sweep_count_q >> 1)),
      .select              (sample_select_q),
      .row_samples         (row_samples),
      .offset              (offset),
      .row_term            (row_term_q),
      .centre              (centre_x),
      .kx2                 (kx2),
      .column              (column),
      .sums                (lane_sums[lane]),
      .candidate_valid     (candidate_valid[lane]),
      .candidate_intensity (candidate_intensity[lane]),
      .candidate_x         (candidate_x[lane])
    );
  end

  // row sums over the lanes, taken once the last product of a row is in
  logic [ROW_DONE_DELAY-1:0] row_done_line_q;
  logic [2:0]                row_done_index_q [ROW_DONE_DELAY];
  logic [4:0][39:0]          row_sums;
  logic                      row_done;

  always_comb begin
    row_sums = '0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      for (int slot = 0; slot < 5; slot++)
        row_sums[slot] = row_sums[slot] + lane_sums[lane][slot];
    end
  end

  assign row_done = row_done_line_q[ROW_DONE_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done_line_q <= '0;
      for (int k = 0; k < ROW_DONE_DELAY; k++)
        row_done_index_q[k] <= '0;
    end else begin
      row_done_line_q     <= {row_done_line_q[ROW_DONE_DELAY-2:0], sweep_last};
      row_done_index_q[0] <= row_now;
      for (int k = 1; k < ROW_DONE_DELAY; k++)
        row_done_index_q[k] <= row_done_index_q[k-1];
    end
  end

  // solver
  logic        start_solve;
  logic        failed;
  logic [20:0] mantissa;
  logic [4:0]  exponent;
  logic [15:0] centre_scan;
  logic [11:0] centre_track;

  gss_fit_solver u_solver (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start_event  (accept),
    .start_solve  (start_solve),
    .last_pass    (pass_q == 2'd2),
    .log_pass     (log_pass),
    .fit_kx       (fit_kx),
    .fit_ky       (fit_ky),
    .rows         (event_in.rows),
    .row_done     (row_done),
    .row_index    (row_done_index_q[ROW_DONE_DELAY-1]),
    .row_sums     (row_sums),
    .busy         (solver_busy),
    .setting_up   (solver_setting_up),
    .building     (solver_building),
    .kx2          (kx2),
    .ky2          (ky2),
    .column       (column),
    .centre_x     (centre_x),
    .failed       (failed),
    .mantissa     (mantissa),
    .exponent     (exponent),
    .centre_scan  (centre_scan),
    .centre_track (centre_track)
  );

  // largest unclipped sample, the result when the fit fails
  logic                 best_found_q;
  logic [19:0]          best_intensity_q;
  logic signed [5:0]    best_x_q;
  logic [2:0]           best_row_q;
  logic [FIT_LANES-1:0] step_wins;
  logic [FIT_LANES-1:0] above_best;
  logic                 step_better;
  logic [19:0]          step_intensity;
  logic [5:0]           step_x;

  // The step's largest candidate, the lowest lane on a tie, and every
  // candidate against the best so far, all compared side by side. One
  // comparison a pair of lanes serves both lanes.
  always_comb begin
    step_wins = candidate_valid;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        if (candidate_intensity[lane] > candidate_intensity[lower]) begin
          if (candidate_valid[lane])
            step_wins[lower] = 1'b0;
        end else begin
          if (candidate_valid[lower])
            step_wins[lane] = 1'b0;
        end
      end
      above_best[lane] = !best_found_q || candidate_intensity[lane] > best_intensity_q;
    end
  end

  always_comb begin
    step_intensity = '0;
    step_x         = '0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      step_intensity = step_intensity | ({20{step_wins[lane]}} & candidate_intensity[lane]);
      step_x         = step_x | ({6{step_wins[lane]}} & candidate_x[lane]);
    end
  end

  assign step_better = |(step_wins & above_best);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found_q     <= 1'b0;
      best_intensity_q <= '0;
      best_x_q         <= '0;
      best_row_q       <= '0;
    end else if (accept) begin
      best_found_q     <= 1'b0;
      best_intensity_q <= '0;
      best_x_q         <= '0;
      best_row_q       <= '0;
    end else if (step_better) begin
      best_found_q     <= 1'b1;
      best_intensity_q <= step_intensity;
      best_x_q         <= step_x;
      best_row_q       <= row_now;
    end
  end

  // result record
  logic [43:0] amplitude_wide;
  logic [24:0] amplitude_rounded;
  logic [23:0] amplitude_fit;
  logic [23:0] amplitude;
  logic [15:0] scan;
  logic [11:0] track;
  logic [95:0] result_q;

  assign amplitude_wide    = 44'(mantissa) << exponent;
  assign amplitude_rounded = 25'((amplitude_wide + 44'd262144) >> 19);
  assign amplitude_fit     = amplitude_rounded[24] ? 24'hFFFFFF : amplitude_rounded[23:0];
  assign amplitude         = failed ? 24'(best_intensity_q) : amplitude_fit;
  assign scan              = failed ? 16'($signed(best_x_q) * 16'sd256) : centre_scan;
  assign track             = failed ? {1'b0, best_row_q, 8'd0} : centre_track;

  assign result_valid = (state_q == STATE_OFFER);
  assign result_data  = result_q;

  // Rows are released after the result has been taken, one a cycle, while
  // the fitter may already work on the next event.
  logic [2:0]  release_row_q;
  logic [2:0]  release_count_q;
  logic [39:0] release_pointers_q;

  assign release_valid = releasing_q;
  assign release_ptr   = row_pointer(release_pointers_q, release_row_q);

  logic release_clk;

  gss_clock_gate u_release_gate (
    .clk       (clk),
    .enable    ((result_valid && result_ready) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count_q    <= '0;
      release_pointers_q <= '0;
    end else begin
      release_count_q    <= event_q.rows;
      release_pointers_q <= event_q.pointers;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      releasing_q   <= 1'b0;
      release_row_q <= '0;
    end else if (result_valid && result_ready) begin
      releasing_q   <= 1'b1;
      release_row_q <= '0;
    end else if (releasing_q) begin
      release_row_q <= release_row_q + 1'b1;
      if (release_row_q + 1'b1 == release_count_q)
        releasing_q <= 1'b0;
    end
  end

  // event and result records, each on its own gate
  logic event_clk;
  logic result_load;
  logic result_clk;

  assign result_load = (state_q == STATE_SOLVE) && !solver_busy && (pass_q == 2'd2);

  gss_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  gss_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n)
      event_q <= '0;
    else
      event_q <= event_in;
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n)
      result_q <= '0;
    else
      result_q <= {event_q.track, event_q.angle, amplitude, scan, track, event_q.rows, event_q.clipped, !failed, 7'd0};
  end

  // control
  assign start_solve  = (state_q == STATE_SWEEP) && (rows_finished_q == event_q.rows) && !solver_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= STATE_IDLE;
      pass_q           <= '0;
      read_row_q       <= '0;
      arriving_row_1_q <= '0;
      arriving_row_2_q <= '0;
      pending_1_q      <= 1'b0;
      reads_early_q    <= 1'b0;
      pending_2_q      <= 1'b0;
      present_q        <= 1'b0;
      sweep_row_q      <= '0;
      sweep_count_q    <= '0;
      rows_swept_q     <= '0;
      rows_finished_q  <= '0;
    end else begin
      reads_early_q    <= (state_q == STATE_SOLVE) && (reads_early_q || (solver_building && (pass_q != 2'd2)));
      pending_1_q      <= read_taken;
      pending_2_q      <= pending_1_q;
      arriving_row_1_q <= read_row_q;
      arriving_row_2_q <= arriving_row_1_q;
      if (read_taken)
        read_row_q <= read_row_q + 1'b1;

      // the row in the capture registers
      if (pending_2_q) begin
        present_q   <= 1'b1;
        sweep_row_q <= arriving_row_2_q;
      end
      if (sweeping) begin
        sweep_count_q <= sweep_last ? 4'd0 : sweep_count_q + 1'b1;
        if (sweep_last) begin
          present_q    <= 1'b0;
          rows_swept_q <= rows_swept_q + 1'b1;
        end
      end
      if (row_done)
        rows_finished_q <= rows_finished_q + 1'b1;

      case (state_q)
        STATE_IDLE: begin
          if (accept) begin
            pass_q          <= '0;
            read_row_q      <= '0;
            rows_swept_q    <= '0;
            rows_finished_q <= '0;
            sweep_count_q   <= '0;
            state_q         <= STATE_SWEEP;
          end
        end

        STATE_SWEEP: begin
          if (start_solve) begin
            read_row_q      <= '0;
            rows_swept_q    <= '0;
            rows_finished_q <= '0;
            state_q         <= STATE_SOLVE;
          end
        end

        STATE_SOLVE: begin
          if (!solver_busy) begin
            if (pass_q == 2'd2) begin
              state_q  <= STATE_OFFER;
            end else begin
              pass_q  <= pass_q + 1'b1;
              state_q <= STATE_SWEEP;
            end
          end
        end

        STATE_OFFER: begin
          if (result_ready)
            state_q <= STATE_IDLE;
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // occupancy, without the cycles in which the result waits to be taken
  logic [15:0] occupancy_q;
  logic [15:0] occupancy_next;
  logic        occupancy_end;

  assign occupancy_next = (occupancy_q == 16'hFFFF) ? occupancy_q : occupancy_q + 1'b1;
  assign occupancy_end  = result_valid && result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_q    <= '0;
      fit_cycles_max <= '0;
    end else begin
      if (accept)
        occupancy_q <= 16'd1;
      else if ((state_q != STATE_IDLE) && !(result_valid && !result_ready))
        occupancy_q <= occupancy_next;

      if (fit_cycles_clear)
        fit_cycles_max <= '0;
      else if (occupancy_end && occupancy_next > fit_cycles_max)
        fit_cycles_max <= occupancy_next;
    end
  end

  // An event never holds the fitter for more than 1,500 / FIT_LANES cycles.
  // verilator lint_off SYNCASYNCNET
  occupancy_bound: assert property (@(posedge clk) disable iff (!rst_n)
    occupancy_q <= 16'(OCCUPANCY_LIMIT));
  // verilator lint_on SYNCASYNCNET

endmodule
