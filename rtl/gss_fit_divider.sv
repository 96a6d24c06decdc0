// Unsigned restoring divider, two quotient bits a cycle, saturating
module gss_fit_divider #(
  parameter int NUM_WIDTH = 64,
  parameter int DEN_WIDTH = 50,
  parameter int QUO_WIDTH = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0] denominator,
  output logic                 done,
  output logic [QUO_WIDTH-1:0] quotient
);

  localparam int HIGH_WIDTH = NUM_WIDTH - QUO_WIDTH;
  localparam int CMP_WIDTH  = (HIGH_WIDTH > DEN_WIDTH) ? HIGH_WIDTH : DEN_WIDTH;
  localparam int STEPS      = QUO_WIDTH / 2;
  localparam int STEP_WIDTH = $clog2(STEPS + 1);

  // overflow test on the start operands
  logic too_large;

  assign too_large = CMP_WIDTH'(numerator[NUM_WIDTH-1:QUO_WIDTH]) >= CMP_WIDTH'(denominator);

  logic [DEN_WIDTH-1:0]  divisor;
  logic [DEN_WIDTH-1:0]  remainder;
  logic [QUO_WIDTH-1:0]  work;
  logic [STEP_WIDTH-1:0] steps_left;
  logic                  saturated;
  logic                  running;

  // two restoring steps
  logic [DEN_WIDTH:0]   trial_first;
  logic [DEN_WIDTH:0]   difference_first;
  logic                 fits_first;
  logic [DEN_WIDTH-1:0] remainder_first;
  logic [DEN_WIDTH:0]   trial_second;
  logic [DEN_WIDTH:0]   difference_second;
  logic                 fits_second;
  logic [DEN_WIDTH-1:0] remainder_second;

  assign trial_first       = {remainder, work[QUO_WIDTH-1]};
  assign difference_first  = trial_first - {1'b0, divisor};
  assign fits_first        = !difference_first[DEN_WIDTH];
  assign remainder_first   = fits_first ? difference_first[DEN_WIDTH-1:0] : trial_first[DEN_WIDTH-1:0];
  assign trial_second      = {remainder_first, work[QUO_WIDTH-2]};
  assign difference_second = trial_second - {1'b0, divisor};
  assign fits_second       = !difference_second[DEN_WIDTH];
  assign remainder_second  = fits_second ? difference_second[DEN_WIDTH-1:0] : trial_second[DEN_WIDTH-1:0];

  // The divider's registers are clocked only while it starts or runs, and
  // the divisor only at the start, so they need no hold multiplexers.
  logic divider_clk;
  logic start_clk;

  gss_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start || running),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  gss_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor   <= '0;
      saturated <= 1'b0;
    end else begin
      divisor   <= denominator;
      saturated <= too_large;
    end
  end

  // The work register shifts numerator bits out at the top and quotient
  // bits in at the bottom.
  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder  <= '0;
      work       <= '0;
      steps_left <= '0;
      running    <= 1'b0;
    end else if (start) begin
      remainder  <= DEN_WIDTH'(numerator[NUM_WIDTH-1:QUO_WIDTH]);
      work       <= numerator[QUO_WIDTH-1:0];
      steps_left <= STEP_WIDTH'(STEPS);
      running    <= 1'b1;
    end else begin
      remainder  <= remainder_second;
      work       <= {work[QUO_WIDTH-3:0], fits_first, fits_second};
      steps_left <= steps_left - 1'b1;
      if (steps_left == STEP_WIDTH'(1))
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= running && !start && (steps_left == STEP_WIDTH'(1));
  end

  assign quotient = saturated ? '1 : work;

endmodule
