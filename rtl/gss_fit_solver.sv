// Arithmetic of the profile fit outside the lanes. One pipelined multiplier
// with an accumulator runs short fixed programs: the shape constants when an
// event is accepted, the finishing of each row with its row factors, the
// block-scaled 3x3 solve with its updates, and the start values of the
// tables, which a builder then fills two columns a cycle.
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
  localparam logic [2:0] PROGRAM_IDLE   = 3'd0;
  localparam logic [2:0] PROGRAM_SETUP  = 3'd1;
  localparam logic [2:0] PROGRAM_FINISH = 3'd2;
  localparam logic [2:0] PROGRAM_SOLVE  = 3'd3;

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
  localparam logic [5:0] SOURCE_RKX2       = 6'd31;
  localparam logic [5:0] SOURCE_RKY2       = 6'd32;
  localparam logic [5:0] SOURCE_CX         = 6'd33;
  localparam logic [5:0] SOURCE_CY         = 6'd34;
  localparam logic [5:0] SOURCE_DX         = 6'd35;
  localparam logic [5:0] SOURCE_DY         = 6'd36;
  localparam logic [5:0] SOURCE_GX         = 6'd37;
  localparam logic [5:0] SOURCE_GY         = 6'd38;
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
  localparam logic [4:0] STORE_RKX2        = 5'd3;
  localparam logic [4:0] STORE_RKY2        = 5'd4;
  localparam logic [4:0] STORE_GX          = 5'd5;
  localparam logic [4:0] STORE_GY          = 5'd6;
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

  // A finishing term is a row sum (40 bits) times a factor of at most one
  // (65,536), rounded by 16 bits, so it lies in [-2^39, 2^39) and takes 40
  // bits, 42 with the offset and 44 with its square. The totals cannot
  // overflow 48 bits.

  function automatic logic [5:0] bit_length(input logic [47:0] value);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (value[bit_index])
        length = 6'(bit_index + 1);
    end
    return length;
  endfunction

  // Only bits 47 to 23 of the magnitudes decide a block shift, since the
  // shift brings the largest magnitude of its group within 23 bits.
  function automatic logic [24:0] magnitude_high(input logic signed [47:0] value);
    return value[47] ? ~value[47:23] : value[47:23];
  endfunction

  function automatic logic [4:0] block_shift(input logic [24:0] joined);
    logic [4:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (joined[bit_index])
        length = 5'(bit_index + 1);
    end
    return length;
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
  logic [2:0] program_q;
  logic [6:0] step_q;
  logic       log_pass_q;
  logic [2:0] rows_q;
  logic       one_row;    // registered with the row count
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
  logic [21:0]        rkx2_q;
  logic [21:0]        rky2_q;
  logic [20:0]        reciprocal_q;
  logic [24:0]        gx_q;
  logic [24:0]        gy_q;
  logic signed [15:0] cx_q;
  logic [11:0]        cy_q;
  logic [20:0]        mantissa_q;
  logic [4:0]         exponent_q;
  logic               failed_q;

  assign kx_floor_next = (fit_kx < SHAPE_FLOOR) ? 17'(SHAPE_FLOOR) : 17'(fit_kx);
  assign ky_floor_next = (fit_ky < SHAPE_FLOOR) ? 17'(SHAPE_FLOOR) : 17'(fit_ky);
  assign kx2           = kx2_q;
  assign ky2 = ky2_q;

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
  logic signed [47:0] cofactor_q [6];
  logic signed [49:0] determinant_q;
  logic [48:0]        numerator_q [3];
  logic [2:0]         numerator_negative_q;
  logic signed [31:0] alpha_q [3];
  logic signed [33:0] level_q;
  logic [16:0]        level_argument_q;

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
  logic signed [43:0] px_q;
  logic signed [43:0] py_q;
  logic [43:0]        tx_q;
  logic [43:0]        ty_q;

  assign u0 = -16'sd3072 - cx_q;
  assign w0 = -$signed({4'd0, cy_q});

  // The level operands are u0 and w0 times 2^9 plus one, formed as
  // (u0 + 2^7) times 2^9 on 17 bits rather than with a 48-bit adder.
  logic signed [16:0] u0_level;
  logic signed [16:0] w0_level;

  assign u0_level = 17'(u0) + 17'sd128;
  assign w0_level = 17'(w0) + 17'sd128;

  // finisher inputs
  logic signed [39:0] finish_sum_q [5];
  logic [16:0]        finish_factor_q;
  logic [16:0]        finish_weight_q;
  logic signed [3:0]  finish_eta_q;

  // row factor tables
  logic [16:0] row_factor_q [5];
  logic [16:0] row_weight_q [5];

  // factors of the row being finished
  logic [16:0] row_factor_now;
  logic [16:0] row_weight_now;

  always_comb begin
    row_factor_now = ONE;
    row_weight_now = ONE;
    for (int r = 0; r < 5; r++) begin
      if (row_index == 3'(r)) begin
        row_factor_now = row_factor_q[r];
        row_weight_now = row_weight_q[r];
      end
    end
  end

  // one-row systems hold the third unknown at zero
  logic signed [47:0] matrix_00;
  logic signed [47:0] matrix_01;
  logic signed [47:0] matrix_11;
  logic signed [47:0] matrix_02;
  logic signed [47:0] matrix_12;
  logic signed [47:0] matrix_22;
  logic signed [47:0] vector_2;

  assign matrix_00 = a00_q;
  assign matrix_01 = a01_q;
  assign matrix_11 = a11_q;
  assign matrix_02 = one_row ? 48'sd0 : a02_q;
  assign matrix_12 = one_row ? 48'sd0 : a12_q;
  assign matrix_22 = one_row ? a00_q : a22_q;
  assign vector_2  = one_row ? 48'sd0 : b2_q;

  logic [4:0] shift_a_next;
  logic [4:0] shift_b_next;
  logic [4:0] shift_c_next;

  assign shift_a_next = block_shift(magnitude_high(matrix_00) | magnitude_high(matrix_01) | magnitude_high(matrix_11) | magnitude_high(matrix_02) | magnitude_high(matrix_12) | magnitude_high(matrix_22));
  assign shift_b_next = block_shift(magnitude_high(b0_q) | magnitude_high(b1_q) | magnitude_high(vector_2));
  assign shift_c_next = block_shift(magnitude_high(cofactor_q[0]) | magnitude_high(cofactor_q[1]) | magnitude_high(cofactor_q[2]));

  // operand fetch: select, then scale by the group's block shift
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
      SOURCE_A00:    return matrix_00;
      SOURCE_A01:    return matrix_01;
      SOURCE_A11:    return matrix_11;
      SOURCE_A02:    return matrix_02;
      SOURCE_A12:    return matrix_12;
      SOURCE_C00:    return cofactor_q[0];
      SOURCE_C11:    return cofactor_q[1];
      SOURCE_C22:    return cofactor_q[2];
      SOURCE_C01:    return cofactor_q[3];
      SOURCE_C02:    return cofactor_q[4];
      SOURCE_C12:    return cofactor_q[5];
      SOURCE_ALPHA1: return 48'(alpha_q[1]);
      SOURCE_ALPHA2: return 48'(alpha_q[2]);
      SOURCE_U0:     return 48'(u0);
      SOURCE_W0:     return 48'(w0);
      SOURCE_U2:     return 48'(u2_q);
      SOURCE_W2:     return 48'(w2_q);
      SOURCE_UL:     return 48'(u0_level) <<< 9;
      SOURCE_WL:     return 48'(w0_level) <<< 9;
      default:       return 48'sd0;
    endcase
  endfunction

  function automatic logic signed [47:0] source_b_value(input logic [5:0] source);
    case (source)
      SOURCE_A00:        return matrix_00;
      SOURCE_A01:        return matrix_01;
      SOURCE_A11:        return matrix_11;
      SOURCE_A02:        return matrix_02;
      SOURCE_A12:        return matrix_12;
      SOURCE_A22:        return matrix_22;
      SOURCE_B0:         return b0_q;
      SOURCE_B1:         return b1_q;
      SOURCE_B2:         return vector_2;
      SOURCE_LOG2E:      return 48'(LOG2E);
      SOURCE_LN2:        return 48'(LN2);
      SOURCE_FACTOR:     return 48'(finish_factor_q);
      SOURCE_WEIGHT:     return 48'(finish_weight_q);
      SOURCE_RKX2:       return 48'(rkx2_q);
      SOURCE_RKY2:       return 48'(rky2_q);
      SOURCE_CX:         return 48'(cx_q);
      SOURCE_CY:         return 48'(cy_q);
      SOURCE_DX:         return 48'(dx_q);
      SOURCE_DY:         return 48'(dy_q);
      SOURCE_GX:         return 48'(gx_q);
      SOURCE_GY:         return 48'(gy_q);
      SOURCE_RECIPROCAL: return 48'(reciprocal_q);
      SOURCE_KX2:        return 48'(kx2_q);
      SOURCE_KY2:        return 48'(ky2_q);
      SOURCE_U0:         return 48'(u0);
      SOURCE_W0:         return 48'(w0);
      default:           return 48'sd0;
    endcase
  endfunction

  // Operand fetch from a registered one-hot select: the value is an AND-OR
  // of the sources, scaled by the block shift of the source's group (A, B
  // or C). Off-diagonal cofactors are scaled by the shift of the diagonal
  // ones, so they are limited to 24 bits, which a positive definite system
  // never needs. The group and the clamp come registered with the select, so
  // no source code is decoded on the way to the multiplier (run route-06).
  // Cofactors are read on the A side only and the vector on the B side
  // only, so each side registers two group bits, and only A clamps.
  function automatic logic [2:0] source_group(input logic [5:0] source);
    return {source >= SOURCE_B0 && source <= SOURCE_B2,
            source >= SOURCE_C00 && source <= SOURCE_C12,
            source >= SOURCE_A00 && source <= SOURCE_A22};
  endfunction

  function automatic logic source_clamped(input logic [5:0] source);
    return source >= SOURCE_C01 && source <= SOURCE_C12;
  endfunction

  function automatic logic signed [47:0] fetch_selected(input logic [47:0] select, input logic [2:0] group,
                                                       input logic clamp, input logic operand_a);
    logic signed [47:0] value;
    logic [4:0]         shift;
    logic signed [47:0] scaled;
    value = '0;
    for (int source = 1; source < 48; source++)
      if (select[source])
        value = value | (operand_a ? source_a_value(6'(source)) : source_b_value(6'(source)));
    shift = ({5{group[0]}} & shift_a_q) | ({5{group[1]}} & shift_c_q) | ({5{group[2]}} & shift_b_q);
    scaled = value >>> shift;
    if (clamp) begin
      if (scaled > 48'sd8388607)
        scaled = 48'sd8388607;
      else if (scaled < -48'sd8388608)
        scaled = -48'sd8388608;
    end
    return scaled;
  endfunction

  // program steps
  typedef struct packed {
    logic issue;
    logic [5:0] source_a;
    logic [5:0] source_b;
    logic negate;
    logic load;
    logic [4:0] store;
    logic [2:0] store_index;
    logic last_step;
    logic take_shift_ab;
    logic take_shift_c;
    logic start_divide;
    logic align_now;
    logic [1:0] align_index;
    logic take_exp;
    logic normalise_level;
    logic start_builder;
    logic start_reciprocal;
    logic clear_totals;
    logic take_centre;
  } step_control_t;

  // What each step of a program does. The operand sources are also decoded
  // from the next step and registered, so the operand fetch starts from
  // flip-flops rather than from the program counter's decoder.
  function automatic step_control_t step_control(input logic [2:0] prog, input logic [6:0] step,
                                                 input logic pass_is_log, input logic pass_is_last);
    step_control_t c;
      c.issue            = 1'b0;
      c.source_a         = SOURCE_ZERO;
      c.source_b         = SOURCE_ZERO;
      c.negate           = 1'b0;
      c.load             = 1'b1;
      c.store            = STORE_NONE;
      c.store_index      = '0;
      c.last_step        = 1'b0;
      c.take_shift_ab   = 1'b0;
      c.take_shift_c    = 1'b0;
      c.start_divide     = 1'b0;
      c.align_now        = 1'b0;
      c.align_index      = '0;
      c.take_exp         = 1'b0;
      c.normalise_level  = 1'b0;
      c.start_builder    = 1'b0;
      c.start_reciprocal = 1'b0;
      c.clear_totals     = 1'b0;
      c.take_centre     = 1'b0;
      case (prog)
        PROGRAM_SETUP: begin
          case (step)
            7'd0: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_KX;
              c.source_b = SOURCE_LOG2E;
              c.store    = STORE_KX2;
            end
            7'd1: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_KY;
              c.source_b = SOURCE_LOG2E;
              c.store    = STORE_KY2;
            end
            7'd5: c.last_step = 1'b1;
            default: ;
          endcase
        end

        PROGRAM_FINISH: begin
          c.issue       = (step <= 7'd4);
          c.source_b    = (step <= 7'd1) ? SOURCE_FACTOR : SOURCE_WEIGHT;
          c.last_step   = (step == 7'd4);
          case (step)
            7'd0: begin
              c.source_a = SOURCE_ROW0;
              c.store    = STORE_FINISH_T0;
            end
            7'd1: begin
              c.source_a = SOURCE_ROW1;
              c.store    = STORE_FINISH_T1;
            end
            7'd2: begin
              c.source_a = SOURCE_ROW2;
              c.store    = STORE_FINISH_G0;
            end
            7'd3: begin
              c.source_a = SOURCE_ROW3;
              c.store    = STORE_FINISH_G1;
            end
            default: begin
              c.source_a = SOURCE_ROW4;
              c.store    = STORE_FINISH_G2;
            end
          endcase
        end

        PROGRAM_SOLVE: begin
          case (step)
            7'd4: c.take_shift_ab = 1'b1;

            // cofactors, two products each
            7'd5: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_A11;
              c.source_b = SOURCE_A22;
            end
            7'd6: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_A12;
              c.source_b    = SOURCE_A12;
              c.negate      = 1'b1;
              c.load        = 1'b0;
              c.store       = STORE_COFACTOR;
              c.store_index = 3'd0;
            end
            7'd7: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_A00;
              c.source_b = SOURCE_A22;
            end
            7'd8: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_A02;
              c.source_b    = SOURCE_A02;
              c.negate      = 1'b1;
              c.load        = 1'b0;
              c.store       = STORE_COFACTOR;
              c.store_index = 3'd1;
            end
            7'd9: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_A00;
              c.source_b = SOURCE_A11;
            end
            7'd10: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_A01;
              c.source_b    = SOURCE_A01;
              c.negate      = 1'b1;
              c.load        = 1'b0;
              c.store       = STORE_COFACTOR;
              c.store_index = 3'd2;
            end
            7'd11: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_A02;
              c.source_b = SOURCE_A12;
            end
            7'd12: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_A01;
              c.source_b    = SOURCE_A22;
              c.negate      = 1'b1;
              c.load        = 1'b0;
              c.store       = STORE_COFACTOR;
              c.store_index = 3'd3;
            end
            7'd13: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_A01;
              c.source_b = SOURCE_A12;
            end
            7'd14: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_A02;
              c.source_b    = SOURCE_A11;
              c.negate      = 1'b1;
              c.load        = 1'b0;
              c.store       = STORE_COFACTOR;
              c.store_index = 3'd4;
            end
            7'd15: begin
              c.issue         = 1'b1;
              c.source_a      = SOURCE_A01;
              c.source_b      = SOURCE_A02;
              c.take_shift_c = 1'b1;
            end
            7'd16: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_A00;
              c.source_b    = SOURCE_A12;
              c.negate      = 1'b1;
              c.load        = 1'b0;
              c.store       = STORE_COFACTOR;
              c.store_index = 3'd5;
            end

            // determinant and numerators, three products each, begun as
            // soon as the diagonal cofactors have set the block shift
            7'd17: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C00;
              c.source_b = SOURCE_A00;
            end
            7'd18: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C01;
              c.source_b = SOURCE_A01;
              c.load     = 1'b0;
            end
            7'd19: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C02;
              c.source_b = SOURCE_A02;
              c.load     = 1'b0;
              c.store    = STORE_DETERMINANT;
            end
            7'd20: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C00;
              c.source_b = SOURCE_B0;
            end
            7'd21: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C01;
              c.source_b = SOURCE_B1;
              c.load     = 1'b0;
            end
            7'd22: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C02;
              c.source_b = SOURCE_B2;
              c.load     = 1'b0;
              c.store    = STORE_NUMERATOR;
              c.store_index = 3'd0;
            end
            7'd23: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C01;
              c.source_b = SOURCE_B0;
            end
            7'd24: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C11;
              c.source_b = SOURCE_B1;
              c.load     = 1'b0;
            end
            7'd25: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C12;
              c.source_b = SOURCE_B2;
              c.load     = 1'b0;
              c.store    = STORE_NUMERATOR;
              c.store_index = 3'd1;
            end
            7'd26: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C02;
              c.source_b = SOURCE_B0;
            end
            7'd27: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C12;
              c.source_b = SOURCE_B1;
              c.load     = 1'b0;
            end
            7'd28: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_C22;
              c.source_b = SOURCE_B2;
              c.load     = 1'b0;
              c.store    = STORE_NUMERATOR;
              c.store_index = 3'd2;
            end

            // centre gains for this pass
            7'd29: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_RKX;
              c.source_b = pass_is_log ? SOURCE_LN2 : SOURCE_RECIPROCAL;
              c.store    = pass_is_log ? STORE_RKX2 : STORE_GX;
            end
            7'd30: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_RKY;
              c.source_b = pass_is_log ? SOURCE_LN2 : SOURCE_RECIPROCAL;
              c.store    = pass_is_log ? STORE_RKY2 : STORE_GY;
            end
            7'd31: c.clear_totals = 1'b1;
            7'd33: c.start_divide = 1'b1;

            // quotients into alphas, then the centre updates
            7'd48: begin
              c.align_now   = 1'b1;
              c.align_index = 2'd1;
            end
            7'd49: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_ALPHA1;
              c.source_b    = pass_is_log ? SOURCE_RKX2 : SOURCE_GX;
              c.store       = pass_is_log ? STORE_CX_LOG : STORE_CX_STEP;
              c.align_now   = 1'b1;
              c.align_index = 2'd2;
            end
            7'd50: begin
              c.issue       = 1'b1;
              c.source_a    = SOURCE_ALPHA2;
              c.source_b    = pass_is_log ? SOURCE_RKY2 : SOURCE_GY;
              c.store       = pass_is_log ? STORE_CY_LOG : STORE_CY_STEP;
              c.align_now   = 1'b1;
              c.align_index = 2'd0;
            end
            7'd51: begin
              c.issue    = !pass_is_log;
              c.source_a = SOURCE_ALPHA1;
              c.source_b = SOURCE_DX;
            end
            7'd52: begin
              c.issue    = !pass_is_log;
              c.source_a = SOURCE_ALPHA2;
              c.source_b = SOURCE_DY;
              c.load     = 1'b0;
              c.store    = STORE_GAIN;
            end

            // The start values of the next tables are formed as soon as the
            // centres are final, while the amplitude is still being updated.
            7'd54: begin
              c.issue    = 1'b1;
              c.source_a = SOURCE_U0;
              c.source_b = SOURCE_U0;
              c.store    = STORE_U2;
            end
            7'd55: begin
              c.issue        = 1'b1;
              c.source_a     = pass_is_log ? SOURCE_ALPHA1 : SOURCE_W0;
              c.source_b     = pass_is_log ? SOURCE_CX : SOURCE_W0;
              c.store        = pass_is_log ? STORE_NONE : STORE_W2;
              c.take_centre = !pass_is_log;
            end
            7'd56: begin
              c.issue    = 1'b1;
              c.source_a = pass_is_log ? SOURCE_ALPHA2 : SOURCE_UL;
              c.source_b = pass_is_log ? SOURCE_CY : SOURCE_KX2;
              c.load     = !pass_is_log;
              c.store    = pass_is_log ? STORE_LEVEL : STORE_PX;
            end
            7'd57: begin
              c.issue           = 1'b1;
              c.source_a        = pass_is_log ? SOURCE_W0 : SOURCE_WL;
              c.source_b        = pass_is_log ? SOURCE_W0 : SOURCE_KY2;
              c.store           = pass_is_log ? STORE_W2 : STORE_PY;
              c.take_centre    = pass_is_log;
              c.normalise_level = !pass_is_log;
              c.last_step       = !pass_is_log && pass_is_last;
            end
            7'd58: begin
              c.issue            = pass_is_log;
              c.source_a         = SOURCE_UL;
              c.source_b         = SOURCE_KX2;
              c.store            = STORE_PX;
              c.start_reciprocal = !pass_is_log;
            end
            7'd59: begin
              c.issue    = 1'b1;
              c.source_a = pass_is_log ? SOURCE_WL : SOURCE_U2;
              c.source_b = pass_is_log ? SOURCE_KY2 : SOURCE_KX2;
              c.store    = pass_is_log ? STORE_PY : STORE_TX;
            end
            7'd60: begin
              c.issue    = !pass_is_log;
              c.source_a = SOURCE_W2;
              c.source_b = SOURCE_KY2;
              c.store    = STORE_TY;
            end
            7'd61: begin
              c.issue    = pass_is_log;
              c.source_a = SOURCE_U2;
              c.source_b = SOURCE_KX2;
              c.store    = STORE_TX;
            end
            7'd62: begin
              c.issue    = pass_is_log;
              c.source_a = SOURCE_W2;
              c.source_b = SOURCE_KY2;
              c.store    = STORE_TY;
            end
            7'd63: c.take_exp = pass_is_log;
            7'd64: c.start_reciprocal = pass_is_log;
            7'd67: c.start_builder = 1'b1;
            7'd83: c.last_step = 1'b1;
            default: ;
          endcase
        end

        default: ;
      endcase
    return c;
  endfunction

  logic       issue;
  // Each operand's source as a one-hot select, with the block shift group
  // and the clamp that go with it, registered from the next step
  logic [47:0] select_a_q;
  logic [47:0] select_b_q;
  logic [1:0]  group_a_q;
  logic [1:0]  group_b_q;
  logic        clamp_a_q;
  logic       negate;
  logic       load;
  logic [4:0] store;
  logic [2:0] store_index;
  logic       last_step;
  logic       take_shift_ab;
  logic       take_shift_c;
  logic       start_divide;
  // the alignment steps, registered from the next step like the sources
  logic       align_now;
  logic [1:0] align_index;
  logic       take_exp;
  logic       normalise_level;
  logic       start_builder;
  logic       start_reciprocal;
  logic       clear_totals;
  logic       take_centre;

  step_control_t control_now;
  step_control_t control_next;
  assign control_now = step_control(program_q, step_q, log_pass_q, last_pass);
  assign issue = control_now.issue;
  assign negate = control_now.negate;
  assign load = control_now.load;
  assign store = control_now.store;
  assign store_index = control_now.store_index;
  assign last_step = control_now.last_step;
  assign take_shift_ab = control_now.take_shift_ab;
  assign take_shift_c = control_now.take_shift_c;
  assign start_divide = control_now.start_divide;
  assign take_exp = control_now.take_exp;
  assign normalise_level = control_now.normalise_level;
  assign start_builder = control_now.start_builder;
  assign start_reciprocal = control_now.start_reciprocal;
  assign clear_totals = control_now.clear_totals;
  assign take_centre = control_now.take_centre;

  // next program state
  logic [2:0] program_d;
  logic [6:0] step_d;
  logic       log_pass_d;

  always_comb begin
    program_d  = program_q;
    step_d     = step_q;
    log_pass_d = log_pass_q;
    if (start_event) begin
      program_d = PROGRAM_SETUP;
      step_d    = '0;
    end else if (row_done) begin
      program_d = PROGRAM_FINISH;
      step_d    = '0;
    end else if (start_solve) begin
      program_d  = PROGRAM_SOLVE;
      step_d     = '0;
      log_pass_d = log_pass;
    end else if (last_step) begin
      program_d = PROGRAM_IDLE;
      step_d    = '0;
    end else if (program_q != PROGRAM_IDLE) begin
      step_d = step_q + 1'b1;
    end
  end

  // The sources of the step that comes next, ready at its start
  assign control_next = step_control(program_d, step_d, log_pass_d, last_pass);

  logic [2:0] group_next_a;
  logic [2:0] group_next_b;

  assign group_next_a = source_group(control_next.source_a);
  assign group_next_b = source_group(control_next.source_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_q  <= PROGRAM_IDLE;
      step_q     <= '0;
      log_pass_q <= 1'b0;
      rows_q     <= '0;
      one_row    <= 1'b0;
      select_a_q <= 48'd1;
      select_b_q <= 48'd1;
      group_a_q  <= '0;
      group_b_q  <= '0;
      clamp_a_q  <= 1'b0;
      align_now  <= 1'b0;
      align_index <= '0;
    end else begin
      program_q  <= program_d;
      step_q     <= step_d;
      log_pass_q <= log_pass_d;
      select_a_q <= 48'd1 << control_next.source_a;
      select_b_q <= 48'd1 << control_next.source_b;
      group_a_q  <= group_next_a[1:0];
      group_b_q  <= {group_next_b[2], group_next_b[0]};
      clamp_a_q  <= source_clamped(control_next.source_a);
      align_now  <= control_next.align_now;
      align_index <= control_next.align_index;
      if (start_event) begin
        rows_q  <= rows;
        one_row <= (rows == 3'd1);
      end
    end
  end

  // multiplier pipeline: operands, partial products, product, accumulator
  logic signed [39:0] raw_a;
  logic signed [25:0] raw_b;
  logic signed [39:0] mac_a_q;
  logic signed [25:0] mac_b_q;
  logic signed [48:0] partial_0_q;
  logic signed [48:0] partial_1_q;
  logic signed [47:0] partial_2_q;
  logic signed [66:0] product_q;
  logic signed [66:0] acc_q;

  always_comb begin
    raw_a = 40'(fetch_selected(select_a_q, {1'b0, group_a_q}, clamp_a_q, 1'b1));
    raw_b = 26'(fetch_selected(select_b_q, {group_b_q[1], 1'b0, group_b_q[0]}, 1'b0, 1'b0));
  end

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
  logic              eta_negative_4;
  logic              eta_single_4;
  logic              eta_double_4;
  logic              eta_quad_4;
  logic [5:0]        round_select_4;

  // The row offset reaches the finisher as its size, decoded into the
  // multiples that form it, and the store's rounding shift as a one-hot
  // select, both registered a stage ahead so that no decoder drives the
  // wide selects of the store stage.
  localparam int SHIFT_8  = 0;
  localparam int SHIFT_9  = 1;
  localparam int SHIFT_16 = 2;
  localparam int SHIFT_17 = 3;
  localparam int SHIFT_20 = 4;
  localparam int SHIFT_30 = 5;
  localparam logic [5:0] ROUND_16 = 6'd1 << SHIFT_16;

  function automatic logic [5:0] round_select(input logic [4:0] destination);
    case (destination)
      STORE_GAIN:                   return 6'd1 << SHIFT_8;
      STORE_LEVEL:                  return 6'd1 << SHIFT_9;
      STORE_GX, STORE_GY:           return 6'd1 << SHIFT_17;
      STORE_CX_LOG, STORE_CY_LOG:   return 6'd1 << SHIFT_20;
      STORE_CX_STEP, STORE_CY_STEP: return 6'd1 << SHIFT_30;
      default:                      return ROUND_16;
    endcase
  endfunction

  logic [2:0] eta_size_3;

  assign eta_size_3 = eta_3[3] ? 3'(-eta_3) : eta_3[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_a_q     <= '0;
      mac_b_q     <= '0;
      partial_0_q <= '0;
      partial_1_q <= '0;
      partial_2_q <= '0;
      product_q   <= '0;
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
      eta_negative_4 <= 1'b0;
      eta_single_4   <= 1'b0;
      eta_double_4   <= 1'b0;
      eta_quad_4     <= 1'b0;
      round_select_4 <= ROUND_16;
    end else begin
      mac_a_q     <= raw_a;
      mac_b_q     <= raw_b;
      store_1     <= issue ? store : STORE_NONE;
      index_1     <= store_index;
      negate_1    <= negate;
      load_1      <= load;
      issue_1     <= issue;
      eta_1       <= finish_eta_q;

      partial_0_q <= 49'(mac_a_q * $signed({1'b0, mac_b_q[8:0]}));
      partial_1_q <= 49'(mac_a_q * $signed({1'b0, mac_b_q[17:9]}));
      partial_2_q <= 48'(mac_a_q * $signed(mac_b_q[25:18]));
      store_2     <= store_1;
      index_2     <= index_1;
      negate_2    <= negate_1;
      load_2      <= load_1;
      issue_2     <= issue_1;
      eta_2       <= eta_1;

      product_q   <= 67'(partial_0_q) + (67'(partial_1_q) <<< 9) + (67'(partial_2_q) <<< 18);
      store_3     <= store_2;
      index_3     <= index_2;
      negate_3    <= negate_2;
      load_3      <= load_2;
      issue_3     <= issue_2;
      eta_3       <= eta_2;

      store_4     <= store_3;
      index_4     <= index_3;
      eta_negative_4 <= eta_3[3];
      eta_single_4   <= (eta_size_3 == 3'd1) || (eta_size_3 == 3'd3);
      eta_double_4   <= (eta_size_3 == 3'd2) || (eta_size_3 == 3'd3);
      eta_quad_4     <= (eta_size_3 == 3'd4);
      round_select_4 <= round_select(store_3);
    end
  end

  // Rounded accumulator for the store in progress. Adding half an LSB and
  // shifting equals shifting and adding the first bit shifted out, which
  // needs a 48-bit incrementer only.
  logic signed [47:0] acc_shifted;
  logic               round_bit;
  logic signed [47:0] store_rounded;

  logic signed [47:0] shifted_8;
  logic signed [47:0] shifted_9;
  logic signed [47:0] shifted_16;
  logic signed [47:0] shifted_17;
  logic signed [47:0] shifted_20;
  logic signed [47:0] shifted_30;

  assign shifted_8  = 48'(acc_q >>> 8);
  assign shifted_9  = 48'(acc_q >>> 9);
  assign shifted_16 = 48'(acc_q >>> 16);
  assign shifted_17 = 48'(acc_q >>> 17);
  assign shifted_20 = 48'(acc_q >>> 20);
  assign shifted_30 = 48'(acc_q >>> 30);

  always_comb begin
    acc_shifted = ({48{round_select_4[SHIFT_8]}} & shifted_8)
                | ({48{round_select_4[SHIFT_9]}} & shifted_9)
                | ({48{round_select_4[SHIFT_16]}} & shifted_16)
                | ({48{round_select_4[SHIFT_17]}} & shifted_17)
                | ({48{round_select_4[SHIFT_20]}} & shifted_20)
                | ({48{round_select_4[SHIFT_30]}} & shifted_30);
    round_bit   = (round_select_4[SHIFT_8] & acc_q[7])
                | (round_select_4[SHIFT_9] & acc_q[8])
                | (round_select_4[SHIFT_16] & acc_q[15])
                | (round_select_4[SHIFT_17] & acc_q[16])
                | (round_select_4[SHIFT_20] & acc_q[19])
                | (round_select_4[SHIFT_30] & acc_q[29]);
  end

  assign store_rounded = 48'(acc_shifted) + 48'(round_bit);

  logic signed [47:0] round_16;
  logic [24:0]        round_17;

  assign round_16 = store_rounded;
  assign round_17 = 25'(store_rounded);

  // stores into the results
  logic               rounded_within_20;
  logic               rounded_within_33;
  logic signed [21:0] cx_next;
  logic signed [21:0] cy_next;
  logic signed [34:0] gain_sum;
  logic signed [34:0] level_sum;
  logic signed [35:0] level_excess;
  logic signed [47:0] level_rounded;
  logic [15:0]        level_negated;
  logic signed [47:0] cy_high;

  // finishing stores as a one-hot select of the totals
  localparam int FINISH_T0 = 0;
  localparam int FINISH_T1 = 1;
  localparam int FINISH_G0 = 2;
  localparam int FINISH_G1 = 3;
  localparam int FINISH_G2 = 4;

  // Finishing terms with the row offset and its square, registered ahead
  // of the totals. Every finishing store rounds by 16 bits, so the terms
  // are formed from the accumulator directly, each as the sum of the
  // multiples of the unrounded term and of its round bit. That is one
  // carry-save addition where an incrementer and an adder would follow each
  // other, and the totals need only one adder each.
  logic [4:0]         finish_hot_q;
  logic signed [39:0] finish_plain_q;
  logic signed [41:0] finish_eta_term_q;
  logic signed [43:0] finish_square_term_q;
  logic               finish_negative_q;
  logic signed [43:0] finish_high;
  logic               finish_round;
  logic signed [41:0] eta_single_term;
  logic signed [41:0] eta_double_term;
  logic [2:0]         eta_round_term;
  logic signed [43:0] square_single_term;
  logic signed [43:0] square_eight_term;
  logic [4:0]         square_round_term;

  assign finish_high  = acc_q[59:16];
  assign finish_round = acc_q[15];

  // size 1 to 4: one, two, two plus one or four times
  assign eta_single_term = eta_single_4 ? 42'(finish_high) : 42'sd0;
  assign eta_double_term = eta_double_4 ? 42'(finish_high <<< 1) : eta_quad_4 ? 42'(finish_high <<< 2) : 42'sd0;
  assign eta_round_term  = {eta_quad_4 & finish_round, eta_double_4 & finish_round, eta_single_4 & finish_round};

  // square 1, 4, 9 or 16: one, four, eight plus one or sixteen times
  assign square_single_term = eta_single_4 ? finish_high : 44'sd0;
  assign square_eight_term  = (eta_double_4 && !eta_single_4) ? (finish_high <<< 2)
                            : (eta_single_4 && eta_double_4) ? (finish_high <<< 3)
                            : eta_quad_4 ? (finish_high <<< 4)
                            : 44'sd0;
  assign square_round_term  = {eta_quad_4 & finish_round,
                               eta_single_4 & eta_double_4 & finish_round,
                               eta_double_4 & !eta_single_4 & finish_round,
                               1'b0,
                               eta_single_4 & finish_round};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_hot_q         <= '0;
      finish_negative_q    <= 1'b0;
      finish_plain_q       <= '0;
      finish_eta_term_q    <= '0;
      finish_square_term_q <= '0;
    end else begin
      for (int k = 0; k < 5; k++)
        finish_hot_q[k]    <= (store_4 == STORE_FINISH_T0 + 5'(k));
      finish_negative_q    <= eta_negative_4;
      finish_plain_q       <= acc_q[55:16] + 40'(finish_round);
      finish_eta_term_q    <= eta_single_term + eta_double_term + 42'(eta_round_term);
      finish_square_term_q <= square_single_term + square_eight_term + 44'(square_round_term);
    end
  end

  // A log pass stores the new centre, a Gauss-Newton step adds to it. The
  // centres clamp within a few thousand and the level within 2^21, so a
  // rounded value beyond 2^20 (2^33 for the level) decides the clamp by its
  // sign alone, and the sums need 22 (35) bits.
  assign rounded_within_20 = (store_rounded[47:20] == '0) || (store_rounded[47:20] == '1);
  assign rounded_within_33 = (level_rounded[47:33] == '0) || (level_rounded[47:33] == '1);
  assign cx_next   = 22'(store_rounded) + ((store_4 == STORE_CX_STEP) ? 22'(cx_q) : 22'sd0);
  assign cy_next   = 22'(store_rounded) + ((store_4 == STORE_CY_STEP) ? 22'($signed({1'b0, cy_q})) : 22'sd0);
  // The gain and level sums are both formed, each with its own shift and
  // the round bit as a third operand, and the store selects between them.
  assign gain_sum      = 35'(alpha_q[0]) + 35'(shifted_8) + 35'(acc_q[7]);
  assign level_sum     = 35'(alpha_q[0]) + 35'(shifted_9) + 35'(acc_q[8]);

  // The upper clamp is decided by the sign of a second sum with the bound
  // taken off, formed beside the level sum rather than compared after it.
  // It is read only when the rounded value lies within 2^33, where neither
  // sum wraps.
  assign level_excess  = 36'(alpha_q[0]) + 36'($signed(shifted_9[34:0])) + 36'(acc_q[8]) - 36'sd1572864;
  assign level_rounded = shifted_9 + 48'(acc_q[8]);

  // The amplitude's exponential takes one minus the level's fraction, and
  // it is read only after a level store. That argument is registered at the
  // level store from the low 16 bits of the level sum, negated as the
  // inverses plus two less the round bit, so the exponential starts from a
  // register and no negation follows the store.
  assign level_negated = ~alpha_q[0][15:0] + ~shifted_9[15:0] + {14'd0, !acc_q[8], acc_q[8]};
  assign cy_high   = 48'({rows_q - 3'd1, 8'd0});

  // builder: two column chains (even and odd x) and one row chain, which
  // gives the row factors F and then, run again, the row weights F2
  logic        building_q;
  // a copy of building_q that only selects the even argument
  logic        even_chain_q;
  logic [3:0]  build_step_q;
  logic        factor_twice_q;
  logic [43:0] even_t_q;
  logic [43:0] odd_t_q;
  logic [43:0] even_d_q;
  logic [43:0] odd_d_q;
  logic [43:0] row_t_q;
  logic [43:0] row_d_q;
  logic [43:0] column_step;
  logic [43:0] row_step;

  assign building    = building_q;
  assign column_step = 44'(kx2_q) << 19;
  assign row_step    = 44'(ky2_q) << 17;

  // The chains start from tx_q and ty_q, which hold their start values
  // plus half an argument LSB, so every chain value carries its rounding
  // and the argument is a plain shift. An argument beyond 21 bits gives
  // the whole part 31, and any whole part from 17 up gives zero whatever
  // the fraction, so only the whole part saturates and the table index
  // comes straight from the chain's bits.
  function automatic logic [20:0] argument(input logic [43:0] value, input logic twice);
    logic [28:0] scaled;
    logic        saturated;
    scaled    = twice ? {value[43:16], 1'b0} : {1'b0, value[43:16]};
    saturated = (scaled[28:21] != '0);
    return {saturated ? 5'd31 : scaled[20:16], scaled[15:0]};
  endfunction

  logic [20:0] even_argument;
  logic [20:0] odd_argument;
  logic [20:0] factor_argument;
  logic [16:0] even_value;
  logic [16:0] odd_value;
  logic [16:0] factor_value;
  logic [20:0] level_argument;

  assign level_argument  = 21'(level_argument_q);
  assign even_argument   = even_chain_q ? argument(even_t_q, 1'b0) : level_argument;
  assign odd_argument    = argument(odd_t_q, 1'b0);
  assign factor_argument = argument(row_t_q, factor_twice_q);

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

  gss_fit_exp u_exp_factor (
    .clk      (clk),
    .rst_n    (rst_n),
    .argument (factor_argument),
    .value    (factor_value)
  );

  // table writes two cycles behind the arguments
  logic       write_1_q;
  logic       write_2_q;
  logic [3:0] write_step_1_q;
  logic [3:0] write_step_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_1_q      <= 1'b0;
      write_2_q      <= 1'b0;
      write_step_1_q <= '0;
      write_step_2_q <= '0;
    end else begin
      write_1_q      <= building_q;
      write_2_q      <= write_1_q;
      write_step_1_q <= build_step_q;
      write_step_2_q <= write_step_1_q;
    end
  end

  // dividers
  logic [63:0] divide_numerator [3];
  logic [49:0] divide_denominator [3];
  logic        divide_start [3];
  logic [27:0] quotient [3];
  logic        divide_done [3];

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      divide_numerator[unit]   = 64'(numerator_q[unit]) << 12;
      divide_denominator[unit] = determinant_q;
      divide_start[unit]       = start_divide;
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
      .scan_en     (scan_en),
      .start       (divide_start[unit]),
      .numerator   (divide_numerator[unit]),
      .denominator (divide_denominator[unit]),
      .done        (divide_done[unit]),
      .quotient    (quotient[unit])
    );
  end

  // The shape reciprocals and the amplitude reciprocal come back while the
  // lanes sweep, so they are taken from the divider done pulses.
  logic shape_pending_q;
  logic reciprocal_pending_q;

  // Quotient alignment, one quotient a step: alpha1, alpha2, then alpha0.
  // A left shift saturates once the quotient's length and the shift pass 31
  // bits. The shift lies between -29 and 44 from the ranges of the block
  // shifts and the exponent.
  logic signed [7:0]  align_shift;
  logic [7:0]         align_right;
  logic [27:0]        align_quotient;
  logic [5:0]         quotient_length;
  logic [30:0]        aligned;
  logic signed [31:0] alpha_next;

  // The shift is formed every cycle from registers that hold still for
  // the whole solve ahead of the alignment steps (the block shifts from step
  // 4, the exponent from the pass before), so a registered copy is exact.
  logic signed [7:0] align_shift_next;

  assign align_shift_next = 8'(shift_b_q) - 8'(shift_a_q) - 8'sd12 + (log_pass_q ? 8'sd16 : 8'sd31 - 8'(exponent_q));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      align_shift <= '0;
    else
      align_shift <= align_shift_next;

  assign align_right     = 8'(-align_shift);
  assign align_quotient  = (align_index == 2'd1) ? quotient[1] : (align_index == 2'd2) ? quotient[2] : quotient[0];
  assign quotient_length = bit_length(48'(align_quotient));

  always_comb begin
    if (align_shift < 0)
      aligned = (align_right >= 8'd28) ? '0 : 31'(align_quotient >> align_right[4:0]);
    else if ((align_quotient != '0) && (7'(align_shift) + 7'(quotient_length) > 7'd31))
      aligned = 31'h7FFFFFFF;
    else
      aligned = 31'(align_quotient) << align_shift[4:0];
    alpha_next = numerator_negative_q[align_index] ? -$signed({1'b0, aligned}) : $signed({1'b0, aligned});
  end

  // level normalisation after a Gauss-Newton step
  logic [5:0]        level_length;
  logic [20:0]       level_shifted;
  logic signed [7:0] exponent_next;

  assign level_length  = bit_length(48'(level_q));
  assign level_shifted = (level_length > 6'd20) ? 21'(34'(level_q) >> (level_length - 6'd20)) : 21'(34'(level_q) << (6'd20 - level_length));
  assign exponent_next = 8'(exponent_q) + 8'(level_length) - 8'sd24;

  // Register groups with one write condition each are clocked by their own
  // gate, so they need no hold multiplexers. Where the original order of
  // writes gave a store priority over the event start, the data select
  // keeps that priority.
  localparam int GATE_EVENT      = 0;
  localparam int GATE_CX         = 1;
  localparam int GATE_CY         = 2;
  localparam int GATE_CENTRE     = 3;
  localparam int GATE_OFFSET     = 4;
  localparam int GATE_SHAPE      = 5;
  localparam int GATE_RECIPROCAL = 6;
  localparam int GATE_FINISH     = 7;
  localparam int GATE_MANTISSA   = 8;
  localparam int GATE_LEVEL      = 9;
  localparam int GATE_DETERMINANT = 10;
  localparam int GATE_KX2        = 11;
  localparam int GATE_KY2        = 12;
  localparam int GATE_RKX2       = 13;
  localparam int GATE_RKY2       = 14;
  localparam int GATE_GX         = 15;
  localparam int GATE_GY         = 16;
  localparam int GATE_U2         = 17;
  localparam int GATE_W2         = 18;
  localparam int GATE_PX         = 19;
  localparam int GATE_PY         = 20;
  localparam int GATE_TX         = 21;
  localparam int GATE_TY         = 22;
  localparam int GATE_B0         = 23;
  localparam int GATE_B1         = 24;
  localparam int GATE_B2         = 25;
  localparam int GATE_A00        = 26;
  localparam int GATE_A01        = 27;
  localparam int GATE_A11        = 28;
  localparam int GATE_A02        = 29;
  localparam int GATE_A12        = 30;
  localparam int GATE_A22        = 31;
  localparam int GATE_COFACTOR   = 32;
  localparam int GATE_NUMERATOR  = 38;
  localparam int GATE_ALPHA      = 41;
  localparam int GATE_ACC        = 44;
  localparam int GATE_BUILDER    = 45;
  localparam int GATE_COLUMN     = 46;
  localparam int GATE_ROW_TABLE  = 47;
  localparam int GATE_COUNT      = 48;

  logic [GATE_COUNT-1:0] gate_enable;
  logic [GATE_COUNT-1:0] gate_clk;
  logic                  clear_pass;

  assign clear_pass = clear_totals || start_event;

  always_comb begin
    gate_enable                   = '0;
    gate_enable[GATE_EVENT]       = start_event;
    gate_enable[GATE_CX]          = start_event || (store_4 == STORE_CX_LOG) || (store_4 == STORE_CX_STEP);
    gate_enable[GATE_CY]          = start_event || (store_4 == STORE_CY_LOG) || (store_4 == STORE_CY_STEP);
    gate_enable[GATE_CENTRE]      = start_event || take_centre;
    gate_enable[GATE_OFFSET]      = take_centre;
    gate_enable[GATE_SHAPE]       = shape_pending_q && divide_done[0];
    gate_enable[GATE_RECIPROCAL]  = reciprocal_pending_q && divide_done[2];
    gate_enable[GATE_FINISH]      = row_done;
    gate_enable[GATE_MANTISSA]    = normalise_level || take_exp;
    gate_enable[GATE_LEVEL]       = (store_4 == STORE_LEVEL) || (store_4 == STORE_GAIN);
    gate_enable[GATE_DETERMINANT] = (store_4 == STORE_DETERMINANT);
    gate_enable[GATE_KX2]         = (store_4 == STORE_KX2);
    gate_enable[GATE_KY2]         = (store_4 == STORE_KY2);
    gate_enable[GATE_RKX2]        = (store_4 == STORE_RKX2);
    gate_enable[GATE_RKY2]        = (store_4 == STORE_RKY2);
    gate_enable[GATE_GX]          = (store_4 == STORE_GX);
    gate_enable[GATE_GY]          = (store_4 == STORE_GY);
    gate_enable[GATE_U2]          = (store_4 == STORE_U2);
    gate_enable[GATE_W2]          = (store_4 == STORE_W2);
    gate_enable[GATE_PX]          = (store_4 == STORE_PX);
    gate_enable[GATE_PY]          = (store_4 == STORE_PY);
    gate_enable[GATE_TX]          = (store_4 == STORE_TX);
    gate_enable[GATE_TY]          = (store_4 == STORE_TY);
    gate_enable[GATE_B0]          = clear_pass || finish_hot_q[FINISH_T0];
    gate_enable[GATE_B1]          = clear_pass || finish_hot_q[FINISH_T1];
    gate_enable[GATE_B2]          = clear_pass || finish_hot_q[FINISH_T0];
    gate_enable[GATE_A00]         = clear_pass || finish_hot_q[FINISH_G0];
    gate_enable[GATE_A01]         = clear_pass || finish_hot_q[FINISH_G1];
    gate_enable[GATE_A11]         = clear_pass || finish_hot_q[FINISH_G2];
    gate_enable[GATE_A02]         = clear_pass || finish_hot_q[FINISH_G0];
    gate_enable[GATE_A12]         = clear_pass || finish_hot_q[FINISH_G1];
    gate_enable[GATE_A22]         = clear_pass || finish_hot_q[FINISH_G0];
    for (int k = 0; k < 6; k++)
      gate_enable[GATE_COFACTOR + k] = (store_4 == STORE_COFACTOR) && (index_4 == 3'(k));
    for (int k = 0; k < 3; k++) begin
      gate_enable[GATE_NUMERATOR + k] = (store_4 == STORE_NUMERATOR) && (index_4[1:0] == 2'(k));
      gate_enable[GATE_ALPHA + k]     = align_now && (align_index == 2'(k));
    end
    gate_enable[GATE_ACC]         = issue_3;
    gate_enable[GATE_BUILDER]     = start_builder || building_q;
    gate_enable[GATE_COLUMN]      = write_2_q;
    gate_enable[GATE_ROW_TABLE]   = write_2_q && (write_step_2_q < 4'd10);
  end

  for (genvar gate = 0; gate < GATE_COUNT; gate++) begin : gen_gate
    gss_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (gate_enable[gate]),
      .scan_en   (scan_en),
      .gated_clk (gate_clk[gate])
    );
  end

  function automatic logic [11:0] clamp_track(input logic signed [47:0] value, input logic signed [47:0] high);
    if (value < 0)
      return '0;
    else if (value > high)
      return high[11:0];
    else
      return value[11:0];
  endfunction

  // shared adders of the pass totals: one for the plain terms, one for the
  // terms with the row offset and one for those with its square
  logic signed [47:0] plain_total;
  logic signed [47:0] offset_total;
  logic signed [47:0] plain_sum;
  logic signed [47:0] offset_sum;
  logic signed [47:0] square_sum;

  always_comb begin
    plain_total  = ({48{finish_hot_q[FINISH_T0]}} & b0_q)
                 | ({48{finish_hot_q[FINISH_T1]}} & b1_q)
                 | ({48{finish_hot_q[FINISH_G0]}} & a00_q)
                 | ({48{finish_hot_q[FINISH_G1]}} & a01_q)
                 | ({48{finish_hot_q[FINISH_G2]}} & a11_q);
    offset_total = ({48{finish_hot_q[FINISH_T0]}} & b2_q)
                 | ({48{finish_hot_q[FINISH_G0]}} & a02_q)
                 | ({48{finish_hot_q[FINISH_G1]}} & a12_q);
  end

  // a negative offset subtracts its term, as the inverse plus a carry in
  logic signed [47:0] offset_term;

  assign offset_term = 48'(finish_eta_term_q) ^ {48{finish_negative_q}};
  assign plain_sum   = plain_total + 48'(finish_plain_q);
  assign offset_sum  = offset_total + offset_term + 48'(finish_negative_q);
  assign square_sum = a22_q + 48'(finish_square_term_q);

  // pass totals, a cycle after the finishing products complete
  always_ff @(posedge gate_clk[GATE_B0] or negedge rst_n)
    if (!rst_n)
      b0_q <= '0;
    else
      b0_q <= clear_pass ? '0 : plain_sum;

  always_ff @(posedge gate_clk[GATE_B1] or negedge rst_n)
    if (!rst_n)
      b1_q <= '0;
    else
      b1_q <= clear_pass ? '0 : plain_sum;

  always_ff @(posedge gate_clk[GATE_B2] or negedge rst_n)
    if (!rst_n)
      b2_q <= '0;
    else
      b2_q <= clear_pass ? '0 : offset_sum;

  always_ff @(posedge gate_clk[GATE_A00] or negedge rst_n)
    if (!rst_n)
      a00_q <= '0;
    else
      a00_q <= clear_pass ? '0 : plain_sum;

  always_ff @(posedge gate_clk[GATE_A01] or negedge rst_n)
    if (!rst_n)
      a01_q <= '0;
    else
      a01_q <= clear_pass ? '0 : plain_sum;

  always_ff @(posedge gate_clk[GATE_A11] or negedge rst_n)
    if (!rst_n)
      a11_q <= '0;
    else
      a11_q <= clear_pass ? '0 : plain_sum;

  always_ff @(posedge gate_clk[GATE_A02] or negedge rst_n)
    if (!rst_n)
      a02_q <= '0;
    else
      a02_q <= clear_pass ? '0 : offset_sum;

  always_ff @(posedge gate_clk[GATE_A12] or negedge rst_n)
    if (!rst_n)
      a12_q <= '0;
    else
      a12_q <= clear_pass ? '0 : offset_sum;

  always_ff @(posedge gate_clk[GATE_A22] or negedge rst_n)
    if (!rst_n)
      a22_q <= '0;
    else
      a22_q <= clear_pass ? '0 : square_sum;

  // event start
  always_ff @(posedge gate_clk[GATE_EVENT] or negedge rst_n)
    if (!rst_n) begin
      kx_floor <= '0;
      ky_floor <= '0;
    end else begin
      kx_floor <= kx_floor_next;
      ky_floor <= ky_floor_next;
    end

  // centre estimates, cleared at the event start
  always_ff @(posedge gate_clk[GATE_CX] or negedge rst_n)
    if (!rst_n)
      cx_q <= '0;
    else if (((store_4 == STORE_CX_LOG) || (store_4 == STORE_CX_STEP)) && !rounded_within_20)
      cx_q <= store_rounded[47] ? -16'sd3072 : 16'sd3328;
    else if ((store_4 == STORE_CX_LOG) || (store_4 == STORE_CX_STEP))
      cx_q <= clamp_scan(48'(cx_next));
    else
      cx_q <= '0;

  always_ff @(posedge gate_clk[GATE_CY] or negedge rst_n)
    if (!rst_n)
      cy_q <= '0;
    else if (((store_4 == STORE_CY_LOG) || (store_4 == STORE_CY_STEP)) && !rounded_within_20)
      cy_q <= store_rounded[47] ? 12'd0 : cy_high[11:0];
    else if ((store_4 == STORE_CY_LOG) || (store_4 == STORE_CY_STEP))
      cy_q <= clamp_track(48'(cy_next), cy_high);
    else
      cy_q <= '0;

  // reference point of a Gauss-Newton pass
  always_ff @(posedge gate_clk[GATE_CENTRE] or negedge rst_n)
    if (!rst_n) begin
      centre_x_q <= '0;
      centre_y_q <= '0;
    end else if (take_centre) begin
      centre_x_q <= 5'((cx_q + 16'sd128) >>> 8);
      centre_y_q <= 4'((cy_q + 12'd128) >> 8);
    end else begin
      centre_x_q <= '0;
      centre_y_q <= '0;
    end

  always_ff @(posedge gate_clk[GATE_OFFSET] or negedge rst_n)
    if (!rst_n) begin
      dx_q <= '0;
      dy_q <= '0;
    end else begin
      dx_q <= 9'(cx_q - (((cx_q + 16'sd128) >>> 8) <<< 8));
      dy_q <= 9'($signed({1'b0, cy_q}) - $signed({1'b0, ((cy_q + 12'd128) >> 8) << 8}));
    end

  // shape and amplitude reciprocals from the divider done pulses
  always_ff @(posedge gate_clk[GATE_SHAPE] or negedge rst_n)
    if (!rst_n) begin
      rkx_q <= '0;
      rky_q <= '0;
    end else begin
      rkx_q <= quotient[0][21:0];
      rky_q <= quotient[1][21:0];
    end

  always_ff @(posedge gate_clk[GATE_RECIPROCAL] or negedge rst_n)
    if (!rst_n)
      reciprocal_q <= '0;
    else
      reciprocal_q <= quotient[2][20:0];

  // finisher inputs for the row
  always_ff @(posedge gate_clk[GATE_FINISH] or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < 5; k++)
        finish_sum_q[k] <= '0;
      finish_factor_q <= '0;
      finish_weight_q <= '0;
      finish_eta_q    <= '0;
    end else begin
      for (int k = 0; k < 5; k++)
        finish_sum_q[k] <= row_sums[k];
      finish_factor_q <= log_pass ? ONE : row_factor_now;
      finish_weight_q <= log_pass ? ONE : row_weight_now;
      finish_eta_q    <= $signed({1'b0, row_index}) - centre_y_q;
    end

  // amplitude as mantissa and exponent
  always_ff @(posedge gate_clk[GATE_MANTISSA] or negedge rst_n)
    if (!rst_n) begin
      mantissa_q <= '0;
      exponent_q <= '0;
    end else if (take_exp) begin
      mantissa_q <= {even_value, 4'd0};
      exponent_q <= level_q[20:16];
    end else if (exponent_next < 0) begin
      mantissa_q <= 21'd524288;
      exponent_q <= '0;
    end else if (exponent_next > 8'sd23) begin
      mantissa_q <= 21'd1048575;
      exponent_q <= 5'd23;
    end else begin
      mantissa_q <= level_shifted;
      exponent_q <= exponent_next[4:0];
    end

  always_ff @(posedge gate_clk[GATE_LEVEL] or negedge rst_n)
    if (!rst_n)
      level_q <= '0;
    else if (round_select_4[SHIFT_8])
      level_q <= gain_sum[33:0];
    else if (!rounded_within_33)
      level_q <= level_rounded[47] ? 34'd0 : 34'(LEVEL_MAX);
    else if (level_sum < 0)
      level_q <= '0;
    else if (!level_excess[35])
      level_q <= 34'(LEVEL_MAX);
    else
      level_q <= level_sum[33:0];

  // ONE less the low 16 bits of level_q as of the last level store, which a
  // gain store leaves. A level clamped to zero gives ONE, and one clamped to
  // LEVEL_MAX, whose low bits are all ones, gives 1.
  logic        level_to_zero;
  logic        level_to_max;
  logic [16:0] level_argument_next;

  assign level_to_zero       = (!rounded_within_33 && level_rounded[47]) || (rounded_within_33 && level_sum[34]);
  assign level_to_max        = (!rounded_within_33 && !level_rounded[47]) || (rounded_within_33 && !level_sum[34] && !level_excess[35]);
  assign level_argument_next = ({17{level_to_zero}} & 17'(ONE))
                             | ({17{level_to_max}} & 17'd1)
                             | ({17{!level_to_zero && !level_to_max}} & {level_negated == '0, level_negated});

  always_ff @(posedge gate_clk[GATE_LEVEL] or negedge rst_n)
    if (!rst_n)
      level_argument_q <= 17'(ONE);
    else if (round_select_4[SHIFT_9])
      level_argument_q <= level_argument_next;

  // products as they complete
  always_ff @(posedge gate_clk[GATE_DETERMINANT] or negedge rst_n)
    if (!rst_n)
      determinant_q <= '0;
    else
      determinant_q <= acc_q[49:0];

  for (genvar k = 0; k < 6; k++) begin : gen_cofactor
    always_ff @(posedge gate_clk[GATE_COFACTOR + k] or negedge rst_n)
      if (!rst_n)
        cofactor_q[k] <= '0;
      else
        cofactor_q[k] <= acc_q[47:0];
  end

  for (genvar k = 0; k < 3; k++) begin : gen_numerator
    always_ff @(posedge gate_clk[GATE_NUMERATOR + k] or negedge rst_n)
      if (!rst_n) begin
        numerator_q[k]          <= '0;
        numerator_negative_q[k] <= 1'b0;
      end else begin
        numerator_q[k]          <= acc_q[49] ? 49'(-acc_q) : acc_q[48:0];
        numerator_negative_q[k] <= acc_q[49];
      end

    always_ff @(posedge gate_clk[GATE_ALPHA + k] or negedge rst_n)
      if (!rst_n)
        alpha_q[k] <= '0;
      else
        alpha_q[k] <= alpha_next;
  end

  always_ff @(posedge gate_clk[GATE_KX2] or negedge rst_n)
    if (!rst_n)
      kx2_q <= '0;
    else
      kx2_q <= 17'(round_16);

  always_ff @(posedge gate_clk[GATE_KY2] or negedge rst_n)
    if (!rst_n)
      ky2_q <= '0;
    else
      ky2_q <= 17'(round_16);

  always_ff @(posedge gate_clk[GATE_RKX2] or negedge rst_n)
    if (!rst_n)
      rkx2_q <= '0;
    else
      rkx2_q <= 22'(round_16);

  always_ff @(posedge gate_clk[GATE_RKY2] or negedge rst_n)
    if (!rst_n)
      rky2_q <= '0;
    else
      rky2_q <= 22'(round_16);

  always_ff @(posedge gate_clk[GATE_GX] or negedge rst_n)
    if (!rst_n)
      gx_q <= '0;
    else
      gx_q <= 25'(round_17);

  always_ff @(posedge gate_clk[GATE_GY] or negedge rst_n)
    if (!rst_n)
      gy_q <= '0;
    else
      gy_q <= 25'(round_17);

  // table start values
  always_ff @(posedge gate_clk[GATE_U2] or negedge rst_n)
    if (!rst_n)
      u2_q <= '0;
    else
      u2_q <= acc_q[26:0];

  always_ff @(posedge gate_clk[GATE_W2] or negedge rst_n)
    if (!rst_n)
      w2_q <= '0;
    else
      w2_q <= acc_q[20:0];

  always_ff @(posedge gate_clk[GATE_PX] or negedge rst_n)
    if (!rst_n)
      px_q <= '0;
    else
      px_q <= acc_q[43:0];

  always_ff @(posedge gate_clk[GATE_PY] or negedge rst_n)
    if (!rst_n)
      py_q <= '0;
    else
      py_q <= acc_q[43:0];

  always_ff @(posedge gate_clk[GATE_TX] or negedge rst_n)
    if (!rst_n)
      tx_q <= '0;
    else
      tx_q <= acc_q[43:0] + 44'd32768;

  always_ff @(posedge gate_clk[GATE_TY] or negedge rst_n)
    if (!rst_n)
      ty_q <= '0;
    else
      ty_q <= acc_q[43:0] + 44'd32768;

  // flags and block shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_q             <= 1'b0;
      shift_a_q            <= '0;
      shift_b_q            <= '0;
      shift_c_q            <= '0;
      shape_pending_q      <= 1'b0;
      reciprocal_pending_q <= 1'b0;
    end else begin
      if (start_event) begin
        failed_q        <= 1'b0;
        shape_pending_q <= 1'b1;
      end
      if (shape_pending_q && divide_done[0])
        shape_pending_q <= 1'b0;
      if (start_reciprocal)
        reciprocal_pending_q <= 1'b1;
      if (reciprocal_pending_q && divide_done[2])
        reciprocal_pending_q <= 1'b0;

      if (take_shift_ab) begin
        shift_a_q <= shift_a_next;
        shift_b_q <= shift_b_next;
        if (log_pass_q && (a00_q < (one_row ? 48'sd131072 : 48'sd196608)))
          failed_q <= 1'b1;
      end
      if (take_shift_c)
        shift_c_q <= shift_c_next;

      if (start_divide && determinant_q <= 0)
        failed_q <= 1'b1;

      if (normalise_level && level_q <= 0)
        failed_q <= 1'b1;
    end
  end

  // accumulator
  always_ff @(posedge gate_clk[GATE_ACC] or negedge rst_n)
    if (!rst_n)
      acc_q <= '0;
    else if (load_3)
      acc_q <= negate_3 ? -product_q : product_q;
    else
      acc_q <= negate_3 ? acc_q - product_q : acc_q + product_q;

  // builder chains
  always_ff @(posedge gate_clk[GATE_BUILDER] or negedge rst_n) begin
    if (!rst_n) begin
      building_q   <= 1'b0;
      even_chain_q <= 1'b0;
      build_step_q <= '0;
      factor_twice_q <= 1'b0;
      even_t_q     <= '0;
      odd_t_q      <= '0;
      even_d_q     <= '0;
      odd_d_q      <= '0;
      row_t_q      <= '0;
      row_d_q      <= '0;
    end else if (start_builder) begin
      building_q   <= 1'b1;
      even_chain_q <= 1'b1;
      build_step_q <= '0;
      factor_twice_q <= 1'b0;
      even_t_q     <= tx_q;
      odd_t_q      <= 44'(tx_q + px_q);
      even_d_q     <= 44'((px_q <<< 1) + 44'(44'(kx2_q) << 17));
      odd_d_q      <= 44'((px_q <<< 1) + 44'(44'(kx2_q) << 17) + 44'(44'(kx2_q) << 18));
      row_t_q      <= ty_q;
      row_d_q      <= 44'(py_q);
    end else begin
      build_step_q <= build_step_q + 1'b1;
      factor_twice_q <= (4'(build_step_q + 1'b1) > 4'd4);
      even_t_q     <= even_t_q + even_d_q;
      odd_t_q      <= odd_t_q + odd_d_q;
      even_d_q     <= even_d_q + column_step;
      odd_d_q      <= odd_d_q + column_step;
      if (build_step_q == 4'd4) begin
        row_t_q <= ty_q;
        row_d_q <= 44'(py_q);
      end else begin
        row_t_q <= row_t_q + row_d_q;
        row_d_q <= row_d_q + row_step;
      end
      if (build_step_q == 4'd12) begin
        building_q   <= 1'b0;
        even_chain_q <= 1'b0;
      end
    end
  end

  // The tables fill as shift registers. A build writes all 13 column pairs
  // and all ten row entries in order, so each value ends where the write
  // step would have put it, and no write address is decoded.
  always_ff @(posedge gate_clk[GATE_COLUMN] or negedge rst_n)
    if (!rst_n)
      column <= '0;
    else
      column <= {odd_value, even_value, column[25:2]};

  always_ff @(posedge gate_clk[GATE_ROW_TABLE] or negedge rst_n)
    if (!rst_n) begin
      for (int r = 0; r < 5; r++) begin
        row_factor_q[r] <= ONE;
        row_weight_q[r] <= ONE;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        row_factor_q[r] <= row_factor_q[r + 1];
        row_weight_q[r] <= row_weight_q[r + 1];
      end
      row_factor_q[4] <= row_weight_q[0];
      row_weight_q[4] <= factor_value;
    end

  assign failed       = failed_q;
  assign mantissa     = mantissa_q;
  assign exponent     = exponent_q;
  assign centre_scan  = cx_q;
  assign centre_track = cy_q;

endmodule
