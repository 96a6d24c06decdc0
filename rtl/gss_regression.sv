// Regression engine. It serves one collector a turn, in the order 0 to 3,
// and sums count, x, y, x*x and x*y over the qualified stage-1 samples (x the
// low-gain, y the high-gain code). After 4096 samples a serial solver on a
// gated clock works out gain and offset with one shift-add multiplier and the
// divider, and a step counter places the pending write exactly 128 edges after
// the capture of the last sample. A turn that runs out of tracks is dropped.
module gss_regression (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s1_valid,
  input  logic             s1_boundary,
  input  logic [3:0][13:0] s1_hi,
  input  logic [3:0][13:0] s1_lo,
  input  logic [3:0]       s1_use_high,
  input  logic             cal_enable,
  input  logic [13:0]      cal_floor,
  input  logic [7:0]       cal_turn_tracks,
  output logic             upd_valid,
  output logic [1:0]       upd_collector,
  output logic [17:0]      upd_gain,
  output logic [15:0]      upd_offset,
  output logic             cal_update,
  output logic             cal_error,
  output logic             cal_timeout,
  output logic [1:0]       cal_collector
);

  // Solver steps, counted from the capture edge k of the 4096th sample. The
  // action of step s lands at edge k+s+1, and the sums are final after k+3.
  localparam logic [7:0] STEP_LOAD_SQUARE = 8'd2;
  localparam logic [7:0] STEP_DENOMINATOR = 8'd29;
  localparam logic [7:0] STEP_NUMERATOR   = 8'd56;
  localparam logic [7:0] STEP_DIVIDE      = 8'd57;
  localparam logic [7:0] STEP_LOAD_GAIN   = 8'd76;
  localparam logic [7:0] STEP_OFFSET      = 8'd103;
  localparam logic [7:0] STEP_RESULT      = 8'd126;
  localparam logic [7:0] STEP_LAST        = 8'd128;
  localparam logic [7:0] MULTIPLY_STEPS   = 8'd26;

  // turn control
  logic        turn_active;
  logic        solving;
  logic [1:0]  serve;
  logic [8:0]  tracks;
  logic [11:0] count;
  logic [7:0]  step;

  logic [8:0]  track_limit;
  logic        timeout_due;
  logic        turn_timeout;
  logic        turn_start;
  logic        in_turn;
  logic [1:0]  sample_collector;

  assign track_limit  = (cal_turn_tracks == 8'd0) ? 9'd256 : {1'b0, cal_turn_tracks};
  assign timeout_due  = turn_active && tracks >= track_limit;
  assign turn_timeout = cal_enable && s1_valid && s1_boundary && timeout_due;
  assign turn_start   = cal_enable && s1_valid && s1_boundary && (timeout_due || (!turn_active && !solving));
  assign in_turn      = cal_enable && (turn_active || turn_start);

  // The time-out boundary already belongs to the next collector's turn.
  // Both candidates are qualified from registers alone, and the late
  // time-out decision only picks one of them.
  logic [1:0]  next_collector;
  logic        serve_qualified;
  logic        next_qualified;

  assign next_collector   = serve + 2'd1;
  assign sample_collector = turn_timeout ? next_collector : serve;
  assign serve_qualified  = s1_use_high[serve] && s1_lo[serve] >= cal_floor;
  assign next_qualified   = s1_use_high[next_collector] && s1_lo[next_collector] >= cal_floor;

  // sample qualification
  logic [13:0] sample_x;
  logic [13:0] sample_y;
  logic        qualified;
  logic        last_sample;

  assign sample_x    = s1_lo[sample_collector];
  assign sample_y    = s1_hi[sample_collector];
  assign qualified   = in_turn && s1_valid && (turn_timeout ? next_qualified : serve_qualified);
  assign last_sample = qualified && !turn_start && count == 12'hFFF;

  // Clearing cal_enable drops the turn or the solve at once, and a solve
  // dropped before its update edge loads nothing and counts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_active <= 1'b0;
      solving     <= 1'b0;
      serve       <= 2'd0;
      tracks      <= '0;
      count       <= '0;
      step        <= '0;
    end else if (!cal_enable) begin
      turn_active <= 1'b0;
      solving     <= 1'b0;
      serve       <= 2'd0;
      tracks      <= '0;
      count       <= '0;
      step        <= '0;
    end else begin
      if (turn_start) begin
        turn_active <= 1'b1;
        serve       <= sample_collector;
        tracks      <= 9'd1;
        count       <= {11'd0, qualified};
      end else if (turn_active) begin
        if (s1_valid && s1_boundary) begin
          tracks <= tracks + 9'd1;
        end
        if (last_sample) begin
          turn_active <= 1'b0;
          solving     <= 1'b1;
          step        <= 8'd1;
        end else if (qualified) begin
          count <= count + 12'd1;
        end
      end

      if (solving) begin
        step <= step + 8'd1;
        if (step == STEP_RESULT + 8'd1) begin
          serve <= serve + 2'd1;
        end
        if (step == STEP_LAST) begin
          solving <= 1'b0;
          step    <= '0;
        end
      end
    end
  end

  assign cal_collector = serve;
  assign upd_collector = serve;

  // capture of the qualified sample
  logic        capture_valid;
  logic        capture_start;
  logic [13:0] capture_x;
  logic [13:0] capture_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_x     <= '0;
      capture_y     <= '0;
    end else begin
      capture_valid <= qualified;
      capture_start <= turn_start;
      if (qualified) begin
        capture_x <= sample_x;
        capture_y <= sample_y;
      end
    end
  end

  // products
  logic        product_valid;
  logic        product_start;
  logic [27:0] product_xx;
  logic [27:0] product_xy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_xx    <= '0;
      product_xy    <= '0;
    end else begin
      product_valid <= capture_valid;
      product_start <= capture_start;
      if (capture_valid) begin
        product_xx <= capture_x * capture_x;
        product_xy <= capture_x * capture_y;
      end
    end
  end

  // sums
  logic [25:0] sum_x;
  logic [25:0] sum_y;
  logic [39:0] sum_xx;
  logic [39:0] sum_xy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_x <= '0;
      sum_y <= '0;
    end else if (capture_start) begin
      sum_x <= capture_valid ? 26'(capture_x) : '0;
      sum_y <= capture_valid ? 26'(capture_y) : '0;
    end else if (capture_valid) begin
      sum_x <= sum_x + 26'(capture_x);
      sum_y <= sum_y + 26'(capture_y);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_xx <= '0;
      sum_xy <= '0;
    end else if (product_start) begin
      sum_xx <= product_valid ? 40'(product_xx) : '0;
      sum_xy <= product_valid ? 40'(product_xy) : '0;
    end else if (product_valid) begin
      sum_xx <= sum_xx + 40'(product_xx);
      sum_xy <= sum_xy + 40'(product_xy);
    end
  end

  // time-out pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_timeout <= 1'b0;
    end else begin
      cal_timeout <= turn_timeout;
    end
  end

  // solver clock
  // The gated clock gives edges k+2 to k+104, the last solver write.
  logic solver_clock_on;
  logic solver_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_clock_on <= 1'b0;
    end else if (!cal_enable) begin
      solver_clock_on <= 1'b0;
    end else if (last_sample) begin
      solver_clock_on <= 1'b1;
    end else if (step == STEP_OFFSET) begin
      solver_clock_on <= 1'b0;
    end
  end

  gss_clock_gate u_solver_gate (
    .clk       (clk),
    .enable    (solver_clock_on),
    .scan_en   (scan_en),
    .gated_clk (solver_clk)
  );

  // shift-add multiplier, Sx times the operand in its low half
  logic        multiply_run;
  logic [51:0] solver_product;
  logic [26:0] multiply_sum;

  assign multiply_run = solving && ((step > STEP_LOAD_SQUARE && step <= STEP_LOAD_SQUARE + MULTIPLY_STEPS)
                     || (step > STEP_DENOMINATOR && step <= STEP_DENOMINATOR + MULTIPLY_STEPS)
                     || (step > STEP_LOAD_GAIN && step <= STEP_LOAD_GAIN + MULTIPLY_STEPS));
  assign multiply_sum = {1'b0, solver_product[51:26]} + (solver_product[0] ? {1'b0, sum_x} : 27'd0);

  // solve terms
  logic [52:0] denominator_term;
  logic [52:0] numerator_term;
  logic [30:0] offset_rounded;
  logic [15:0] offset_limited;

  assign denominator_term = {1'b0, sum_xx, 12'd0} - {1'b0, solver_product};
  assign numerator_term   = {1'b0, sum_xy, 12'd0} - {1'b0, solver_product};
  assign offset_rounded   = 31'(({15'd0, sum_y, 12'd0} - {1'b0, solver_product} + 53'h20_0000) >> 22);

  always_comb begin
    if (offset_rounded[30] && offset_rounded[29:15] != 15'h7FFF) begin
      offset_limited = 16'h8000;
    end else if (!offset_rounded[30] && offset_rounded[29:15] != 15'h0000) begin
      offset_limited = 16'h7FFF;
    end else begin
      offset_limited = offset_rounded[15:0];
    end
  end

  // divider
  logic        divide_start;
  logic [51:0] denominator;
  logic        denominator_ok;
  logic        numerator_ok;
  logic [17:0] divide_quotient;

  assign divide_start = solving && step == STEP_DIVIDE;

  gss_divider #(
    .NUM_WIDTH (64),
    .DEN_WIDTH (52),
    .QUO_WIDTH (18)
  ) u_divider (
    .clk         (solver_clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   ({solver_product, 12'd0}),
    .denominator (denominator),
    .busy        (),
    .done        (),
    .quotient    (divide_quotient),
    .overflow    ()
  );

  // solver registers
  // Quotient overflow already reads as all ones, the saturated gain.
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_product <= '0;
      denominator    <= '0;
      denominator_ok <= 1'b0;
      numerator_ok   <= 1'b0;
      upd_gain       <= '0;
      upd_offset     <= '0;
    end else if (solving) begin
      if (step == STEP_LOAD_SQUARE) begin
        solver_product <= {26'd0, sum_x};
      end else if (step == STEP_DENOMINATOR) begin
        denominator    <= denominator_term[51:0];
        denominator_ok <= !denominator_term[52] && denominator_term[51:0] != '0;
        solver_product <= {26'd0, sum_y};
      end else if (step == STEP_NUMERATOR) begin
        numerator_ok   <= !numerator_term[52] && numerator_term[51:0] != '0;
        solver_product <= numerator_term[51:0];
      end else if (step == STEP_LOAD_GAIN) begin
        upd_gain       <= numerator_ok ? divide_quotient : '0;
        solver_product <= {34'd0, numerator_ok ? divide_quotient : 18'd0};
      end else if (step == STEP_OFFSET) begin
        upd_offset     <= offset_limited;
      end else if (multiply_run) begin
        solver_product <= {multiply_sum, solver_product[25:1]};
      end
    end
  end

  // result pulses
  logic result_update;
  logic result_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_update <= 1'b0;
      result_error  <= 1'b0;
    end else begin
      result_update <= cal_enable && solving && step == STEP_RESULT && denominator_ok;
      result_error  <= cal_enable && solving && step == STEP_RESULT && !denominator_ok;
    end
  end

  assign upd_valid  = result_update && cal_enable;
  assign cal_update = result_update && cal_enable;
  assign cal_error  = result_error && cal_enable;

endmodule
