// Arithmetic of the profile fit outside the lanes. One pipelined multiplier
// with an accumulator runs short fixed programs: the shape constants when an
// event is accepted, the finishing of each row with its row factors, and the
// block-scaled 3x3 solve with its updates. Two exp units then fill the
// tables from incremental argument chains, two entries a cycle.
module gss_fit_solver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start_event,
  input  logic              start_solve,
  input  logic              last_pass,
  input  logic              log_pass,
  input  logic [15:0]       fit_kx,
  input  logic [15:0]       fit_ky,
  input  logic [2:0]        rows,
  input  logic              row_done,
  input  logic [2:0]        row_index,
  input  logic [4:0][39:0]  row_sums,
  output logic              busy,
  output logic              setting_up,
  output logic              building,
  output logic [16:0]       kx2,
  output logic [16:0]       ky2,
  output logic [25:0][16:0] column,
  output logic [4:0]        centre_x,
  output logic              failed,
  output logic [20:0]       mantissa,
  output logic [4:0]        exponent,
  output logic [15:0]       centre_scan,
  output logic [11:0]       centre_track
);

  localparam logic [16:0] LOG2E       = 17'd94548;
  localparam logic [16:0] LN2         = 17'd45426;
  localparam logic [16:0] ONE         = 17'd65536;
  localparam logic [15:0] SHAPE_FLOOR = 16'd64;
  localparam int          LEVEL_MAX   = 24 * 65536 - 1;

  // programs
  localparam logic [1:0] PROGRAM_IDLE   = 2'd0;
  localparam logic [1:0] PROGRAM_SETUP  = 2'd1;
  localparam logic [1:0] PROGRAM_FINISH = 2'd2;
  localparam logic [1:0] PROGRAM_SOLVE  = 2'd3;

  // operand sources
  localparam logic [5:0] SOURCE_ZERO       = 6'd0;
  localparam logic [5:0] SOURCE_KX         = 6'd1;
  localparam logic [5:0] SOURCE_KY         = 6'd2;
  localparam logic [5:0] SOURCE_RKX        = 6'd3;
  localparam logic [5:0] SOURCE_RKY        = 6'd4;
  localparam logic [5:0] SOURCE_ROW0       = 6'd5;
  localparam logic [5:0] SOURCE_ROW1       = 6'd6;
  localparam logic [5:0] SOURCE_ROW2       = 6'd7;
  localparam logic [5:0] SOURCE_ROW3       = 6'd8;
  localparam logic [5:0] SOURCE_ROW4       = 6'd9;
  localparam logic [5:0] SOURCE_A00        = 6'd10;
  localparam logic [5:0] SOURCE_A01        = 6'd11;
  localparam logic [5:0] SOURCE_A11        = 6'd12;
  localparam logic [5:0] SOURCE_A02        = 6'd13;
  localparam logic [5:0] SOURCE_A12        = 6'd14;
  localparam logic [5:0] SOURCE_A22        = 6'd15;
  localparam logic [5:0] SOURCE_C00        = 6'd16;
  localparam logic [5:0] SOURCE_C11        = 6'd17;
  localparam logic [5:0] SOURCE_C22        = 6'd18;
  localparam logic [5:0] SOURCE_C01        = 6'd19;
  localparam logic [5:0] SOURCE_C02        = 6'd20;
  localparam logic [5:0] SOURCE_C12        = 6'd21;
  localparam logic [5:0] SOURCE_B0         = 6'd22;
  localparam logic [5:0] SOURCE_B1         = 6'd23;
  localparam logic [5:0] SOURCE_B2         = 6'd24;
  localparam logic [5:0] SOURCE_ALPHA1     = 6'd25;
  localparam logic [5:0] SOURCE_ALPHA2     = 6'd26;
  localparam logic [5:0] SOURCE_LOG2E      = 6'd27;
  localparam logic [5:0] SOURCE_LN2        = 6'd28;
  localparam logic [5:0] SOURCE_FACTOR     = 6'd29;
  localparam logic [5:0] SOURCE_WEIGHT     = 6'd30;
  localparam logic [5:0] SOURCE_GAIN_X     = 6'd31;
  localparam logic [5:0] SOURCE_GAIN_Y     = 6'd32;
  localparam logic [5:0] SOURCE_CX         = 6'd33;
  localparam logic [5:0] SOURCE_CY         = 6'd34;
  localparam logic [5:0] SOURCE_DX         = 6'd35;
  localparam logic [5:0] SOURCE_DY         = 6'd36;
  localparam logic [5:0] SOURCE_RECIPROCAL = 6'd39;
  localparam logic [5:0] SOURCE_KX2        = 6'd40;
  localparam logic [5:0] SOURCE_KY2        = 6'd41;
  localparam logic [5:0] SOURCE_U0         = 6'd42;
  localparam logic [5:0] SOURCE_W0         = 6'd43;
  localparam logic [5:0] SOURCE_U2         = 6'd44;
  localparam logic [5:0] SOURCE_W2         = 6'd45;
  localparam logic [5:0] SOURCE_UL         = 6'd46;
  localparam logic [5:0] SOURCE_WL         = 6'd47;

  // result destinations
  localparam logic [4:0] STORE_NONE        = 5'd0;
  localparam logic [4:0] STORE_KX2         = 5'd1;
  localparam logic [4:0] STORE_KY2         = 5'd2;
  localparam logic [4:0] STORE_GAIN_X      = 5'd3;
  localparam logic [4:0] STORE_GAIN_Y      = 5'd4;
  localparam logic [4:0] STORE_COFACTOR    = 5'd7;
  localparam logic [4:0] STORE_DETERMINANT = 5'd8;
  localparam logic [4:0] STORE_NUMERATOR   = 5'd9;
  localparam logic [4:0] STORE_CX_LOG      = 5'd10;
  localparam logic [4:0] STORE_CY_LOG      = 5'd11;
  localparam logic [4:0] STORE_LEVEL       = 5'd12;
  localparam logic [4:0] STORE_GAIN        = 5'd13;
  localparam logic [4:0] STORE_CX_STEP     = 5'd14;
  localparam logic [4:0] STORE_CY_STEP     = 5'd15;
  localparam logic [4:0] STORE_U2          = 5'd16;
  localparam logic [4:0] STORE_W2          = 5'd17;
  localparam logic [4:0] STORE_PX          = 5'd18;
  localparam logic [4:0] STORE_PY          = 5'd19;
  localparam logic [4:0] STORE_TX          = 5'd20;
  localparam logic [4:0] STORE_TY          = 5'd21;
  localparam logic [4:0] STORE_FINISH_T0   = 5'd22;
  localparam logic [4:0] STORE_FINISH_T1   = 5'd23;
  localparam logic [4:0] STORE_FINISH_G0   = 5'd24;
  localparam logic [4:0] STORE_FINISH_G1   = 5'd25;
  localparam logic [4:0] STORE_FINISH_G2   = 5'd26;

  function automatic logic [5:0] bit_length(input logic [47:0] value);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (value[bit_index])
        length = 6'(bit_index + 1);
    end
    return length;
  endfunction

  function automatic logic [47:0] magnitude(input logic signed [47:0] value);
    return value[47] ? ~value : value;
  endfunction

  function automatic logic [4:0] block_shift(input logic [47:0] joined);
    logic [5:0] length;
    length = bit_length(joined);
    return (length > 6'd23) ? 5'(length - 6'd23) : 5'd0;
  endfunction

  function automatic logic signed [15:0] clamp_scan(input logic signed [47:0] value);
    if (value < -48'sd3072)
      return -16'sd3072;
    else if (value > 48'sd3328)
      return 16'sd3328;
    else
      return value[15:0];
  endfunction

  // program counter
  logic [1:0] program_q;
  logic [6:0] step_q;
  logic       log_pass_q;
  logic       last_pass_q;
  logic [2:0] rows_q;
  logic       one_row;

  assign one_row    = (rows_q == 3'd1);
  assign busy       = (program_q != PROGRAM_IDLE);
  assign setting_up = (program_q == PROGRAM_SETUP) && (step_q < 7'd4);

  // event registers
  logic [16:0]        kx_floor;
  logic [16:0]        ky_floor;
  logic [16:0]        kx_floor_next;
  logic [16:0]        ky_floor_next;
  logic [16:0]        kx2_q;
  logic [16:0]        ky2_q;
  logic [21:0]        rkx_q;
  logic [21:0]        rky_q;
  logic [20:0]        reciprocal_q;

  // centre gains, rkx2 and rky2 in the log-linear pass, gx and gy after it
  logic [24:0]        gain_x_q;
  logic [24:0]        gain_y_q;
  logic signed [15:0] cx_q;
  logic [11:0]        cy_q;
  logic [20:0]        mantissa_q;
  logic [4:0]         exponent_q;
  logic               failed_q;

  assign kx_floor_next = (fit_kx < SHAPE_FLOOR) ? 17'(SHAPE_FLOOR) : 17'(fit_kx);
  assign ky_floor_next = (fit_ky < SHAPE_FLOOR) ? 17'(SHAPE_FLOOR) : 17'(fit_ky);
  assign kx2           = kx2_q;
  assign ky2           = ky2_q;

  // pass totals
  logic signed [47:0] b0_q;
  logic signed [47:0] b1_q;
  logic signed [47:0] b2_q;
  logic signed [47:0] a00_q;
  logic signed [47:0] a01_q;
  logic signed [47:0] a11_q;
  logic signed [47:0] a02_q;
  logic signed [47:0] a12_q;
  logic signed [47:0] a22_q;

  // solve registers
  logic [4:0]         shift_a_q;
  logic [4:0]         shift_b_q;
  logic [4:0]         shift_c_q;
  logic signed [47:0] diagonal_q [3];
  logic signed [23:0] off_diagonal_q [3];
  logic signed [49:0] determinant_q;
  logic [2:0]         numerator_negative_q;
  logic signed [31:0] alpha_q [3];
  logic signed [37:0] level_q;

  // reference point of the pass
  logic signed [4:0]  centre_x_q;
  logic signed [3:0]  centre_y_q;
  logic signed [8:0]  dx_q;
  logic signed [8:0]  dy_q;

  assign centre_x = centre_x_q;

  // table start values
  logic signed [15:0] u0;
  logic signed [15:0] w0;
  logic [26:0]        u2_q;
  logic [20:0]        w2_q;

  assign u0 = -16'sd3072 - cx_q;
  assign w0 = -$signed({4'd0, cy_q});

  // finisher inputs
  logic signed [39:0] finish_sum_q [5];
  logic [16:0]        finish_factor_q;
  logic [16:0]        finish_weight_q;
  logic signed [3:0]  finish_eta_q;

  // row table, F and F2 of each row in turn
  logic [9:0][16:0] row_table_q;

  // factors of the row being finished
  logic [16:0] row_factor_now;
  logic [16:0] row_weight_now;

  always_comb begin
    row_factor_now = ONE;
    row_weight_now = ONE;
    for (int r = 0; r < 5; r++) begin
      if (row_index == 3'(r)) begin
        row_factor_now = row_table_q[2 * r];
        row_weight_now = row_table_q[2 * r + 1];
      end
    end
  end

  // The finisher inputs are taken on a clock gated by row_done.
  logic finish_clk;

  gss_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (row_done),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_factor_q <= '0;
      finish_weight_q <= '0;
      finish_eta_q    <= '0;
      for (int k = 0; k < 5; k++)
        finish_sum_q[k] <= '0;
    end else begin
      for (int k = 0; k < 5; k++)
        finish_sum_q[k] <= row_sums[k];
      finish_factor_q <= log_pass ? ONE : row_factor_now;
      finish_weight_q <= log_pass ? ONE : row_weight_now;
      finish_eta_q    <= $signed({1'b0, row_index}) - centre_y_q;
    end
  end

  // one-row systems hold the third unknown at zero
  logic signed [47:0] matrix_02;
  logic signed [47:0] matrix_12;
  logic signed [47:0] matrix_22;
  logic signed [47:0] vector_2;

  assign matrix_02 = one_row ? 48'sd0 : a02_q;
  assign matrix_12 = one_row ? 48'sd0 : a12_q;
  assign matrix_22 = one_row ? a00_q : a22_q;
  assign vector_2  = one_row ? 48'sd0 : b2_q;

  logic [4:0] shift_a_next;
  logic [4:0] shift_b_next;
  logic [4:0] shift_c_next;

  assign shift_a_next = block_shift(magnitude(a00_q) | magnitude(a01_q) | magnitude(a11_q) | magnitude(matrix_02) | magnitude(matrix_12) | magnitude(matrix_22));
  assign shift_b_next = block_shift(magnitude(b0_q) | magnitude(b1_q) | magnitude(vector_2));
  assign shift_c_next = block_shift(magnitude(diagonal_q[0]) | magnitude(diagonal_q[1]) | magnitude(diagonal_q[2]));

  // Operand fetch. The totals and the diagonal cofactors are scaled after
  // the select by their group's block shift.
  function automatic logic signed [47:0] source_a_value(input logic [5:0] source);
    case (source)
      SOURCE_KX:     return 48'(kx_floor);
      SOURCE_KY:     return 48'(ky_floor);
      SOURCE_RKX:    return 48'(rkx_q);
      SOURCE_RKY:    return 48'(rky_q);
      SOURCE_ROW0:   return 48'(finish_sum_q[0]);
      SOURCE_ROW1:   return 48'(finish_sum_q[1]);
      SOURCE_ROW2:   return 48'(finish_sum_q[2]);
      SOURCE_ROW3:   return 48'(finish_sum_q[3]);
      SOURCE_ROW4:   return 48'(finish_sum_q[4]);
      SOURCE_A00:    return a00_q;
      SOURCE_A01:    return a01_q;
      SOURCE_A11:    return a11_q;
      SOURCE_A02:    return matrix_02;
      SOURCE_A12:    return matrix_12;
      SOURCE_C00:    return diagonal_q[0];
      SOURCE_C11:    return diagonal_q[1];
      SOURCE_C22:    return diagonal_q[2];
      SOURCE_C01:    return 48'(off_diagonal_q[0]);
      SOURCE_C02:    return 48'(off_diagonal_q[1]);
      SOURCE_C12:    return 48'(off_diagonal_q[2]);
      SOURCE_ALPHA1: return 48'(alpha_q[1]);
      SOURCE_ALPHA2: return 48'(alpha_q[2]);
      SOURCE_U0:     return 48'(u0);
      SOURCE_W0:     return 48'(w0);
      SOURCE_U2:     return 48'(u2_q);
      SOURCE_W2:     return 48'(w2_q);
      SOURCE_UL:     return 48'(u0 <<< 9) + 48'sd65536;
      SOURCE_WL:     return 48'(w0 <<< 9) + 48'sd65536;
      default:       return 48'sd0;
    endcase
  endfunction

  function automatic logic signed [47:0] source_b_value(input logic [5:0] source);
    case (source)
      SOURCE_A01:        return a01_q;
      SOURCE_A11:        return a11_q;
      SOURCE_A02:        return matrix_02;
      SOURCE_A12:        return matrix_12;
      SOURCE_A22:        return matrix_22;
      SOURCE_C00:        return diagonal_q[0];
      SOURCE_C01:        return 48'(off_diagonal_q[0]);
      SOURCE_C02:        return 48'(off_diagonal_q[1]);
      SOURCE_B0:         return b0_q;
      SOURCE_B1:         return b1_q;
      SOURCE_B2:         return vector_2;
      SOURCE_LOG2E:      return 48'(LOG2E);
      SOURCE_LN2:        return 48'(LN2);
      SOURCE_FACTOR:     return 48'(finish_factor_q);
      SOURCE_WEIGHT:     return 48'(finish_weight_q);
      SOURCE_GAIN_X:     return 48'(gain_x_q);
      SOURCE_GAIN_Y:     return 48'(gain_y_q);
      SOURCE_CX:         return 48'(cx_q);
      SOURCE_CY:         return 48'(cy_q);
      SOURCE_DX:         return 48'(dx_q);
      SOURCE_DY:         return 48'(dy_q);
      SOURCE_RECIPROCAL: return 48'(reciprocal_q);
      SOURCE_KX2:        return 48'(kx2_q);
      SOURCE_KY2:        return 48'(ky2_q);
      SOURCE_U0:         return 48'(u0);
      SOURCE_W0:         return 48'(w0);
      default:           return 48'sd0;
    endcase
  endfunction

  function automatic logic [4:0] source_shift(input logic [5:0] source);
    if (source >= SOURCE_A00 && source <= SOURCE_A22)
      return shift_a_q;
    else if (source >= SOURCE_C00 && source <= SOURCE_C22)
      return shift_c_q;
    else if (source >= SOURCE_B0 && source <= SOURCE_B2)
      return shift_b_q;
    else
      return 5'd0;
  endfunction

  // program steps
  logic       issue;
  logic [5:0] source_a;
  logic [5:0] source_b;
  logic       negate;
  logic       load;
  logic [4:0] store;
  logic [2:0] store_index;
  logic       last_step;
  logic       take_shift_ab;
  logic       take_shift_c;
  logic       align_now;
  logic [1:0] align_index;
  logic       take_exp;
  logic       normalise_level;
  logic       start_builder;
  logic       start_reciprocal;
  logic       clear_totals;
  logic       take_centre;

  always_comb begin
    issue            = 1'b0;
    source_a         = SOURCE_ZERO;
    source_b         = SOURCE_ZERO;
    negate           = 1'b0;
    load             = 1'b1;
    store            = STORE_NONE;
    store_index      = '0;
    last_step        = 1'b0;
    take_shift_ab    = 1'b0;
    take_shift_c     = 1'b0;
    align_now        = 1'b0;
    align_index      = '0;
    take_exp         = 1'b0;
    normalise_level  = 1'b0;
    start_builder    = 1'b0;
    start_reciprocal = 1'b0;
    clear_totals     = 1'b0;
    take_centre      = 1'b0;
    case (program_q)
      PROGRAM_SETUP: begin
        case (step_q)
          7'd0: begin
            issue    = 1'b1;
            source_a = SOURCE_KX;
            source_b = SOURCE_LOG2E;
            store    = STORE_KX2;
          end
          7'd1: begin
            issue    = 1'b1;
            source_a = SOURCE_KY;
            source_b = SOURCE_LOG2E;
            store    = STORE_KY2;
          end
          7'd5: last_step = 1'b1;
          default: ;
        endcase
      end

      PROGRAM_FINISH: begin
        issue     = (step_q <= 7'd4);
        source_b  = (step_q <= 7'd1) ? SOURCE_FACTOR : SOURCE_WEIGHT;
        last_step = (step_q == 7'd4);
        case (step_q)
          7'd0: begin
            source_a = SOURCE_ROW0;
            store    = STORE_FINISH_T0;
          end
          7'd1: begin
            source_a = SOURCE_ROW1;
            store    = STORE_FINISH_T1;
          end
          7'd2: begin
            source_a = SOURCE_ROW2;
            store    = STORE_FINISH_G0;
          end
          7'd3: begin
            source_a = SOURCE_ROW3;
            store    = STORE_FINISH_G1;
          end
          default: begin
            source_a = SOURCE_ROW4;
            store    = STORE_FINISH_G2;
          end
        endcase
      end

      PROGRAM_SOLVE: begin
        case (step_q)
          7'd4: take_shift_ab = 1'b1;

          // cofactors, two products each, the diagonal ones first
          7'd5: begin
            issue    = 1'b1;
            source_a = SOURCE_A11;
            source_b = SOURCE_A22;
          end
          7'd6: begin
            issue       = 1'b1;
            source_a    = SOURCE_A12;
            source_b    = SOURCE_A12;
            negate      = 1'b1;
            load        = 1'b0;
            store       = STORE_COFACTOR;
            store_index = 3'd0;
          end
          7'd7: begin
            issue    = 1'b1;
            source_a = SOURCE_A00;
            source_b = SOURCE_A22;
          end
          7'd8: begin
            issue       = 1'b1;
            source_a    = SOURCE_A02;
            source_b    = SOURCE_A02;
            negate      = 1'b1;
            load        = 1'b0;
            store       = STORE_COFACTOR;
            store_index = 3'd1;
          end
          7'd9: begin
            issue    = 1'b1;
            source_a = SOURCE_A00;
            source_b = SOURCE_A11;
          end
          7'd10: begin
            issue       = 1'b1;
            source_a    = SOURCE_A01;
            source_b    = SOURCE_A01;
            negate      = 1'b1;
            load        = 1'b0;
            store       = STORE_COFACTOR;
            store_index = 3'd2;
          end
          7'd11: begin
            issue    = 1'b1;
            source_a = SOURCE_A02;
            source_b = SOURCE_A12;
          end
          7'd12: begin
            issue       = 1'b1;
            source_a    = SOURCE_A01;
            source_b    = SOURCE_A22;
            negate      = 1'b1;
            load        = 1'b0;
            store       = STORE_COFACTOR;
            store_index = 3'd3;
          end
          7'd13: begin
            issue    = 1'b1;
            source_a = SOURCE_A01;
            source_b = SOURCE_A12;
          end
          7'd14: begin
            issue       = 1'b1;
            source_a    = SOURCE_A02;
            source_b    = SOURCE_A11;
            negate      = 1'b1;
            load        = 1'b0;
            store       = STORE_COFACTOR;
            store_index = 3'd4;
          end
          7'd15: begin
            issue        = 1'b1;
            source_a     = SOURCE_A01;
            source_b     = SOURCE_A02;
            take_shift_c = 1'b1;
          end
          7'd16: begin
            issue       = 1'b1;
            source_a    = SOURCE_A00;
            source_b    = SOURCE_A12;
            negate      = 1'b1;
            load        = 1'b0;
            store       = STORE_COFACTOR;
            store_index = 3'd5;
          end

          // determinant and numerators, each numerator starting its own
          // divider as it is stored
          7'd17: begin
            issue    = 1'b1;
            source_a = SOURCE_A00;
            source_b = SOURCE_C00;
          end
          7'd18: begin
            issue    = 1'b1;
            source_a = SOURCE_A01;
            source_b = SOURCE_C01;
            load     = 1'b0;
          end
          7'd19: begin
            issue    = 1'b1;
            source_a = SOURCE_A02;
            source_b = SOURCE_C02;
            load     = 1'b0;
            store    = STORE_DETERMINANT;
          end
          7'd20: begin
            issue    = 1'b1;
            source_a = SOURCE_C00;
            source_b = SOURCE_B0;
          end
          7'd21: begin
            issue    = 1'b1;
            source_a = SOURCE_C01;
            source_b = SOURCE_B1;
            load     = 1'b0;
          end
          7'd22: begin
            issue       = 1'b1;
            source_a    = SOURCE_C02;
            source_b    = SOURCE_B2;
            load        = 1'b0;
            store       = STORE_NUMERATOR;
            store_index = 3'd0;
          end
          7'd23: begin
            issue    = 1'b1;
            source_a = SOURCE_C01;
            source_b = SOURCE_B0;
          end
          7'd24: begin
            issue    = 1'b1;
            source_a = SOURCE_C11;
            source_b = SOURCE_B1;
            load     = 1'b0;
          end
          7'd25: begin
            issue       = 1'b1;
            source_a    = SOURCE_C12;
            source_b    = SOURCE_B2;
            load        = 1'b0;
            store       = STORE_NUMERATOR;
            store_index = 3'd1;
          end
          7'd26: begin
            issue    = 1'b1;
            source_a = SOURCE_C02;
            source_b = SOURCE_B0;
          end
          7'd27: begin
            issue    = 1'b1;
            source_a = SOURCE_C12;
            source_b = SOURCE_B1;
            load     = 1'b0;
          end
          7'd28: begin
            issue       = 1'b1;
            source_a    = SOURCE_C22;
            source_b    = SOURCE_B2;
            load        = 1'b0;
            store       = STORE_NUMERATOR;
            store_index = 3'd2;
          end

          // centre gains for this pass
          7'd29: begin
            issue    = 1'b1;
            source_a = SOURCE_RKX;
            source_b = log_pass_q ? SOURCE_LN2 : SOURCE_RECIPROCAL;
            store    = STORE_GAIN_X;
          end
          7'd30: begin
            issue    = 1'b1;
            source_a = SOURCE_RKY;
            source_b = log_pass_q ? SOURCE_LN2 : SOURCE_RECIPROCAL;
            store    = STORE_GAIN_Y;
          end
          7'd31: clear_totals = 1'b1;

          // quotients into alphas, then the centre updates
          7'd48: begin
            align_now   = 1'b1;
            align_index = 2'd1;
          end
          7'd49: begin
            issue       = 1'b1;
            source_a    = SOURCE_ALPHA1;
            source_b    = SOURCE_GAIN_X;
            store       = log_pass_q ? STORE_CX_LOG : STORE_CX_STEP;
            align_now   = 1'b1;
            align_index = 2'd2;
          end
          7'd50: begin
            issue       = 1'b1;
            source_a    = SOURCE_ALPHA2;
            source_b    = SOURCE_GAIN_Y;
            store       = log_pass_q ? STORE_CY_LOG : STORE_CY_STEP;
            align_now   = 1'b1;
            align_index = 2'd0;
          end
          7'd51: begin
            issue    = !log_pass_q;
            source_a = SOURCE_ALPHA1;
            source_b = SOURCE_DX;
          end
          7'd52: begin
            issue    = !log_pass_q;
            source_a = SOURCE_ALPHA2;
            source_b = SOURCE_DY;
            load     = 1'b0;
            store    = STORE_GAIN;
          end

          // Chain start values, formed as soon as the centres are final.
          // The log-linear pass fits its amplitude products in between.
          7'd54: begin
            issue    = 1'b1;
            source_a = SOURCE_U0;
            source_b = SOURCE_U0;
            store    = STORE_U2;
          end
          7'd55: begin
            issue       = 1'b1;
            source_a    = log_pass_q ? SOURCE_ALPHA1 : SOURCE_W0;
            source_b    = log_pass_q ? SOURCE_CX : SOURCE_W0;
            store       = log_pass_q ? STORE_NONE : STORE_W2;
            take_centre = !log_pass_q;
          end
          7'd56: begin
            issue    = 1'b1;
            source_a = log_pass_q ? SOURCE_ALPHA2 : SOURCE_UL;
            source_b = log_pass_q ? SOURCE_CY : SOURCE_KX2;
            load     = !log_pass_q;
            store    = log_pass_q ? STORE_LEVEL : STORE_PX;
          end
          7'd57: begin
            issue           = log_pass_q;
            source_a        = SOURCE_W0;
            source_b        = SOURCE_W0;
            store           = STORE_W2;
            take_centre     = log_pass_q;
            normalise_level = !log_pass_q;
            last_step       = !log_pass_q && last_pass_q;
          end
          7'd58: begin
            issue            = log_pass_q;
            source_a         = SOURCE_UL;
            source_b         = SOURCE_KX2;
            store            = STORE_PX;
            start_reciprocal = !log_pass_q;
          end
          7'd59: begin
            issue    = 1'b1;
            source_a = SOURCE_U2;
            source_b = SOURCE_KX2;
            store    = STORE_TX;
          end
          7'd63: take_exp = log_pass_q;
          7'd64: begin
            start_reciprocal = log_pass_q;
            start_builder    = 1'b1;
          end

          // The row chain start values go straight into the even chain as
          // it finishes its last column.
          7'd72: begin
            issue    = 1'b1;
            source_a = SOURCE_WL;
            source_b = SOURCE_KY2;
            store    = STORE_PY;
          end
          7'd73: begin
            issue    = 1'b1;
            source_a = SOURCE_W2;
            source_b = SOURCE_KY2;
            store    = STORE_TY;
          end
          7'd83: last_step = 1'b1;
          default: ;
        endcase
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_q   <= PROGRAM_IDLE;
      step_q      <= '0;
      log_pass_q  <= 1'b0;
      last_pass_q <= 1'b0;
      rows_q      <= '0;
    end else begin
      if (start_event) begin
        program_q <= PROGRAM_SETUP;
        step_q    <= '0;
        rows_q    <= rows;
      end else if (row_done) begin
        program_q <= PROGRAM_FINISH;
        step_q    <= '0;
      end else if (start_solve) begin
        program_q   <= PROGRAM_SOLVE;
        step_q      <= '0;
        log_pass_q  <= log_pass;
        last_pass_q <= last_pass;
      end else if (last_step) begin
        program_q <= PROGRAM_IDLE;
        step_q    <= '0;
      end else if (program_q != PROGRAM_IDLE) begin
        step_q <= step_q + 1'b1;
      end
    end
  end

  // multiplier pipeline: operands, partial products, product, accumulator
  logic signed [39:0] mac_a_q;
  logic signed [26:0] mac_b_q;
  logic signed [48:0] partial_0_q;
  logic signed [48:0] partial_1_q;
  logic signed [48:0] partial_2_q;
  logic signed [66:0] product_q;
  logic signed [66:0] acc_q;

  // control travelling with the products
  logic [4:0]        store_1;
  logic [4:0]        store_2;
  logic [4:0]        store_3;
  logic [4:0]        store_4;
  logic [2:0]        index_1;
  logic [2:0]        index_2;
  logic [2:0]        index_3;
  logic [2:0]        index_4;
  logic              negate_1;
  logic              negate_2;
  logic              negate_3;
  logic              load_1;
  logic              load_2;
  logic              load_3;
  logic              issue_1;
  logic              issue_2;
  logic              issue_3;
  logic signed [3:0] eta_1;
  logic signed [3:0] eta_2;
  logic signed [3:0] eta_3;
  logic signed [3:0] eta_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_a_q     <= '0;
      mac_b_q     <= '0;
      partial_0_q <= '0;
      partial_1_q <= '0;
      partial_2_q <= '0;
      product_q   <= '0;
      acc_q       <= '0;
      store_1     <= STORE_NONE;
      store_2     <= STORE_NONE;
      store_3     <= STORE_NONE;
      store_4     <= STORE_NONE;
      index_1     <= '0;
      index_2     <= '0;
      index_3     <= '0;
      index_4     <= '0;
      negate_1    <= 1'b0;
      negate_2    <= 1'b0;
      negate_3    <= 1'b0;
      load_1      <= 1'b0;
      load_2      <= 1'b0;
      load_3      <= 1'b0;
      issue_1     <= 1'b0;
      issue_2     <= 1'b0;
      issue_3     <= 1'b0;
      eta_1       <= '0;
      eta_2       <= '0;
      eta_3       <= '0;
      eta_4       <= '0;
    end else begin
      mac_a_q  <= 40'(source_a_value(source_a) >>> source_shift(source_a));
      mac_b_q  <= 27'(source_b_value(source_b) >>> source_shift(source_b));
      store_1  <= issue ? store : STORE_NONE;
      index_1  <= store_index;
      negate_1 <= negate;
      load_1   <= load;
      issue_1  <= issue;
      eta_1    <= finish_eta_q;

      partial_0_q <= 49'(mac_a_q * $signed({1'b0, mac_b_q[8:0]}));
      partial_1_q <= 49'(mac_a_q * $signed({1'b0, mac_b_q[17:9]}));
      partial_2_q <= 49'(mac_a_q * $signed(mac_b_q[26:18]));
      store_2     <= store_1;
      index_2     <= index_1;
      negate_2    <= negate_1;
      load_2      <= load_1;
      issue_2     <= issue_1;
      eta_2       <= eta_1;

      product_q <= 67'(partial_0_q) + (67'(partial_1_q) <<< 9) + (67'(partial_2_q) <<< 18);
      store_3   <= store_2;
      index_3   <= index_2;
      negate_3  <= negate_2;
      load_3    <= load_2;
      issue_3   <= issue_2;
      eta_3     <= eta_2;

      if (issue_3) begin
        if (load_3)
          acc_q <= negate_3 ? -product_q : product_q;
        else
          acc_q <= negate_3 ? acc_q - product_q : acc_q + product_q;
      end
      store_4 <= store_3;
      index_4 <= index_3;
      eta_4   <= eta_3;
    end
  end

  // rounded accumulator for the store in progress
  logic [4:0]         round_shift;
  logic signed [47:0] store_rounded;

  always_comb begin
    case (store_4)
      STORE_GAIN:                   round_shift = 5'd8;
      STORE_LEVEL:                  round_shift = 5'd9;
      STORE_GAIN_X, STORE_GAIN_Y:   round_shift = log_pass_q ? 5'd16 : 5'd17;
      STORE_CX_LOG, STORE_CY_LOG:   round_shift = 5'd20;
      STORE_CX_STEP, STORE_CY_STEP: round_shift = 5'd30;
      STORE_COFACTOR:               round_shift = shift_c_q;
      default:                      round_shift = 5'd16;
    endcase
  end

  // The off-diagonal cofactors take the same shifter, without rounding.
  logic signed [66:0] store_shifted;
  logic signed [66:0] store_bias;

  assign store_bias    = (store_4 == STORE_COFACTOR) ? 67'sd0 : 67'sd1 <<< (round_shift - 5'd1);
  assign store_shifted = (acc_q + store_bias) >>> round_shift;
  assign store_rounded = 48'(store_shifted);

  logic signed [47:0] cx_next;
  logic signed [47:0] cy_next;
  logic signed [47:0] cy_high;
  logic signed [23:0] off_diagonal_next;

  assign cx_next = (store_4 == STORE_CX_STEP) ? 48'(cx_q) + store_rounded : store_rounded;
  assign cy_next = (store_4 == STORE_CY_STEP) ? 48'($signed({1'b0, cy_q})) + store_rounded : store_rounded;
  assign cy_high = 48'({rows_q - 3'd1, 8'd0});

  // Off-diagonal cofactors are limited to 24 bits when they are stored,
  // a limit that a positive definite system never reaches.
  assign off_diagonal_next = (store_shifted > 67'sd8388607) ? 24'sd8388607
                           : (store_shifted < -67'sd8388608) ? -24'sd8388608
                           : store_shifted[23:0];

  // Finishing terms go to the totals a cycle later, through two adders: one
  // for b0, b1, A00, A01 and A11, and one for the terms with the row offset.
  // A22 takes eta^2 q0 and A12 eta q1 one product late, from the held term.
  logic [4:0]         finish_store_q;
  logic signed [41:0] finish_term_q;
  logic signed [41:0] finish_held_q;
  logic signed [3:0]  finish_eta_5_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_store_q <= STORE_NONE;
      finish_term_q  <= '0;
      finish_held_q  <= '0;
      finish_eta_5_q <= '0;
    end else begin
      finish_store_q <= (store_4 >= STORE_FINISH_T0) ? store_4 : STORE_NONE;
      finish_term_q  <= 42'(store_rounded);
      finish_eta_5_q <= eta_4;
      if (finish_store_q != STORE_NONE)
        finish_held_q <= finish_term_q;
    end
  end

  logic signed [47:0] plain_total;
  logic signed [47:0] plain_sum;
  logic signed [47:0] eta_total;
  logic signed [47:0] eta_sum;
  logic signed [47:0] eta_source;
  logic signed [47:0] eta_scaled;
  logic [2:0]         eta_size;
  logic               eta_square;
  logic               eta_subtract;

  assign eta_size     = finish_eta_5_q[3] ? 3'(-finish_eta_5_q) : finish_eta_5_q[2:0];
  assign eta_square   = (finish_store_q == STORE_FINISH_G1);
  assign eta_subtract = finish_eta_5_q[3] && !eta_square;
  assign eta_source   = (finish_store_q == STORE_FINISH_G1 || finish_store_q == STORE_FINISH_G2) ? 48'(finish_held_q) : 48'(finish_term_q);

  always_comb begin
    case ({eta_square, eta_size})
      4'b0_001, 4'b1_001: eta_scaled = eta_source;
      4'b0_010:           eta_scaled = eta_source <<< 1;
      4'b0_011:           eta_scaled = (eta_source <<< 1) + eta_source;
      4'b0_100, 4'b1_010: eta_scaled = eta_source <<< 2;
      4'b1_011:           eta_scaled = (eta_source <<< 3) + eta_source;
      4'b1_100:           eta_scaled = eta_source <<< 4;
      default:            eta_scaled = 48'sd0;
    endcase
    case (finish_store_q)
      STORE_FINISH_T0: plain_total = b0_q;
      STORE_FINISH_T1: plain_total = b1_q;
      STORE_FINISH_G0: plain_total = a00_q;
      STORE_FINISH_G1: plain_total = a01_q;
      default:         plain_total = a11_q;
    endcase
    case (finish_store_q)
      STORE_FINISH_T0: eta_total = b2_q;
      STORE_FINISH_G0: eta_total = a02_q;
      STORE_FINISH_G1: eta_total = a22_q;
      default:         eta_total = a12_q;
    endcase
  end

  assign plain_sum = plain_total + 48'(finish_term_q);
  assign eta_sum   = eta_subtract ? eta_total - eta_scaled : eta_total + eta_scaled;

  // Builder: an even and an odd column chain give two columns a step. The
  // even chain then runs over the rows, and its argument gives F in one
  // exp unit and F2, from twice the argument, in the other.
  logic        building_q;
  logic [4:0]  build_step_q;
  logic [43:0] even_t_q;
  logic [43:0] odd_t_q;
  logic [43:0] even_d_q;
  logic [43:0] odd_d_q;
  logic        row_phase;
  logic [43:0] chain_step;

  assign building   = (program_q == PROGRAM_SOLVE) && (step_q >= 7'd68);
  assign row_phase  = (build_step_q >= 5'd13);
  assign chain_step = row_phase ? 44'(ky2_q) << 17 : 44'(kx2_q) << 19;

  function automatic logic [20:0] argument(input logic [43:0] value, input logic twice);
    logic [43:0] rounded;
    logic [44:0] scaled;
    rounded = (value + 44'd32768) >> 16;
    scaled  = twice ? {rounded, 1'b0} : {1'b0, rounded};
    return (scaled > 45'd2097151) ? 21'd2097151 : scaled[20:0];
  endfunction

  logic [20:0] even_argument;
  logic [20:0] odd_argument;
  logic [16:0] even_value;
  logic [16:0] odd_value;
  logic [20:0] level_argument;

  assign level_argument = 21'(ONE) - 21'(level_q[15:0]);
  assign even_argument  = building_q ? argument(even_t_q, 1'b0) : level_argument;
  assign odd_argument   = argument(row_phase ? even_t_q : odd_t_q, row_phase);

  gss_fit_exp u_exp_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .argument (even_argument),
    .value    (even_value)
  );

  gss_fit_exp u_exp_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .argument (odd_argument),
    .value    (odd_value)
  );

  // table writes two cycles behind the arguments
  logic       write_1_q;
  logic       write_2_q;
  logic [4:0] write_step_1_q;
  logic [4:0] write_step_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building_q     <= 1'b0;
      build_step_q   <= '0;
      write_1_q      <= 1'b0;
      write_2_q      <= 1'b0;
      write_step_1_q <= '0;
      write_step_2_q <= '0;
    end else begin
      write_1_q      <= building_q;
      write_2_q      <= write_1_q;
      write_step_1_q <= build_step_q;
      write_step_2_q <= write_step_1_q;
      if (start_builder) begin
        building_q   <= 1'b1;
        build_step_q <= '0;
      end else if (building_q) begin
        build_step_q <= build_step_q + 1'b1;
        if (build_step_q == 5'd17)
          building_q <= 1'b0;
      end
    end
  end

  // The tables are shift registers on their own gated clocks, filled in
  // the order of the chains, so they need no write enables.
  logic column_shift;
  logic row_shift;
  logic column_clk;
  logic row_clk;

  assign column_shift = write_2_q && (write_step_2_q < 5'd13);
  assign row_shift    = write_2_q && (write_step_2_q >= 5'd13);

  gss_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_shift),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  gss_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_shift),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n)
      column <= '0;
    else
      column <= {odd_value, even_value, column[25:2]};
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n)
      row_table_q <= '0;
    else
      row_table_q <= {odd_value, even_value, row_table_q[9:2]};
  end

  // Three dividers: the shape reciprocals on the first two when an event
  // is accepted, the amplitude reciprocal on the third, and in each solve
  // one quotient each, started as its numerator is stored. The schedule
  // needs all three quotients together.
  logic [48:0] numerator_size;
  logic [63:0] divide_numerator [3];
  logic [49:0] divide_denominator [3];
  logic        divide_start [3];
  logic [27:0] quotient [3];
  logic        divide_done [3];

  assign numerator_size = acc_q[49] ? 49'(-acc_q) : acc_q[48:0];

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      divide_numerator[unit]   = 64'(numerator_size) << 12;
      divide_denominator[unit] = determinant_q;
      divide_start[unit]       = (store_4 == STORE_NUMERATOR) && (index_4 == 3'(unit));
    end
    if (start_event) begin
      divide_numerator[0]   = 64'd1 << 27;
      divide_denominator[0] = 50'(kx_floor_next);
      divide_start[0]       = 1'b1;
      divide_numerator[1]   = 64'd1 << 27;
      divide_denominator[1] = 50'(ky_floor_next);
      divide_start[1]       = 1'b1;
    end
    if (start_reciprocal) begin
      divide_numerator[2]   = 64'd1 << 39;
      divide_denominator[2] = 50'(mantissa_q);
      divide_start[2]       = 1'b1;
    end
  end

  for (genvar unit = 0; unit < 3; unit++) begin : gen_divider
    gss_fit_divider #(
      .NUM_WIDTH (64),
      .DEN_WIDTH (50),
      .QUO_WIDTH (28)
    ) u_divider (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (divide_start[unit]),
      .numerator   (divide_numerator[unit]),
      .denominator (divide_denominator[unit]),
      .done        (divide_done[unit]),
      .quotient    (quotient[unit])
    );
  end

  // the reciprocals come back while the lanes sweep
  logic shape_pending_q;
  logic reciprocal_pending_q;

  // quotient alignment, one quotient a step: alpha1, alpha2, then alpha0
  logic signed [7:0]  align_shift;
  logic [27:0]        align_quotient;
  logic [71:0]        align_left;
  logic [30:0]        aligned;
  logic signed [31:0] alpha_next;

  assign align_shift    = 8'(shift_b_q) - 8'(shift_a_q) - 8'sd12 + (log_pass_q ? 8'sd16 : 8'sd31 - 8'(exponent_q));
  assign align_quotient = (align_index == 2'd1) ? quotient[1] : (align_index == 2'd2) ? quotient[2] : quotient[0];
  assign align_left     = 72'(align_quotient) << align_shift[5:0];

  always_comb begin
    if (align_shift >= 0)
      aligned = (align_left[71:31] != '0) ? 31'h7FFFFFFF : align_left[30:0];
    else
      aligned = 31'(align_quotient >> (-align_shift));
    alpha_next = numerator_negative_q[align_index] ? -$signed({1'b0, aligned}) : $signed({1'b0, aligned});
  end

  // amplitude level: alpha0 plus the rounded products
  logic signed [37:0] level_sum;

  assign level_sum = 38'(alpha_q[0]) + 38'(store_rounded);

  // level normalisation after a Gauss-Newton step
  logic [5:0]        level_length;
  logic [20:0]       level_shifted;
  logic signed [7:0] exponent_next;

  assign level_length  = bit_length(48'(level_q));
  assign level_shifted = (level_length > 6'd20) ? 21'(38'(level_q) >> (level_length - 6'd20)) : 21'(38'(level_q) << (6'd20 - level_length));
  assign exponent_next = 8'(exponent_q) + 8'(level_length) - 8'sd24;

  // register updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kx_floor             <= '0;
      ky_floor             <= '0;
      kx2_q                <= '0;
      ky2_q                <= '0;
      rkx_q                <= '0;
      rky_q                <= '0;
      reciprocal_q         <= '0;
      gain_x_q             <= '0;
      gain_y_q             <= '0;
      cx_q                 <= '0;
      cy_q                 <= '0;
      mantissa_q           <= '0;
      exponent_q           <= '0;
      failed_q             <= 1'b0;
      b0_q                 <= '0;
      b1_q                 <= '0;
      b2_q                 <= '0;
      a00_q                <= '0;
      a01_q                <= '0;
      a11_q                <= '0;
      a02_q                <= '0;
      a12_q                <= '0;
      a22_q                <= '0;
      shift_a_q            <= '0;
      shift_b_q            <= '0;
      shift_c_q            <= '0;
      determinant_q        <= '0;
      level_q              <= '0;
      centre_x_q           <= '0;
      centre_y_q           <= '0;
      dx_q                 <= '0;
      dy_q                 <= '0;
      u2_q                 <= '0;
      w2_q                 <= '0;
      even_t_q             <= '0;
      odd_t_q              <= '0;
      even_d_q             <= '0;
      odd_d_q              <= '0;
      shape_pending_q      <= 1'b0;
      reciprocal_pending_q <= 1'b0;
      numerator_negative_q <= '0;
      for (int k = 0; k < 3; k++) begin
        diagonal_q[k]     <= '0;
        off_diagonal_q[k] <= '0;
        alpha_q[k]        <= '0;
      end
    end else begin
      // event start
      if (start_event) begin
        kx_floor   <= kx_floor_next;
        ky_floor   <= ky_floor_next;
        cx_q       <= '0;
        cy_q       <= '0;
        failed_q   <= 1'b0;
        centre_x_q <= '0;
        centre_y_q <= '0;
        shape_pending_q <= 1'b1;
      end

      // reciprocals
      if (shape_pending_q && divide_done[0]) begin
        rkx_q           <= quotient[0][21:0];
        rky_q           <= quotient[1][21:0];
        shape_pending_q <= 1'b0;
      end
      if (start_reciprocal)
        reciprocal_pending_q <= 1'b1;
      if (reciprocal_pending_q && divide_done[2]) begin
        reciprocal_q         <= quotient[2][20:0];
        reciprocal_pending_q <= 1'b0;
      end

      // reference point of the next pass
      if (take_centre) begin
        centre_x_q <= 5'((cx_q + 16'sd128) >>> 8);
        centre_y_q <= 4'((cy_q + 12'd128) >> 8);
        dx_q       <= 9'(cx_q - (((cx_q + 16'sd128) >>> 8) <<< 8));
        dy_q       <= 9'($signed({1'b0, cy_q}) - $signed({1'b0, ((cy_q + 12'd128) >> 8) << 8}));
      end

      // block shifts
      if (take_shift_ab) begin
        shift_a_q <= shift_a_next;
        shift_b_q <= shift_b_next;
        if (log_pass_q && (a00_q < (one_row ? 48'sd131072 : 48'sd196608)))
          failed_q <= 1'b1;
      end
      if (take_shift_c)
        shift_c_q <= shift_c_next;

      if (store_4 == STORE_NUMERATOR && index_4 == 3'd0 && determinant_q <= 0)
        failed_q <= 1'b1;

      if (align_now)
        alpha_q[align_index] <= alpha_next;

      if (normalise_level) begin
        if (level_q <= 0)
          failed_q <= 1'b1;
        if (exponent_next < 0) begin
          mantissa_q <= 21'd524288;
          exponent_q <= '0;
        end else if (exponent_next > 8'sd23) begin
          mantissa_q <= 21'd1048575;
          exponent_q <= 5'd23;
        end else begin
          mantissa_q <= level_shifted;
          exponent_q <= exponent_next[4:0];
        end
      end

      if (take_exp) begin
        mantissa_q <= {even_value, 4'd0};
        exponent_q <= level_q[20:16];
      end

      // totals
      if (finish_store_q != STORE_NONE) begin
        case (finish_store_q)
          STORE_FINISH_T0: b0_q <= plain_sum;
          STORE_FINISH_T1: b1_q <= plain_sum;
          STORE_FINISH_G0: a00_q <= plain_sum;
          STORE_FINISH_G1: a01_q <= plain_sum;
          default:         a11_q <= plain_sum;
        endcase
        case (finish_store_q)
          STORE_FINISH_T0: b2_q <= eta_sum;
          STORE_FINISH_T1: ;
          STORE_FINISH_G0: a02_q <= eta_sum;
          STORE_FINISH_G1: a22_q <= eta_sum;
          default:         a12_q <= eta_sum;
        endcase
      end

      if (clear_totals || start_event) begin
        b0_q  <= '0;
        b1_q  <= '0;
        b2_q  <= '0;
        a00_q <= '0;
        a01_q <= '0;
        a11_q <= '0;
        a02_q <= '0;
        a12_q <= '0;
        a22_q <= '0;
      end

      // argument chains
      if (building_q) begin
        if (build_step_q != 5'd12) begin
          even_t_q <= even_t_q + even_d_q;
          odd_t_q  <= odd_t_q + odd_d_q;
          even_d_q <= even_d_q + chain_step;
          odd_d_q  <= odd_d_q + chain_step;
        end
      end

      // products as they complete
      case (store_4)
        STORE_KX2:   kx2_q <= 17'(store_rounded);
        STORE_KY2:   ky2_q <= 17'(store_rounded);
        STORE_GAIN_X: gain_x_q <= 25'(store_rounded);
        STORE_GAIN_Y: gain_y_q <= 25'(store_rounded);
        STORE_COFACTOR: begin
          if (index_4 < 3'd3)
            diagonal_q[index_4[1:0]] <= acc_q[47:0];
          else
            off_diagonal_q[2'(index_4 - 3'd3)] <= off_diagonal_next;
        end
        STORE_DETERMINANT: determinant_q <= acc_q[49:0];
        STORE_NUMERATOR: numerator_negative_q[index_4[1:0]] <= acc_q[49];
        STORE_CX_LOG, STORE_CX_STEP: cx_q <= clamp_scan(cx_next);
        STORE_CY_LOG, STORE_CY_STEP: begin
          if (cy_next < 0)
            cy_q <= '0;
          else if (cy_next > cy_high)
            cy_q <= cy_high[11:0];
          else
            cy_q <= cy_next[11:0];
        end
        STORE_LEVEL: begin
          if (level_sum < 0)
            level_q <= '0;
          else if (level_sum > 38'sd1572863)
            level_q <= 38'(LEVEL_MAX);
          else
            level_q <= level_sum;
        end
        STORE_GAIN:  level_q <= level_sum;
        STORE_U2:    u2_q <= acc_q[26:0];
        STORE_W2:    w2_q <= acc_q[20:0];
        STORE_PX: begin
          odd_t_q  <= acc_q[43:0];
          even_d_q <= (acc_q[43:0] << 1) + (44'(kx2_q) << 17);
          odd_d_q  <= (acc_q[43:0] << 1) + (44'(kx2_q) << 17) + (44'(kx2_q) << 18);
        end
        STORE_PY:    even_d_q <= acc_q[43:0];
        STORE_TX: begin
          even_t_q <= acc_q[43:0];
          odd_t_q  <= odd_t_q + acc_q[43:0];
        end
        STORE_TY:    even_t_q <= acc_q[43:0];
        default: ;
      endcase
    end
  end

  assign failed       = failed_q;
  assign mantissa     = mantissa_q;
  assign exponent     = exponent_q;
  assign centre_scan  = cx_q;
  assign centre_track = cy_q;

endmodule
