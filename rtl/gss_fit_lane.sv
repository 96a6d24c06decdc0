// One fitter lane: a pipelined multiplier and a one-cycle accumulate and
// saturate into five row sums. Lane LANE takes row samples LANE,
// LANE + LANES and so on, each in two cycles, the value cycle and the weight
// cycle. The sums are T0 = sum p, T1 = sum p xi, G0 = sum h, G1 = sum h xi
// and G2 = sum h xi^2, cleared by the first cycle of each row. The moments
// by xi come from small products by |xi| and xi^2, with the sign of xi
// applied in the accumulator.
module gss_fit_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue,
  input  logic                weight_cycle,
  input  logic                log_pass,
  input  logic                first,
  input  logic [2:0]          step,
  input  logic [12/LANES-1:0] select,
  input  logic [11:0][20:0]   row_samples,
  input  logic [3:0]          offset,
  input  logic [20:0]         row_term,
  input  logic [4:0]          centre,
  input  logic [16:0]         kx2,
  input  logic [25:0][16:0]   column,
  output logic [4:0][39:0]    sums,
  output logic                candidate_valid,
  output logic [19:0]         candidate_intensity,
  output logic [5:0]          candidate_x
);

  localparam logic signed [40:0] SUM_HIGH = 41'sd549755813887;
  localparam logic signed [40:0] SUM_LOW  = -41'sd549755813888;

  // sample of this lane
  logic [3:0]         index;
  logic signed [5:0]  index_x;
  logic signed [6:0]  index_xi;
  logic [4:0]         index_column;
  logic [20:0]        sample;
  logic               clipped;
  logic [19:0]        intensity;
  logic signed [5:0]  x;
  logic [4:0]         column_index;
  logic signed [6:0]  xi;
  logic [9:0]         xi_square;
  logic [7:0]         x_square;
  logic               usable;
  logic [16:0]        factor;

  assign index        = 4'(LANE) + 4'(step) * 4'(LANES);

  // x, xi and the column at offset 0, ready before the row's angle arrives
  assign index_x      = $signed({2'b00, index}) - 6'sd5;
  assign index_xi     = 7'(index_x) - 7'($signed(centre));
  assign index_column = 5'(index) + 5'd7;

  // The fitter registers the sample select one-hot, one bit a step, so that
  // the select stays off the sweep counter's decode.
  always_comb begin
    sample = '0;
    for (int k = 0; k < 12 / LANES; k++)
      sample = sample | ({21{select[k]}} & row_samples[LANE + k * LANES]);
  end

  assign clipped      = sample[20];
  assign intensity    = sample[19:0];
  assign x            = $signed({{2{offset[3]}}, offset}) + index_x;
  assign column_index = {offset[3], offset} + index_column;
  assign xi           = $signed({{3{offset[3]}}, offset}) + index_xi;
  assign xi_square    = 10'(xi * xi);
  assign x_square     = 8'(x * x);
  assign usable       = !clipped && (!log_pass || intensity != 20'd0);
  assign factor       = (column_index < 5'd26) ? column[column_index] : '0;

  assign candidate_valid     = issue && log_pass && !weight_cycle && !clipped;
  assign candidate_intensity = intensity;
  assign candidate_x         = x;

  // logarithm parts for the log-linear pass
  logic [20:0] log_base;
  logic [11:0] log_step;
  logic [13:0] log_fraction;

  gss_fit_log u_log (
    .sample   (intensity),
    .base     (log_base),
    .step     (log_step),
    .fraction (log_fraction)
  );

  // Operands. The log value product is taken four times and the log weight
  // product 256 times, so that every value leaves stage 3 at a shift of 8 or
  // 16 bits.
  logic [19:0] operand_a;
  logic [16:0] operand_b;

  always_comb begin
    if (log_pass && !weight_cycle) begin
      operand_a = {6'd0, log_step, 2'd0};
      operand_b = {3'd0, log_fraction};
    end else if (log_pass) begin
      operand_a = {3'd0, kx2};
      operand_b = {1'b0, x_square, 8'd0};
    end else if (!weight_cycle) begin
      operand_a = intensity;
      operand_b = factor;
    end else begin
      operand_a = {3'd0, factor};
      operand_b = factor;
    end
  end

  // stage 1: operands
  logic              weight_1;
  logic              log_1;
  logic              clear_t_1;
  logic              clear_g_1;
  logic              usable_1;
  logic signed [6:0] xi_1;
  logic [9:0]        xi_square_1;
  logic [20:0]       base_1;
  logic [19:0]       operand_a_1;
  logic [16:0]       operand_b_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_1    <= 1'b0;
      log_1       <= 1'b0;
      clear_t_1   <= 1'b0;
      clear_g_1   <= 1'b0;
      usable_1    <= 1'b0;
      xi_1        <= '0;
      xi_square_1 <= '0;
      base_1      <= '0;
      operand_a_1 <= '0;
      operand_b_1 <= '0;
    end else begin
      weight_1    <= weight_cycle;
      log_1       <= log_pass;
      clear_t_1   <= issue && first && !weight_cycle;
      clear_g_1   <= issue && first && weight_cycle;
      usable_1    <= issue && usable;
      xi_1        <= xi;
      xi_square_1 <= xi_square;
      base_1      <= log_base;
      operand_a_1 <= operand_a;
      operand_b_1 <= operand_b;
    end
  end

  // stage 2: partial products, and the addend that stage 3 adds to their
  // sum: the rounding, and in a log value cycle the base with the row term
  // above it
  logic [37:0]       addend;

  always_comb begin
    if (log_1 && !weight_1)
      addend = {22'(base_1) + 22'(row_term), 16'd32768};
    else if (!log_1 && weight_1)
      addend = 38'd32768;
    else
      addend = 38'd128;
  end

  logic              weight_2;
  logic              log_2;
  logic              clear_t_2;
  logic              clear_g_2;
  logic              usable_2;
  logic signed [6:0] xi_2;
  logic [9:0]        xi_square_2;
  logic [37:0]       addend_2;
  logic [28:0]       partial_low_2;
  logic [27:0]       partial_high_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_2       <= 1'b0;
      log_2          <= 1'b0;
      clear_t_2      <= 1'b0;
      clear_g_2      <= 1'b0;
      usable_2       <= 1'b0;
      xi_2           <= '0;
      xi_square_2    <= '0;
      addend_2       <= '0;
      partial_low_2  <= '0;
      partial_high_2 <= '0;
    end else begin
      weight_2       <= weight_1;
      log_2          <= log_1;
      clear_t_2      <= clear_t_1;
      clear_g_2      <= clear_g_1;
      usable_2       <= usable_1;
      xi_2           <= xi_1;
      xi_square_2    <= xi_square_1;
      addend_2       <= addend;
      partial_low_2  <= operand_a_1 * operand_b_1[8:0];
      partial_high_2 <= operand_a_1 * operand_b_1[16:9];
    end
  end

  // stage 3: rounded product. value_3 holds p or, in a Gauss-Newton weight
  // cycle, h, and value_g_3 holds h for the G terms.
  logic [38:0] rounded;

  assign rounded = 39'(partial_low_2) + (39'(partial_high_2) << 9) + 39'(addend_2);

  logic [29:0] value;
  logic [16:0] value_g;
  logic        update_t;
  logic        update_g;

  always_comb begin
    update_t = 1'b0;
    update_g = 1'b0;
    if (log_2 && !weight_2) begin
      value    = 30'(rounded >> 16);
      update_t = usable_2;
    end else if (log_2) begin
      value    = 30'(rounded >> 8);
      update_t = usable_2;
      update_g = usable_2;
    end else if (!weight_2) begin
      value    = 30'(rounded >> 8);
      update_t = usable_2;
    end else begin
      value    = 30'(rounded[32:16]);
      update_g = usable_2;
    end
  end

  // h is taken after the value multiplexer, not from the sum, so that the
  // sum drives no more inputs than value_3 needs
  assign value_g = log_2 ? 17'd65536 : value[16:0];

  logic              clear_t_3;
  logic              clear_g_3;
  logic              update_t_3;
  logic              update_g_3;
  logic              log_3;
  logic              xi_negative_3;
  logic [4:0]        xi_size_3;
  logic [9:0]        xi_square_3;
  logic [29:0]       value_3;
  logic [16:0]       value_g_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_t_3     <= 1'b0;
      clear_g_3     <= 1'b0;
      update_t_3    <= 1'b0;
      update_g_3    <= 1'b0;
      log_3         <= 1'b0;
      xi_negative_3 <= 1'b0;
      xi_size_3     <= '0;
      xi_square_3   <= '0;
      value_3       <= '0;
      value_g_3     <= '0;
    end else begin
      clear_t_3     <= clear_t_2;
      clear_g_3     <= clear_g_2;
      update_t_3    <= update_t;
      update_g_3    <= update_g;
      log_3         <= log_2;
      xi_negative_3 <= xi_2[6];
      xi_size_3     <= 5'(xi_2[6] ? -xi_2 : xi_2);
      xi_square_3   <= update_g ? xi_square_2 : '0;
      value_3       <= value;
      value_g_3     <= value_g;
    end
  end

  // stage 4: moment terms. One small product by |xi| serves T1 and, in a
  // Gauss-Newton weight cycle, G1. In the log-linear pass h is 1.0, so G1
  // there is a shift. xi_square_3 is already cleared when G2 takes no term.
  logic [34:0] moment;
  logic [26:0] square_moment;

  assign moment        = value_3 * xi_size_3;
  assign square_moment = value_g_3 * xi_square_3;

  logic        clear_t_4;
  logic        clear_g_4;
  logic        negative_4;
  logic [29:0] term_t0_4;
  logic [34:0] term_t1_4;
  logic [16:0] term_g0_4;
  logic [21:0] term_g1_4;
  logic [26:0] term_g2_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_t_4  <= 1'b0;
      clear_g_4  <= 1'b0;
      negative_4 <= 1'b0;
      term_t0_4  <= '0;
      term_t1_4  <= '0;
      term_g0_4  <= '0;
      term_g1_4  <= '0;
      term_g2_4  <= '0;
    end else begin
      clear_t_4  <= clear_t_3;
      clear_g_4  <= clear_g_3;
      negative_4 <= xi_negative_3;
      term_t0_4  <= update_t_3 ? value_3 : '0;
      term_t1_4  <= update_t_3 ? moment : '0;
      term_g0_4  <= update_g_3 ? value_g_3 : '0;
      term_g1_4  <= !update_g_3 ? '0 : log_3 ? {1'b0, xi_size_3, 16'd0} : moment[21:0];
      term_g2_4  <= square_moment;
    end
  end

  // accumulate and saturate
  logic [4:0][39:0]   acc_q;
  logic [4:0]         clear;
  logic [4:0]         subtract;
  logic [4:0][34:0]   term;
  logic signed [41:0] total [5];
  logic [4:0][39:0]   limited;

  assign clear    = {clear_g_4, clear_g_4, clear_g_4, clear_t_4, clear_t_4};
  assign subtract = {1'b0, negative_4, 1'b0, negative_4, 1'b0};
  assign term[0]  = 35'(term_t0_4);
  assign term[1]  = term_t1_4;
  assign term[2]  = 35'(term_g0_4);
  assign term[3]  = 35'(term_g1_4);
  assign term[4]  = 35'(term_g2_4);

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      total[slot] = clear[slot] ? 42'sd0 : 42'($signed(acc_q[slot]));
      if (subtract[slot])
        total[slot] = total[slot] - 42'(term[slot]);
      else
        total[slot] = total[slot] + 42'(term[slot]);
      if (total[slot] > 42'(SUM_HIGH))
        limited[slot] = SUM_HIGH[39:0];
      else if (total[slot] < 42'(SUM_LOW))
        limited[slot] = SUM_LOW[39:0];
      else
        limited[slot] = total[slot][39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acc_q <= '0;
    else
      acc_q <= limited;
  end

  assign sums = acc_q;

endmodule
