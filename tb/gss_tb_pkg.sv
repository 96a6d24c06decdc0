// Reference arithmetic and record layout for the top-level testbench
`timescale 1ns/1ps
package gss_tb_pkg;

  // register offsets
  localparam logic [11:0] ADDR_CAPABILITY      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_DETECT_CONFIG   = 12'h010;
  localparam logic [11:0] ADDR_PEAK_THRESHOLD  = 12'h014;
  localparam logic [11:0] ADDR_FIT_SHAPE       = 12'h018;
  localparam logic [11:0] ADDR_CAL_FLOOR       = 12'h01C;
  localparam logic [11:0] ADDR_CAL_TURN_TRACKS = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h030;
  localparam logic [11:0] ADDR_CAL_UPDATES     = 12'h034;
  localparam logic [11:0] ADDR_CAL_ERRORS      = 12'h038;
  localparam logic [11:0] ADDR_CAL_TIMEOUTS    = 12'h03C;
  localparam logic [11:0] ADDR_EVENT_COUNT     = 12'h040;
  localparam logic [11:0] ADDR_FIT_CYCLES_MAX  = 12'h044;

  // metal revision of the layout, read in CAPABILITY[11:8]
  localparam logic [3:0] METAL_REVISION = 4'd1;

  // STATUS.drops_seen
  localparam int STATUS_DROPS_SEEN = 4;

  function automatic logic [11:0] addr_threshold(int collector);
    return 12'h100 + 12'(16 * collector);
  endfunction

  function automatic logic [11:0] addr_gain(int collector);
    return 12'h104 + 12'(16 * collector);
  endfunction

  function automatic logic [11:0] addr_offset(int collector);
    return 12'h108 + 12'(16 * collector);
  endfunction

  // coefficient reset values
  localparam logic [13:0] RESET_THRESHOLD = 14'h3800;
  localparam logic [17:0] RESET_GAIN      = 18'h10000;
  localparam logic [15:0] RESET_OFFSET    = 16'h0000;

  localparam logic [13:0] FULL_SCALE = 14'h3FFF;

  // one collector of the merge pipeline
  function automatic logic [19:0] merge_intensity(logic [13:0] hi, logic [13:0] lo,
                                                  logic [13:0] threshold, logic [17:0] gain,
                                                  logic [15:0] offset);
    longint scaled;
    if (hi < threshold)
      return {6'd0, hi};
    scaled = longint'(lo) * longint'(gain) + longint'($signed(offset)) * 1024 + 2048;
    scaled = scaled >>> 12;
    if (scaled < 0)
      return 20'd0;
    if (scaled > 64'd1048575)
      return 20'hFFFFF;
    return scaled[19:0];
  endfunction

  function automatic logic merge_clipped(logic [13:0] hi, logic [13:0] lo, logic [13:0] threshold);
    return (hi >= threshold) && (lo == FULL_SCALE);
  endfunction

  // event record fields
  function automatic logic [95:0] pack_record(logic [15:0] track, logic [15:0] angle,
                                              logic [23:0] amplitude, logic [15:0] centre_scan,
                                              logic [11:0] centre_track, logic [2:0] rows,
                                              logic clipped, logic fitted);
    return {track, angle, amplitude, centre_scan, centre_track, rows, clipped, fitted, 7'd0};
  endfunction

  function automatic logic [2:0] record_rows(logic [95:0] record);
    return record[11:9];
  endfunction

  function automatic logic record_clipped(logic [95:0] record);
    return record[8];
  endfunction

  function automatic logic record_fitted(logic [95:0] record);
    return record[7];
  endfunction

  // fields that do not depend on the profile fit
  localparam logic [95:0] MASK_UNFITTED = {16'hFFFF, 16'hFFFF, 24'd0, 16'd0, 12'd0, 3'b111, 1'b1, 1'b0, 7'h7F};
  localparam logic [95:0] MASK_ALL      = '1;

  function automatic string record_text(logic [95:0] record);
    return $sformatf("track %04h angle %04h amp %06h cs %04h ct %03h rows %0d clip %0d fit %0d low %02h",
                     record[95:80], record[79:64], record[63:40], record[39:24], record[23:12],
                     record[11:9], record[8], record[7], record[6:0]);
  endfunction

  // regression solve with exact integers
  function automatic void regression_solve(input longint sum_x, input longint sum_y,
                                           input longint sum_xx, input longint sum_xy,
                                           output bit error, output logic [17:0] gain,
                                           output logic [15:0] offset);
    logic signed [127:0] den;
    logic signed [127:0] num;
    logic signed [127:0] quotient;
    logic signed [127:0] x;
    logic signed [127:0] rounded;
    den = 128'sd4096 * 128'(sum_xx) - 128'(sum_x) * 128'(sum_x);
    num = 128'sd4096 * 128'(sum_xy) - 128'(sum_x) * 128'(sum_y);
    error = (den <= 0);
    gain = '0;
    offset = '0;
    if (error)
      return;
    if (num <= 0) begin
      quotient = 0;
    end else begin
      quotient = (num * 4096) / den;
      if (quotient > 128'sd262143)
        quotient = 128'sd262143;
    end
    gain = quotient[17:0];
    x = 128'sd4096 * 128'(sum_y) - quotient * 128'(sum_x);
    rounded = (x + 128'sd2097152) >>> 22;
    if (rounded > 128'sd32767)
      rounded = 128'sd32767;
    if (rounded < -128'sd32768)
      rounded = -128'sd32768;
    offset = rounded[15:0];
  endfunction

  // Pass and fail counts of every named check. A class keeps the bookkeeping
  // out of line, because the simulator copies plain functions into each caller.
  class gss_tb_checks;
    string order[$];
    int    passed[string];
    int    failed[string];
    string required[$];
    int    printed = 0;

    function void check(string name, bit ok, string detail);
      if (!passed.exists(name)) begin
        passed[name] = 0;
        failed[name] = 0;
        order.push_back(name);
      end
      if (ok) begin
        passed[name]++;
      end else begin
        failed[name]++;
        if (printed < 80) begin
          printed++;
          $display("%0t ERROR %s: %s", $realtime, name, detail);
        end
      end
    endfunction

    function void pass(string name);
      if (passed.exists(name))
        passed[name]++;
      else
        check(name, 1'b1, "");
    endfunction

    function void require(string name);
      required.push_back(name);
    endfunction

    function bit all_passed();
      int bad;
      bad = 0;
      foreach (required[i])
        if (!passed.exists(required[i]) || passed[required[i]] == 0)
          check(required[i], 1'b0, "never checked in this run");
      foreach (order[i]) begin
        if (failed[order[i]] > 0)
          bad++;
        $display("check %-40s %-4s %0d compared, %0d wrong", order[i], failed[order[i]] > 0 ? "FAIL" : "ok",
                 passed[order[i]] + failed[order[i]], failed[order[i]]);
      end
      return bad == 0 && order.size() > 0;
    endfunction
  endclass

endpackage
