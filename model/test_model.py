#!/usr/bin/env python3
# Self-test of the reference model on small hand-worked examples

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gss_model as gm


class Collector:
    """Stands in for the model around a linker and keeps what it closes or drops."""

    def __init__(self):
        self.closed = []
        self.dropped = []

    def close_event(self, event, first_track, origin):
        self.closed.append((first_track, event.angle, len(event.rows), event.clipped))

    def drop_row(self, row):
        self.dropped.append(row.angle)


def make_row(track, angle, clipped=False, peak=50000):
    samples = [(0, 1000)] * 12
    samples[5] = (int(clipped), peak)
    return gm.Row(track, angle, samples, 0, 0)


def make_linker(bin_shift=4, tolerance=4):
    sink = Collector()
    linker = gm.Linker(sink)
    linker.bin_shift = bin_shift
    linker.tolerance = tolerance
    return linker, sink


def occupied(linker):
    return {address: (event.angle, len(event.rows))
            for address, event in enumerate(linker.table) if event is not None}


# merge arithmetic

def test_merge_high_path():
    assert gm.merge_sample(1000, 77, 0x3800, 0x10000, 0) == (1000, 0, 1)
    assert gm.merge_sample(0x37FF, 16383, 0x3800, 0x10000, 0) == (0x37FF, 0, 1)


def test_merge_low_path():
    # 1000 x 16.0 = 16000
    assert gm.merge_sample(0x3800, 1000, 0x3800, 0x10000, 0) == (16000, 0, 0)
    # offset 10.25 (Q14.2 = 41) on top: 16010.25 rounds to 16010
    assert gm.merge_sample(0x3800, 1000, 0x3800, 0x10000, 41) == (16010, 0, 0)


def test_merge_rounding_half_up():
    # 1 x 0.5 = 0.5 rounds up, 1 x (2047 / 4096) does not
    assert gm.merge_sample(5, 1, 0, 2048, 0)[0] == 1
    assert gm.merge_sample(5, 1, 0, 2047, 0)[0] == 0
    # offsets -0.5 and -0.75 with lo = 0: 0 and -1, which saturates to 0
    assert gm.merge_sample(5, 0, 0, 0, -2)[0] == 0
    assert gm.merge_sample(5, 0, 0, 0, -3)[0] == 0
    # 3 x 0.5 + 0.25 = 1.75 rounds to 2
    assert gm.merge_sample(5, 3, 0, 2048, 1)[0] == 2


def test_merge_saturation_and_clip():
    # 16383 x 63.99976 = 1,048,508.2, just inside 20 bits
    assert gm.merge_sample(16383, 16383, 0x3800, 0x3FFFF, 0) == (1048508, 1, 0)
    # with the largest offset it saturates
    assert gm.merge_sample(16383, 16383, 0x3800, 0x3FFFF, 32767) == (1048575, 1, 0)
    # a large negative offset saturates at 0, and lo below full scale is not clipped
    assert gm.merge_sample(16383, 16382, 0x3800, 0x10000, -32768) == (16382 * 16 - 8192, 0, 0)
    assert gm.merge_sample(16383, 100, 0x3800, 0x10000, -32768) == (0, 0, 0)


# regression solve

def test_solve_by_hand():
    # y = 16 x + 10 with x = 300 and 500, 2048 samples each
    sx = 2048 * 300 + 2048 * 500
    sy = 16 * sx + 10 * 4096
    sxx = 2048 * (300 * 300 + 500 * 500)
    sxy = 16 * sxx + 10 * sx
    assert (sx, sy, sxx, sxy) == (1638400, 26255360, 696320000, 11157504000)
    # den = 167,772,160,000, num = 2,684,354,560,000, G = 16 x 4096
    # X = 167,772,160, O = (X + 2^21) >> 22 = 40, which is 10.0 in Q14.2
    assert gm.solve(sx, sy, sxx, sxy) == (65536, 40)


def test_solve_limits():
    # constant x: den = 0, no update
    assert gm.solve(4096 * 400, 4096 * 6400, 4096 * 160000, 4096 * 400 * 6400) is None
    # falling line: G = 0, and the offset is the mean of y in Q14.2
    sx = 2048 * 300 + 2048 * 500
    sy = 2048 * 1000 + 2048 * 800
    sxx = 2048 * (300 * 300 + 500 * 500)
    sxy = 2048 * (300 * 1000 + 500 * 800)
    assert gm.solve(sx, sy, sxx, sxy) == (0, 3600)
    # slope 100 saturates the gain, and the offset (57,600.5 in Q14.2) saturates high
    sy = 100 * sx
    sxy = 100 * sxx
    assert gm.solve(sx, sy, sxx, sxy) == ((1 << 18) - 1, 32767)
    # y = 16 x - 10000 gives an offset of -40,000 in Q14.2, which saturates low
    sy = 16 * sx - 10000 * 4096
    sxy = 16 * sxx - 10000 * sx
    assert gm.solve(sx, sy, sxx, sxy) == (65536, -32768)


# peak rule

def peaks(values, threshold):
    model = gm.Model()
    model.active_threshold = threshold
    model.track_number = 7
    found = []
    model.linker = type("Sink", (), {"row": lambda self, row: found.append(row)})()
    model.track_samples = [(v, 0, 100 + i, i) for i, v in enumerate(values)]
    model.finish_track()
    return [(row.angle - 100, row.samples[5][1]) for row in found]


def test_peak_rule():
    base = [10] * 30
    values = list(base)
    values[10] = 60
    assert peaks(values, 50) == [(10, 60)]
    # not above the threshold
    assert peaks(values, 60) == []
    # a plateau resolves to its first sample
    values[11] = 60
    assert peaks(values, 50) == [(10, 60)]
    # two peaks seven apart are both found, six apart only the first
    values = list(base)
    values[10] = 60
    values[17] = 60
    assert peaks(values, 50) == [(10, 60), (17, 60)]
    values[17] = 10
    values[16] = 70
    assert peaks(values, 50) == [(16, 70)]
    # the first and last six samples are never peaks
    values = list(base)
    values[5] = 99
    values[24] = 99
    assert peaks(values, 50) == []
    values[24] = 10
    values[23] = 99
    assert peaks(values, 50) == [(23, 99)]


def test_row_window():
    model = gm.Model()
    model.active_threshold = 0
    model.track_number = 3
    rows = []
    model.linker = type("Sink", (), {"row": lambda self, row: rows.append(row)})()
    values = [i if i <= 9 else 0 for i in range(24)]
    model.track_samples = [(v, int(v == 9), 500 + i, i) for i, v in enumerate(values)]
    model.finish_track()
    assert len(rows) == 1
    row = rows[0]
    assert row.angle == 509 and row.track == 3 and row.clipped == 1
    assert [s[1] for s in row.samples] == [4, 5, 6, 7, 8, 9, 0, 0, 0, 0, 0, 0]


# linker rules

def test_open_and_join():
    linker, sink = make_linker(bin_shift=4, tolerance=4)
    linker.marker(10, False, 4, 4, 0)
    linker.row(make_row(10, 0x1234))
    assert occupied(linker) == {0x23: (0x1234, 1)}
    linker.marker(11, False, 4, 4, 0)
    linker.row(make_row(11, 0x1238))
    assert occupied(linker) == {0x23: (0x1234, 2)}
    # 5 away with tolerance 4 opens a new event
    linker.marker(12, False, 4, 4, 0)
    linker.row(make_row(12, 0x1239 + 4))
    assert occupied(linker) == {0x23: (0x1234, 2), 0x24: (0x123D, 1)}


def test_no_join_on_own_track():
    linker, sink = make_linker()
    linker.marker(5, False, 4, 4, 0)
    linker.row(make_row(5, 0x0100))
    linker.row(make_row(5, 0x0107))
    # the second row cannot join the current event, so it opens at h + 1
    assert occupied(linker) == {0x10: (0x0100, 1), 0x11: (0x0107, 1)}


def test_nearest_and_tie():
    linker, sink = make_linker(tolerance=7)
    linker.marker(1, False, 4, 7, 0)
    linker.row(make_row(1, 0x0200))
    linker.row(make_row(1, 0x020A))
    assert occupied(linker) == {0x20: (0x0200, 1), 0x21: (0x020A, 1)}
    # 0x0205 is 5 from the first and 5 from the second: the lower address wins
    linker.marker(2, False, 4, 7, 0)
    linker.row(make_row(2, 0x0205))
    assert occupied(linker) == {0x20: (0x0200, 2), 0x21: (0x020A, 1)}
    # 0x0206 on the next track: 6 from 0x0200 (now previous) and 4 from 0x020A (stale)
    linker.marker(3, False, 4, 7, 0)
    linker.row(make_row(3, 0x0206))
    assert sink.closed == [(1, 0x020A, 1, 0)]
    assert occupied(linker) == {0x20: (0x0200, 3)}


def test_drop_when_both_taken():
    linker, sink = make_linker()
    linker.marker(4, False, 4, 4, 0)
    linker.row(make_row(4, 0x0300))
    linker.row(make_row(4, 0x0307))
    linker.row(make_row(4, 0x030E))
    assert sink.dropped == [0x030E]
    assert len(occupied(linker)) == 2


def test_same_bin_4096_apart():
    linker, sink = make_linker()
    linker.marker(4, False, 4, 4, 0)
    linker.row(make_row(4, 0x0405))
    linker.row(make_row(4, 0x1405))
    assert occupied(linker) == {0x40: (0x0405, 1), 0x41: (0x1405, 1)}
    linker.marker(5, False, 4, 4, 0)
    linker.row(make_row(5, 0x1406))
    linker.row(make_row(5, 0x0404))
    assert occupied(linker) == {0x40: (0x0405, 2), 0x41: (0x1405, 2)}


def test_neighbour_bins_and_wrap():
    linker, sink = make_linker()
    linker.marker(0xFFFE, False, 4, 4, 0)
    # home bin 255, upper half, stored at 255
    linker.row(make_row(0xFFFE, 0xFFFD))
    linker.marker(0xFFFF, False, 4, 4, 0)
    # 0x0001 is 4 away across the wrap; home bin 0, lower half reads 255, 0, 1
    linker.row(make_row(0xFFFF, 0x0001))
    assert occupied(linker) == {255: (0xFFFD, 2)}
    linker.marker(0x0000, False, 4, 4, 0)
    linker.marker(0x0001, False, 4, 4, 0)
    # closed as stale with its first track across the wrap
    assert sink.closed == [(0xFFFE, 0xFFFD, 2, 0)]


def test_five_rows_close_at_once():
    linker, sink = make_linker()
    for track in range(20, 25):
        linker.marker(track, False, 4, 4, 0)
        linker.row(make_row(track, 0x0800 + track % 2, clipped=(track == 22)))
    assert sink.closed == [(20, 0x0800, 5, 1)]
    assert occupied(linker) == {}
    linker.marker(25, False, 4, 4, 0)
    linker.row(make_row(25, 0x0800))
    assert occupied(linker) == {0x80: (0x0800, 1)}


def test_stale_closed_by_sweep():
    linker, sink = make_linker()
    linker.marker(40, False, 4, 4, 0)
    linker.row(make_row(40, 0x0900))
    linker.row(make_row(40, 0x0A00))
    linker.marker(41, False, 4, 4, 0)
    linker.row(make_row(41, 0x0A01))
    assert sink.closed == []
    linker.marker(42, False, 4, 4, 0)
    assert sink.closed == [(40, 0x0900, 1, 0)]
    linker.marker(43, False, 4, 4, 0)
    assert sink.closed == [(40, 0x0900, 1, 0), (40, 0x0A00, 2, 0)]


def test_flush_closes_and_remaps():
    linker, sink = make_linker()
    linker.marker(50, False, 4, 4, 0)
    linker.row(make_row(50, 0x0B00))
    # flush with bin shift 3, which is taken as 4, and tolerance 2
    linker.marker(51, True, 3, 2, 0)
    assert sink.closed == [(50, 0x0B00, 1, 0)]
    assert linker.bin_shift == 4 and linker.tolerance == 2
    linker.row(make_row(51, 0x0B01))
    assert occupied(linker) == {0xB0: (0x0B01, 1)}
    linker.marker(52, True, 12, 7, 0)
    assert linker.bin_shift == 8
    linker.row(make_row(52, 0x0B01))
    assert sink.closed[-1] == (51, 0x0B01, 1, 0)
    assert occupied(linker) == {0x0B: (0x0B01, 1)}


def test_row_offsets():
    assert gm.row_offset(0x1237, 0x1234) == 3
    assert gm.row_offset(0x1230, 0x1237) == -7
    assert gm.row_offset(0x0002, 0xFFFE) == 4
    assert gm.effective_bin_shift(3) == 4
    assert gm.effective_bin_shift(0) == 4
    assert gm.effective_bin_shift(9) == 8


# records

def test_unclipped_report_and_pack():
    event = gm.Event(make_row(7, 0x0105, peak=300), 0)
    event.rows.append(make_row(8, 0x0102, peak=900))
    event.rows.append(make_row(9, 0x0108, peak=900))
    record = gm.make_record(event, 7, gm.RESET_FIT_SHAPE)
    assert (record.amplitude, record.centre_scan, record.centre_track) == (900, -768, 256)
    word = record.pack()
    assert word >> 80 == 7
    assert (word >> 64) & 0xFFFF == 0x0105
    assert (word >> 40) & 0xFFFFFF == 900
    assert (word >> 24) & 0xFFFF == 0x10000 - 768
    assert (word >> 12) & 0xFFF == 256
    assert (word >> 9) & 7 == 3
    assert word & 0x1FF == 0
    assert "%024x" % word == "00070105000384fd00100600"


# banks, registers and the regression engine in a run

def stream(length, codes, track_length, track0=0x0100, angle0=0):
    data = gm.pack_data(codes)
    result = []
    for i in range(length):
        track = track0 + i // track_length
        result.append((1, (track << 16) | ((angle0 + i) & 0xFFFF), data))
    return result


def test_bank_copy_at_boundary():
    codes = [(0x3900, 1000)] * 4
    stimulus = stream(40, codes, 10)
    writes = [
        (0, 0x104, 0x20000),
        (0, 0x108, 0x0000),
        (10, 0x108, 4 * 100),
        (13, 0x104, 0x08000),
        (15, 0x108, 4 * 7),
        (25, 0x100, 0x3A00),
    ]
    merged = gm.Model().run(stimulus, writes)
    values = [word & 0xFFFFF for word in merged]
    # gain 32 from cycle 0; the write at boundary cycle 10 waits one track
    assert values[:20] == [32000] * 20
    assert values[20:30] == [8007] * 10
    # threshold raised above hi: the high-gain code passes
    assert values[30:] == [0x3900] * 10
    assert merged[0] >> 80 == 0x01000000


def test_refill_at_consecutive_boundaries():
    codes = [(0x3FFF, 1000)] * 4
    low = gm.pack_data(codes)
    writes = [(0, 0x108, 0), (5, 0x108, 4 * 100)]

    # one-sample track 0x0101 at cycle 10: the sample at cycle 9 takes the new
    # offset of collector 0 that the boundary at cycle 11 loads
    stimulus = [(1, 0x0100 << 16 | i, low) for i in range(10)] + [(1, 0x0101 << 16 | 10, low)]
    stimulus += [(1, 0x0102 << 16 | i, low) for i in range(11, 20)]
    model = gm.Model()
    values = [word & 0xFFFFF for word in model.run(stimulus, writes)]
    assert values == [16000] * 9 + [16100] * 11
    assert model.refills == [(9, [0])]

    # boundaries two cycles apart leave it with its own bank
    spaced = stimulus[:11] + [(0, 0, 0)] + stimulus[11:]
    model = gm.Model()
    values = [word & 0xFFFFF for word in model.run(spaced, writes)]
    assert values == [16000] * 10 + [16100] * 10
    assert model.refills == []
    try:
        gm.check_case(model, writes, lambda event: 500)
    except gm.ModelError:
        pass
    else:
        raise AssertionError("case rules accepted boundaries two cycles apart")


def test_regression_turns():
    # collector 0 follows hi = 16 lo + 10 with lo alternating, collector 1 is dark
    stimulus = []
    for i in range(9600):
        lo = 300 if i % 2 else 500
        hi = 16 * lo + 10 if i < 4100 else 0x3800
        codes = [(hi, lo), (0, 0), (0, 0), (0, 0)]
        track = 0x0200 + i // 1050
        stimulus.append((1, track << 16 | (i & 0xFFFF), gm.pack_data(codes)))
    model = gm.Model()
    merged = model.run(stimulus, [(0, 0x020, 4), (0, 0x004, 1)])

    # the 4096th sample is at 4095, so the set lands at 4223
    assert model.updates == [(4095, 4223, 0, (65536, 40))]
    assert model.counters["cal_updates"] == 1
    assert model.pending[0] == gm.Coefficients(0x3800, 65536, 40)

    # the boundary at 4200 keeps the old bank, the one at 5250 takes the new set
    assert merged[4199] & 0xFFFFF == 4800
    assert merged[4201] & 0xFFFFF == 4800
    assert merged[5249] & 0xFFFFF == 4800
    assert merged[5251] & 0xFFFFF == 4810

    # collector 1 starts at 5250 and times out at 9450, which starts collector 2
    assert model.counters["cal_timeouts"] == 1
    assert model.turn_collector == 2
    assert model.turn_tracks == 1


def test_regression_error_and_enable():
    stimulus = []
    for i in range(6000):
        codes = [(6400 + i % 3, 400)] * 4
        stimulus.append((1, (0x10 + i // 1000) << 16, gm.pack_data(codes)))
    model = gm.Model()
    model.run(stimulus, [(0, 0x004, 1)])
    assert model.counters["cal_errors"] == 1
    assert model.counters["cal_updates"] == 0
    assert model.pending[0] == gm.Coefficients()
    assert model.turn_collector == 1

    # disabled at 1500 the turn is abandoned, and enabled at 2500 collector 0 starts at 3000
    model = gm.Model()
    model.run(stimulus, [(0, 0x004, 1), (1500, 0x004, 0), (2500, 0x004, 1)])
    assert model.updates == []
    assert model.turn_collector == 0
    assert model.turn_tracks == 3
    assert model.sums[0] == 3000


def test_counters_clear_and_saturate():
    model = gm.Model()
    model.counters["drop_count"] = 0xFFFF
    model.count("drop_count")
    assert model.counters["drop_count"] == 0xFFFF
    model.apb_write(0x030, 0)
    assert model.counters["drop_count"] == 0
    # read-only registers and unknown addresses change nothing
    model.apb_write(0x008, 0xFFFFFFFF)
    model.apb_write(0x0FC, 0xFFFFFFFF)
    assert model.control == 0


def test_register_reset_values():
    model = gm.Model(fit_lanes=3)
    expected = {
        0x000: 0x143, 0x004: 0, 0x008: 0x1, 0x010: 0x450, 0x014: 0x2000, 0x018: 0x80002000,
        0x01C: 0x100, 0x020: 8, 0x030: 0, 0x034: 0, 0x038: 0, 0x03C: 0, 0x040: 0, 0x044: 0,
    }
    for collector in range(4):
        base = 0x100 + 16 * collector
        expected.update({base: 0x3800, base + 4: 0x10000, base + 8: 0})
    for address, value in expected.items():
        assert model.apb_read(address) == value, "%03x reads %r" % (address, model.apb_read(address))
    assert gm.Model(fit_lanes=2).apb_read(0x000) == 0x142
    for address in (0x00C, 0x024, 0x048, 0x10C, 0x140, 0xFFC):
        assert model.apb_read(address) is None
    # the low address bits are ignored, and read-only registers ignore writes
    assert model.apb_read(0x00B) == 0x1
    model.apb_write(0x000, 0xFFFFFFFF)
    model.apb_write(0x008, 0xFFFFFFFF)
    assert model.apb_read(0x000) == 0x143
    assert model.apb_read(0x008) == 0x1


def test_drops_seen():
    model = gm.Model()
    model.count("drop_count")
    assert model.apb_read(0x030) == 1
    assert model.apb_read(0x008) == 0x11
    # held at 0xFFFF, it still reads 1
    model.counters["drop_count"] = 0xFFFE
    for _ in range(3):
        model.count("drop_count")
        assert model.apb_read(0x030) == 0xFFFF
        assert model.apb_read(0x008) & 0x10
    # a write to STATUS changes nothing, the write to DROP_COUNT clears it
    model.apb_write(0x008, 0)
    assert model.apb_read(0x008) == 0x11
    model.apb_write(0x030, 0xFFFFFFFF)
    assert model.apb_read(0x030) == 0
    assert model.apb_read(0x008) == 0x1


def drop_stream(track_length):
    """Three rows at one angle on collector 0, so that the third is dropped, then a new track."""
    low = gm.pack_data([(100, 6)] * 4)
    peak = gm.pack_data([(9000, 560)] + [(100, 6)] * 3)
    stimulus = []
    for i in range(track_length):
        data = peak if i in (6, 13, 20) else low
        stimulus.append((1, 0x0300 << 16 | 0x1000, data))
    for _ in range(20):
        stimulus.append((1, 0x0301 << 16 | 0x1000, low))
    return stimulus


def test_drop_and_clear_meet():
    # the row drops when the boundary at cycle 40 closes the track
    stimulus = drop_stream(40)
    for cycle, count, status in ((39, 1, 0x11), (40, 0, 0x1), (41, 0, 0x1)):
        model = gm.Model()
        model.run(stimulus, [(0, 0x004, 2), (cycle, 0x030, 0)])
        assert len(model.linker.open_events()) == 2
        assert model.apb_read(0x030) == count, "clear at %d" % cycle
        assert model.apb_read(0x008) == status, "clear at %d" % cycle


def test_case_rules_refuse():
    codes = [(100, 6)] * 4
    stimulus = stream(3000, codes, 1000)
    good = [(0, 0x004, 2), (100, 0x010, 0x450)]
    model = gm.Model()
    model.run(stimulus, good)
    gm.check_case(model, good, lambda event: 500)
    for bad in ([(0, 0x004, 2), (700, 0x010, 0x450)],
                [(0, 0x004, 2), (1003, 0x010, 0x450)],
                [(0, 0x004, 2), (100, 0x010, 0x450), (120, 0x014, 9000)],
                [(0, 0x004, 2), (100, 0x030, 0)]):
        model = gm.Model()
        model.run(stimulus, bad)
        try:
            gm.check_case(model, bad, lambda event: 500)
        except gm.ModelError:
            continue
        raise AssertionError("case rules accepted %r" % (bad,))
    # a track that skips one is refused
    skipping = stream(1000, codes, 500) + stream(500, codes, 500, track0=0x0105)
    model = gm.Model()
    model.run(skipping, good)
    try:
        gm.check_case(model, good, lambda event: 500)
    except gm.ModelError:
        pass
    else:
        raise AssertionError("case rules accepted a skipped track")


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
        else:
            print("ok   %s" % name)
    print("%d tests, %d failed" % (len(tests), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
