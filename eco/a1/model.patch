--- a/model/gss_model.py
+++ b/model/gss_model.py
@@ -13,6 +13,10 @@
 WINDOW_ROWS = 256
 DESCRIPTORS = 256
 EVENT_QUEUE_DEPTH = 8
+COLLECTORS = 4
+
+# metal revision of the layout, read in CAPABILITY[11:8]
+METAL_REVISION = 1
 
 # a write at cycle N > 0 lands somewhere inside this many cycles
 APB_WINDOW = 400
@@ -406,6 +410,46 @@
                 self.pending[collector].gain = self.staged_gain[collector]
                 self.pending[collector].offset = signed(data, 16)
 
+    # Register reads. The model has no timing of the descriptor clear or the
+    # fitter, so STATUS is the word of a block whose event path has gone idle.
+
+    def status(self):
+        collector = self.next_collector if self.turn_collector is None else self.turn_collector
+        drops_seen = int(self.counters["drop_count"] != 0)
+        return 1 | collector << 1 | drops_seen << 4
+
+    def apb_read(self, address):
+        """The word that a read returns, or None where the access ends with an error."""
+        address &= 0xFFC
+        if address == REG_CAPABILITY:
+            return METAL_REVISION << 8 | COLLECTORS << 4 | self.fit_lanes
+        if address == REG_CONTROL:
+            return self.control
+        if address == REG_STATUS:
+            return self.status()
+        if address == REG_DETECT_CONFIG:
+            return self.live_detect_config
+        if address == REG_PEAK_THRESHOLD:
+            return self.live_peak_threshold
+        if address == REG_FIT_SHAPE:
+            return self.fit_shape
+        if address == REG_CAL_FLOOR:
+            return self.cal_floor
+        if address == REG_CAL_TURN_TRACKS:
+            return self.cal_turn_tracks
+        if address in COUNTERS:
+            return self.counters[COUNTERS[address]]
+        if REG_COLLECTOR_BASE <= address < REG_COLLECTOR_BASE + 0x40:
+            pending = self.pending[(address - REG_COLLECTOR_BASE) >> 4]
+            field = address & 0xF
+            if field == 0x0:
+                return pending.threshold
+            if field == 0x4:
+                return pending.gain
+            if field == 0x8:
+                return pending.offset & MASK16
+        return None
+
     # regression engine
 
     def abandon_turn(self):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -492,7 +492,8 @@
     counters = model.counters
     meta = [len(builder.stimulus), len(merged), len(model.records), len(builder.writes),
             counters["drop_count"], counters["cal_updates"], counters["cal_errors"],
-            counters["cal_timeouts"], counters["event_count"], lanes, drain]
+            counters["cal_timeouts"], counters["event_count"], lanes, drain,
+            model.apb_read(gm.REG_STATUS), model.apb_read(gm.REG_CAPABILITY)]
 
     def save(file_name, lines):
         with open(os.path.join(directory, file_name), "w") as handle:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -411,6 +411,71 @@
     assert model.control == 0
 
 
+def test_register_reset_values():
+    model = gm.Model(fit_lanes=3)
+    expected = {
+        0x000: 0x143, 0x004: 0, 0x008: 0x1, 0x010: 0x450, 0x014: 0x2000, 0x018: 0x80002000,
+        0x01C: 0x100, 0x020: 8, 0x030: 0, 0x034: 0, 0x038: 0, 0x03C: 0, 0x040: 0, 0x044: 0,
+    }
+    for collector in range(4):
+        base = 0x100 + 16 * collector
+        expected.update({base: 0x3800, base + 4: 0x10000, base + 8: 0})
+    for address, value in expected.items():
+        assert model.apb_read(address) == value, "%03x reads %r" % (address, model.apb_read(address))
+    assert gm.Model(fit_lanes=2).apb_read(0x000) == 0x142
+    for address in (0x00C, 0x024, 0x048, 0x10C, 0x140, 0xFFC):
+        assert model.apb_read(address) is None
+    # the low address bits are ignored, and read-only registers ignore writes
+    assert model.apb_read(0x00B) == 0x1
+    model.apb_write(0x000, 0xFFFFFFFF)
+    model.apb_write(0x008, 0xFFFFFFFF)
+    assert model.apb_read(0x000) == 0x143
+    assert model.apb_read(0x008) == 0x1
+
+
+def test_drops_seen():
+    model = gm.Model()
+    model.count("drop_count")
+    assert model.apb_read(0x030) == 1
+    assert model.apb_read(0x008) == 0x11
+    # held at 0xFFFF, it still reads 1
+    model.counters["drop_count"] = 0xFFFE
+    for _ in range(3):
+        model.count("drop_count")
+        assert model.apb_read(0x030) == 0xFFFF
+        assert model.apb_read(0x008) & 0x10
+    # a write to STATUS changes nothing, the write to DROP_COUNT clears it
+    model.apb_write(0x008, 0)
+    assert model.apb_read(0x008) == 0x11
+    model.apb_write(0x030, 0xFFFFFFFF)
+    assert model.apb_read(0x030) == 0
+    assert model.apb_read(0x008) == 0x1
+
+
+def drop_stream(track_length):
+    """Three rows at one angle on collector 0, so that the third is dropped, then a new track."""
+    low = gm.pack_data([(100, 6)] * 4)
+    peak = gm.pack_data([(9000, 560)] + [(100, 6)] * 3)
+    stimulus = []
+    for i in range(track_length):
+        data = peak if i in (6, 13, 20) else low
+        stimulus.append((1, 0x0300 << 16 | 0x1000, data))
+    for _ in range(20):
+        stimulus.append((1, 0x0301 << 16 | 0x1000, low))
+    return stimulus
+
+
+def test_drop_and_clear_meet():
+    # the row drops when the boundary at cycle 40 closes the track
+    stimulus = drop_stream(40)
+    for cycle, count, status in ((39, 1, 0x11), (40, 0, 0x1), (41, 0, 0x1)):
+        model = gm.Model()
+        model.run(stimulus, [(0, 0x004, 2), (cycle, 0x030, 0)])
+        assert len(model.linker.open_events()) == 2
+        assert model.apb_read(0x030) == count, "clear at %d" % cycle
+        assert model.apb_read(0x008) == status, "clear at %d" % cycle
+
+
 def test_case_rules_refuse():
     codes = [(100, 6)] * 4
     stimulus = stream(3000, codes, 1000)
