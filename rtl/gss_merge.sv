// Merge pipeline of one collector. The high-gain code passes while it is
// below the threshold, otherwise the low-gain code is scaled by gain and
// offset, rounded and saturated to 20 bits. A track boundary loads the
// pending set at the end of its stage-1 cycle. Threshold and gain are read at
// stages 1 and 2 and need one register each, while the offset has two banks
// and every sample takes its bank's offset into its stage-4 register.
module gss_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] smp_hi,
  input  logic [13:0] smp_lo,
  input  logic        s1_valid,
  input  logic        s1_boundary,
  input  logic [13:0] pend_threshold,
  input  logic [17:0] pend_gain,
  input  logic [15:0] pend_offset,
  output logic [13:0] s1_hi,
  output logic [13:0] s1_lo,
  output logic        s1_use_high,
  output logic [19:0] s5_intensity,
  output logic        s5_clipped,
  output logic [19:0] mrg_intensity
);

  localparam logic [13:0] THRESHOLD_RESET = 14'h3800;
  localparam logic [17:0] GAIN_RESET      = 18'h10000;
  localparam logic [16:0] OFFSET_RESET    = 17'h00002;
  localparam logic [13:0] FULL_SCALE      = 14'h3FFF;

  // coefficients
  logic [13:0]      active_threshold;
  logic [17:0]      active_gain;
  logic             active_bank;
  logic [1:0][16:0] bank_offset;

  // stage registers
  logic [13:0] s2_hi;
  logic [13:0] s2_lo;
  logic        s2_use_high;
  logic        s2_clipped;

  logic [13:0] s3_hi;
  logic [13:0] s3_partial_low;
  logic [22:0] s3_partial_high;
  logic        s3_use_high;
  logic        s3_clipped;
  logic        s3_bank;

  logic [13:0] s4_hi;
  logic [21:0] s4_product;
  logic [16:0] s4_offset;
  logic        s4_use_high;
  logic        s4_clipped;

  logic [13:0] s5_hi;
  logic [21:0] s5_sum;
  logic        s5_use_high;

  logic [19:0] s6_intensity;
  logic [19:0] s7_intensity;

  // stage 1: threshold compare
  logic        s1_switch;
  logic [13:0] s1_threshold;
  logic        s1_clipped;

  assign s1_switch    = s1_valid && s1_boundary;
  assign s1_threshold = s1_switch ? pend_threshold : active_threshold;
  assign s1_use_high  = s1_hi < s1_threshold;
  assign s1_clipped   = !s1_use_high && s1_lo == FULL_SCALE;

  // The boundary sample compares against the pending threshold itself,
  // because the coefficients only take the pending set at the end of this cycle.
  // The offset banks hold O + 2, the rounding half in units of 1024, so that
  // stage 4 adds two operands only.
  logic [16:0]      offset_written;
  logic [1:0][16:0] bank_offset_next;

  assign offset_written = {pend_offset[15], pend_offset} + 17'd2;

  always_comb begin
    bank_offset_next = bank_offset;
    if (s1_switch)
      bank_offset_next[!active_bank] = offset_written;
  end

  // The coefficients only load at a boundary, so they sit behind a gate.
  logic coefficient_clk;

  gss_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (s1_switch || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_threshold <= THRESHOLD_RESET;
      active_gain      <= GAIN_RESET;
      active_bank      <= 1'b0;
      bank_offset      <= {OFFSET_RESET, OFFSET_RESET};
    end else begin
      active_threshold <= pend_threshold;
      active_gain      <= pend_gain;
      active_bank      <= !active_bank;
      bank_offset      <= bank_offset_next;
    end
  end

  // stage 2: partial products of lo and the gain halves
  // The stage-2 sample always belongs to the active set, because the
  // coefficients switch as the boundary sample enters stage 2.
  logic [13:0] s2_partial_low;
  logic [22:0] s2_partial_high;

  assign s2_partial_low  = 14'(({9'd0, s2_lo} * active_gain[8:0]) >> 9);
  assign s2_partial_high = s2_lo * active_gain[17:9];

  // stage 3: product bits 31:10
  // The ten low product bits can't reach the rounded result, because the
  // offset term is a multiple of 1024. Below bit 9 only the low partial
  // product has bits, which can't carry, so its register keeps bits 22:9.
  logic [21:0] s3_product;

  assign s3_product = 22'(({10'd0, s3_partial_low} + {1'b0, s3_partial_high}) >> 1);

  // stage 4: offset and rounding half, in units of 1024, then drop two bits
  // The offset is picked into s4_offset at the end of stage 3. A boundary in
  // that cycle may refill the sample's own bank, so it is read from the banks
  // as they will stand one cycle later.
  logic [16:0] s3_offset;
  logic [21:0] s4_sum;

  assign s3_offset = bank_offset_next[s3_bank];
  assign s4_sum    = 22'(({2'b00, s4_product} + {{7{s4_offset[16]}}, s4_offset}) >> 2);

  // stage 5: saturate and select
  logic [19:0] s5_scaled;

  always_comb begin
    if (s5_sum[21]) begin
      s5_scaled = '0;
    end else if (s5_sum[20]) begin
      s5_scaled = '1;
    end else begin
      s5_scaled = s5_sum[19:0];
    end
  end

  assign s5_intensity = s5_use_high ? {6'd0, s5_hi} : s5_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_hi           <= '0;
      s1_lo           <= '0;
      s2_hi           <= '0;
      s2_lo           <= '0;
      s2_use_high     <= 1'b0;
      s2_clipped      <= 1'b0;
      s3_hi           <= '0;
      s3_partial_low  <= '0;
      s3_partial_high <= '0;
      s3_use_high     <= 1'b0;
      s3_clipped      <= 1'b0;
      s3_bank         <= 1'b0;
      s4_hi           <= '0;
      s4_product      <= '0;
      s4_offset       <= OFFSET_RESET;
      s4_use_high     <= 1'b0;
      s4_clipped      <= 1'b0;
      s5_hi           <= '0;
      s5_sum          <= '0;
      s5_use_high     <= 1'b0;
      s5_clipped      <= 1'b0;
      s6_intensity    <= '0;
      s7_intensity    <= '0;
    end else begin
      s1_hi           <= smp_hi;
      s1_lo           <= smp_lo;
      s2_hi           <= s1_hi;
      s2_lo           <= s1_lo;
      s2_use_high     <= s1_use_high;
      s2_clipped      <= s1_clipped;
      s3_hi           <= s2_hi;
      s3_partial_low  <= s2_partial_low;
      s3_partial_high <= s2_partial_high;
      s3_use_high     <= s2_use_high;
      s3_clipped      <= s2_clipped;
      s3_bank         <= active_bank;
      s4_hi           <= s3_hi;
      s4_product      <= s3_product;
      s4_offset       <= s3_offset;
      s4_use_high     <= s3_use_high;
      s4_clipped      <= s3_clipped;
      s5_hi           <= s4_hi;
      s5_sum          <= s4_sum;
      s5_use_high     <= s4_use_high;
      s5_clipped      <= s4_clipped;
      s6_intensity    <= s5_intensity;
      s7_intensity    <= s6_intensity;
    end
  end

  assign mrg_intensity = s7_intensity;

endmodule
