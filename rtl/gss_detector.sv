// Peak search on the selected collector, row writes into window memory and
// the free-row map. Each new sample is compared with the six before it as it
// enters the window, which gives its own left verdict and updates the right
// verdicts of those six, so a peak is known when the sixth sample after it
// arrives. The row is then written to the lowest free window row and handed
// to the linker, together with a marker at every track boundary.
module gss_detector
  import gss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s5_valid,
  input  logic [31:0]      s5_pos,
  input  logic             s5_boundary,
  input  logic [3:0][19:0] s5_intensity,
  input  logic [3:0]       s5_clipped,
  input  logic             detect_enable,
  input  logic [1:0]       cfg_collector,
  input  logic [3:0]       cfg_bin_shift,
  input  logic [2:0]       cfg_tolerance,
  input  logic [19:0]      cfg_threshold,
  input  logic             config_changed,
  output logic             config_taken,
  input  logic             descriptors_ready,
  output logic             win_we,
  output logic [7:0]       win_waddr,
  output logic [255:0]     win_wdata,
  output logic             link_push,
  output link_entry_t      link_entry,
  input  logic             link_room_row,
  input  logic             link_room_marker,
  input  logic             release_linker_valid,
  input  logic [7:0]       release_linker_ptr,
  input  logic             release_reporter_valid,
  input  logic [7:0]       release_reporter_ptr,
  input  logic             release_fitter_valid,
  input  logic [7:0]       release_fitter_ptr,
  output logic             drop
);

  localparam int ROW_SAMPLES = 12;
  localparam int REACH = 6;

  // active configuration
  logic        config_loaded;
  logic [1:0]  active_collector;
  logic [19:0] active_threshold;
  logic [3:0]  active_bin_shift;
  logic [2:0]  active_tolerance;
  logic        search_active;

  logic        boundary_in;
  logic        marker_due;
  logic        take_config;
  logic [1:0]  collector;

  assign boundary_in  = s5_valid && s5_boundary;
  assign marker_due   = boundary_in && descriptors_ready;
  assign take_config  = marker_due && (config_changed || !config_loaded);
  assign config_taken = marker_due && config_changed;

  // The boundary sample already belongs to the new configuration, so the
  // live collector select is used around the shadow in that cycle.
  assign collector = take_config ? cfg_collector : active_collector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_loaded    <= 1'b0;
      active_collector <= '0;
      active_threshold <= '0;
      active_bin_shift <= '0;
      active_tolerance <= '0;
    end else if (take_config) begin
      config_loaded    <= 1'b1;
      active_collector <= cfg_collector;
      active_threshold <= cfg_threshold;
      active_bin_shift <= cfg_bin_shift;
      active_tolerance <= cfg_tolerance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      search_active <= 1'b0;
    else if (boundary_in)
      search_active <= detect_enable && descriptors_ready;
  end

  // sample select
  logic        d1_valid;
  logic        d1_boundary;
  logic [19:0] d1_value;
  logic        d1_clipped;
  logic [15:0] d1_angle;
  logic [15:0] d1_track;
  logic        d1_marker;
  logic        d1_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid    <= 1'b0;
      d1_boundary <= 1'b0;
      d1_value    <= '0;
      d1_clipped  <= 1'b0;
      d1_angle    <= '0;
      d1_track    <= '0;
      d1_marker   <= 1'b0;
      d1_flush    <= 1'b0;
    end else begin
      d1_valid    <= s5_valid;
      d1_boundary <= boundary_in;
      d1_marker   <= marker_due;
      d1_flush    <= marker_due && config_changed;
      if (s5_valid) begin
        d1_value   <= s5_intensity[collector];
        d1_clipped <= s5_clipped[collector];
        d1_angle   <= s5_pos[15:0];
        d1_track   <= s5_pos[31:16];
      end
    end
  end

  // sample window, newest at index 0
  logic [ROW_SAMPLES-1:0][19:0] window_value;
  logic [ROW_SAMPLES-1:0]       window_clipped;
  logic [REACH:0][15:0]         window_angle;
  logic [REACH-1:0]             window_left;
  logic [REACH-1:0]             window_right;
  logic [2:0]                   window_fill;

  logic [REACH:1] newer;
  logic           above;
  logic           track_full;
  logic           left_new;
  logic           peak_found;
  logic           peak;

  // low halves of the compares, one cycle ahead
  // The incoming sample is compared on bits 7:0 with the window and threshold
  // as they will stand when it reaches d1, and only the upper bits are left
  // to the d1 cycle. The results matter only when d1 is valid, which is when
  // the sample was taken, so they load with d1_value.
  localparam int LOW_BITS = 8;

  logic [19:0]                    incoming;
  logic [REACH-1:0][LOW_BITS-1:0] window_low_next;
  logic [LOW_BITS-1:0]            threshold_low_next;
  logic [REACH:1]                 low_newer;
  logic                           low_above;
  logic [REACH:1]                 d1_low_newer;
  logic                           d1_low_above;

  assign incoming           = s5_intensity[collector];
  assign threshold_low_next = take_config ? cfg_threshold[LOW_BITS-1:0] : active_threshold[LOW_BITS-1:0];

  always_comb begin
    for (int k = 0; k < REACH; k++) begin
      if (!d1_valid)
        window_low_next[k] = window_value[k][LOW_BITS-1:0];
      else if (k == 0)
        window_low_next[k] = d1_value[LOW_BITS-1:0];
      else
        window_low_next[k] = window_value[k-1][LOW_BITS-1:0];
    end
    for (int k = 1; k <= REACH; k++)
      low_newer[k] = incoming[LOW_BITS-1:0] > window_low_next[k-1];
    low_above = incoming[LOW_BITS-1:0] > threshold_low_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_low_newer <= '0;
      d1_low_above <= 1'b0;
    end else if (s5_valid) begin
      d1_low_newer <= low_newer;
      d1_low_above <= low_above;
    end
  end

  // Sample n is compared with n-k, k = 1 to 6. The same compare gives the
  // strict left test of n and the non-strict right test of n-k.
  // The upper bits go in three groups of four, compared side by side.
  function automatic logic greater(input logic [19:0] value, input logic [19:0] other,
                                   input logic low_greater);
    logic [2:0] group_greater;
    logic [2:0] group_equal;
    for (int g = 0; g < 3; g++) begin
      group_greater[g] = value[LOW_BITS+4*g +: 4] > other[LOW_BITS+4*g +: 4];
      group_equal[g]   = value[LOW_BITS+4*g +: 4] == other[LOW_BITS+4*g +: 4];
    end
    return group_greater[2] ||
           (group_equal[2] && (group_greater[1] ||
                               (group_equal[1] && (group_greater[0] ||
                                                   (group_equal[0] && low_greater)))));
  endfunction

  always_comb begin
    for (int k = 1; k <= REACH; k++)
      newer[k] = greater(d1_value, window_value[k-1], d1_low_newer[k]);
  end

  // the shadow already holds this track's threshold
  assign above      = greater(d1_value, active_threshold, d1_low_above);
  assign track_full = !d1_boundary && (window_fill == 3'(REACH));
  assign left_new   = above && track_full && (&newer);
  assign peak_found = search_active && d1_valid && track_full &&
                      window_left[REACH-1] && window_right[REACH-1] && !newer[REACH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_value   <= '0;
      window_clipped <= '0;
      window_angle   <= '0;
      window_left    <= '0;
      window_right   <= '0;
      window_fill    <= '0;
    end else if (d1_valid) begin
      window_value   <= {window_value[ROW_SAMPLES-2:0], d1_value};
      window_clipped <= {window_clipped[ROW_SAMPLES-2:0], d1_clipped};
      window_angle   <= {window_angle[REACH-1:0], d1_angle};
      window_left    <= {window_left[REACH-2:0], left_new};
      window_right   <= {window_right[REACH-2:0] & ~newer[REACH-1:1], 1'b1};
      if (d1_boundary)
        window_fill <= 3'd1;
      else if (window_fill != 3'(REACH))
        window_fill <= window_fill + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peak <= 1'b0;
    else
      peak <= peak_found;
  end

  // free-row map and lowest free row
  logic [255:0] free_map;
  logic [7:0]   free_lowest;
  logic         free_any;
  logic [7:0]   lowest_next;

  // The search runs in groups of 16 rows, and the lowest group with a free
  // row picks its own lowest row.
  logic [15:0]      group_any;
  logic [15:0][3:0] group_lowest;
  logic [3:0]       group_first;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]    = |free_map[16*g +: 16];
      group_lowest[g] = '0;
      for (int r = 15; r >= 0; r--) begin
        if (free_map[16*g + r])
          group_lowest[g] = 4'(r);
      end
    end
    group_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g])
        group_first = 4'(g);
    end
    lowest_next = {group_first, group_lowest[group_first]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_lowest <= '0;
      free_any    <= 1'b1;
    end else begin
      free_lowest <= lowest_next;
      free_any    <= |group_any;
    end
  end

  // Each group of 16 rows has a gate, opened by any release or write into
  // the group, and every row keeps its own set and clear in front of it.
  for (genvar g = 0; g < 16; g++) begin : gen_free_group
    logic group_touched;
    logic group_clk;

    assign group_touched = (release_linker_valid && release_linker_ptr[7:4] == 4'(g)) ||
                           (release_reporter_valid && release_reporter_ptr[7:4] == 4'(g)) ||
                           (release_fitter_valid && release_fitter_ptr[7:4] == 4'(g)) ||
                           (win_we && win_waddr[7:4] == 4'(g));

    gss_clock_gate u_free_gate (
      .clk       (clk),
      .enable    (group_touched || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_map[16*g +: 16] <= '1;
      end else begin
        for (int r = 16 * g; r < 16 * g + 16; r++) begin
          if ((release_linker_valid && release_linker_ptr == 8'(r)) ||
              (release_reporter_valid && release_reporter_ptr == 8'(r)) ||
              (release_fitter_valid && release_fitter_ptr == 8'(r)))
            free_map[r] <= 1'b1;
          else if (win_we && win_waddr == 8'(r))
            free_map[r] <= 1'b0;
        end
      end
    end
  end

  // owed marker
  logic        marker_pending;
  logic [15:0] marker_track;
  logic        marker_flush;
  logic        marker_gap;
  logic [3:0]  marker_bin_shift;
  logic [2:0]  marker_tolerance;
  logic        marker_send;

  assign marker_send = marker_pending && link_room_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending   <= 1'b0;
      marker_track     <= '0;
      marker_flush     <= 1'b0;
      marker_gap       <= 1'b0;
      marker_bin_shift <= '0;
      marker_tolerance <= '0;
    end else if (d1_valid && d1_marker) begin
      marker_pending   <= 1'b1;
      marker_track     <= d1_track;
      marker_flush     <= d1_flush || (marker_pending && !marker_send && marker_flush);
      marker_gap       <= marker_pending && !marker_send;
      marker_bin_shift <= active_bin_shift;
      marker_tolerance <= active_tolerance;
    end else if (marker_send) begin
      marker_pending <= 1'b0;
    end
  end

  // row write and linker entry
  logic row_write;
  logic row_clipped;

  assign row_write   = peak && free_any && link_room_row && !marker_pending;
  assign row_clipped = |window_clipped;

  assign win_we    = row_write;
  assign win_waddr = free_lowest;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++)
        win_wdata[64*k + 21*j +: 21] = {window_clipped[ROW_SAMPLES-1-3*k-j],
                                        window_value[ROW_SAMPLES-1-3*k-j]};
      win_wdata[64*k + 63] = window_angle[REACH][k];
    end
  end

  assign drop      = peak && !row_write;
  assign link_push = marker_send || row_write;

  always_comb begin
    link_entry = '0;
    if (marker_pending) begin
      link_entry.marker    = 1'b1;
      link_entry.value     = marker_track;
      link_entry.flush     = marker_flush;
      link_entry.gap       = marker_gap;
      link_entry.bin_shift = marker_bin_shift;
      link_entry.tolerance = marker_tolerance;
    end else begin
      link_entry.value   = window_angle[REACH];
      link_entry.pointer = free_lowest;
      link_entry.clipped = row_clipped;
    end
  end

  // free map protection
  // verilator lint_off SYNCASYNCNET
  write_to_free_row: assert property (@(posedge clk) disable iff (!rst_n)
    win_we |-> free_map[win_waddr]);

  release_of_used_row_linker: assert property (@(posedge clk) disable iff (!rst_n)
    release_linker_valid |-> !free_map[release_linker_ptr]);

  release_of_used_row_reporter: assert property (@(posedge clk) disable iff (!rst_n)
    release_reporter_valid |-> !free_map[release_reporter_ptr]);

  release_of_used_row_fitter: assert property (@(posedge clk) disable iff (!rst_n)
    release_fitter_valid |-> !free_map[release_fitter_ptr]);

  releases_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(release_linker_valid && release_reporter_valid && release_linker_ptr == release_reporter_ptr) &&
    !(release_linker_valid && release_fitter_valid && release_linker_ptr == release_fitter_ptr) &&
    !(release_reporter_valid && release_fitter_valid && release_reporter_ptr == release_fitter_ptr));
  // verilator lint_on SYNCASYNCNET

endmodule
