// Valid and position pipeline beside the merge stages, with track boundaries
module gss_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_pos,
  output logic        s1_valid,
  output logic        s1_boundary,
  output logic        s5_valid,
  output logic [31:0] s5_pos,
  output logic        s5_boundary,
  output logic        mrg_valid,
  output logic [31:0] mrg_pos
);

  logic [31:0] s1_pos;
  logic        s2_valid;
  logic [31:0] s2_pos;
  logic        s2_boundary;
  logic        s3_valid;
  logic [31:0] s3_pos;
  logic        s3_boundary;
  logic        s4_valid;
  logic [31:0] s4_pos;
  logic        s4_boundary;
  logic        s6_valid;
  logic [31:0] s6_pos;
  logic        s7_valid;
  logic [31:0] s7_pos;

  logic        seen_valid;
  logic [15:0] last_track;

  // boundary detection
  assign s1_boundary = s1_valid && (!seen_valid || s1_pos[31:16] != last_track);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      last_track <= '0;
    end else if (s1_valid) begin
      seen_valid <= 1'b1;
      last_track <= s1_pos[31:16];
    end
  end

  // stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_pos      <= '0;
      s2_valid    <= 1'b0;
      s2_pos      <= '0;
      s2_boundary <= 1'b0;
      s3_valid    <= 1'b0;
      s3_pos      <= '0;
      s3_boundary <= 1'b0;
      s4_valid    <= 1'b0;
      s4_pos      <= '0;
      s4_boundary <= 1'b0;
      s5_valid    <= 1'b0;
      s5_pos      <= '0;
      s5_boundary <= 1'b0;
      s6_valid    <= 1'b0;
      s6_pos      <= '0;
      s7_valid    <= 1'b0;
      s7_pos      <= '0;
    end else begin
      s1_valid    <= smp_valid;
      s1_pos      <= smp_pos;
      s2_valid    <= s1_valid;
      s2_pos      <= s1_pos;
      s2_boundary <= s1_boundary;
      s3_valid    <= s2_valid;
      s3_pos      <= s2_pos;
      s3_boundary <= s2_boundary;
      s4_valid    <= s3_valid;
      s4_pos      <= s3_pos;
      s4_boundary <= s3_boundary;
      s5_valid    <= s4_valid;
      s5_pos      <= s4_pos;
      s5_boundary <= s4_boundary;
      s6_valid    <= s5_valid;
      s6_pos      <= s5_pos;
      s7_valid    <= s6_valid;
      s7_pos      <= s6_pos;
    end
  end

  assign mrg_valid = s7_valid;
  assign mrg_pos   = s7_pos;

endmodule
