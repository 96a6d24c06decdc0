--- a/rtl/gss_regs.sv
+++ b/rtl/gss_regs.sv
@@ -54,6 +54,9 @@
   localparam logic [17:0] GAIN_RESET      = 18'h1_0000;
   localparam logic [15:0] OFFSET_RESET    = 16'h0000;
 
+  // metal revision of the layout, read in CAPABILITY
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   // request synchronizer
   // It carries the inverted level, so the request reads as present straight
   // after reset and the core waits for a low level before it is armed.
@@ -263,6 +266,11 @@
     end
   end
 
+  // DROP_COUNT is not zero
+  logic drops_seen;
+
+  assign drops_seen = |drop_count;
+
   // The fitter keeps FIT_CYCLES_MAX and clears it on this pulse.
   assign fit_cycles_clear = write_to(REG_FIT_CYCLES_MAX);
 
@@ -281,9 +289,9 @@
       endcase
     end else begin
       case (word_addr)
-        REG_CAPABILITY:      read_value = {24'd0, 4'(COLLECTORS), 4'(FIT_LANES)};
+        REG_CAPABILITY:      read_value = {20'd0, METAL_REVISION, 4'(COLLECTORS), 4'(FIT_LANES)};
         REG_CONTROL:         read_value = {30'd0, detect_enable, cal_enable};
-        REG_STATUS:          read_value = {28'd0, fitter_busy, cal_collector, descriptors_ready};
+        REG_STATUS:          read_value = {27'd0, drops_seen, fitter_busy, cal_collector, descriptors_ready};
         REG_DETECT_CONFIG:   read_value = {21'd0, cfg_tolerance, cfg_bin_shift, 2'd0, cfg_collector};
         REG_PEAK_THRESHOLD:  read_value = {12'd0, cfg_threshold};
         REG_FIT_SHAPE:       read_value = {fit_ky, fit_kx};
