// Unsigned restoring divider, one quotient bit a cycle. The quotient
// saturates to all ones and overflow is set when it does not fit.
// Cycles: start taken at edge E, done is 1 from edge E+QUO_WIDTH to E+QUO_WIDTH+1.
module gss_divider #(
  parameter int NUM_WIDTH = 64,
  parameter int DEN_WIDTH = 52,
  parameter int QUO_WIDTH = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0] denominator,
  output logic                 busy,
  output logic                 done,
  output logic [QUO_WIDTH-1:0] quotient,
  output logic                 overflow
);

  localparam int PAD_WIDTH  = (NUM_WIDTH > QUO_WIDTH) ? NUM_WIDTH : QUO_WIDTH + 1;
  localparam int HIGH_WIDTH = PAD_WIDTH - QUO_WIDTH;
  localparam int CMP_WIDTH  = (HIGH_WIDTH > DEN_WIDTH) ? HIGH_WIDTH : DEN_WIDTH;
  localparam int STEP_WIDTH = $clog2(QUO_WIDTH + 1);

  logic [PAD_WIDTH-1:0]  numerator_padded;
  logic [CMP_WIDTH-1:0]  high_part;
  logic [CMP_WIDTH-1:0]  denominator_wide;
  logic                  too_large;

  logic [DEN_WIDTH-1:0]  divisor;
  logic [DEN_WIDTH-1:0]  remainder;
  logic [QUO_WIDTH-1:0]  work;
  logic [STEP_WIDTH-1:0] steps_left;

  logic [DEN_WIDTH:0]    trial;
  logic [DEN_WIDTH:0]    difference;
  logic                  fits;

  // overflow test on the start operands
  assign numerator_padded = PAD_WIDTH'(numerator);
  assign high_part        = CMP_WIDTH'(numerator_padded[PAD_WIDTH-1:QUO_WIDTH]);
  assign denominator_wide = CMP_WIDTH'(denominator);
  assign too_large        = high_part >= denominator_wide;

  // one restoring step
  assign trial      = {remainder, work[QUO_WIDTH-1]};
  assign difference = trial - {1'b0, divisor};
  assign fits       = !difference[DEN_WIDTH];

  // The work register shifts the low numerator bits out at the top and the
  // quotient bits in at the bottom. On overflow it fills with ones instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor    <= '0;
      remainder  <= '0;
      work       <= '0;
      steps_left <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        divisor    <= denominator;
        remainder  <= DEN_WIDTH'(high_part);
        work       <= numerator_padded[QUO_WIDTH-1:0];
        steps_left <= STEP_WIDTH'(QUO_WIDTH);
        busy       <= 1'b1;
        overflow   <= too_large;
      end else if (busy) begin
        if (overflow) begin
          work <= '1;
        end else begin
          remainder <= fits ? difference[DEN_WIDTH-1:0] : trial[DEN_WIDTH-1:0];
          work      <= {work[QUO_WIDTH-2:0], fits};
        end
        steps_left <= steps_left - 1'b1;
        if (steps_left == STEP_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign quotient = work;

endmodule
