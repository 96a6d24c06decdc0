#!/usr/bin/env python3
# Generates the test cases under tests/cases from the reference model

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gss_model as gm
from scene import Converter, Lcg, Scene, Spot, exp_neg_q16, triangle

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CONTROL_CAL = 1
CONTROL_DETECT = 2


def fit_lanes_from_package():
    text = open(os.path.join(ROOT, "rtl", "gss_pkg.sv")).read()
    match = re.search(r"FIT_LANES\s*=\s*(\d+)", text)
    if not match:
        raise gm.ModelError("FIT_LANES not found in the package")
    return int(match.group(1))


def detect_config(collector=0, bin_shift=5, tolerance=4):
    return collector | bin_shift << 4 | tolerance << 8


def collector_register(collector, field):
    return gm.REG_COLLECTOR_BASE + 16 * collector + {"threshold": 0, "gain": 4, "offset": 8}[field]


class Builder:
    """Collects stimulus cycles and APB writes, and keeps the first cycle of every track."""

    def __init__(self, seed):
        self.stimulus = []
        self.writes = []
        self.starts = []
        self.junk = Lcg(seed ^ 0x5A5A5A5A)
        # boundaries closer than the interface's rule, see check_case
        self.close_boundaries = False

    def idle(self, count):
        for _ in range(count):
            pos = self.junk.next()
            data = self.junk.next() | self.junk.next() << 32 | self.junk.next() << 64
            self.stimulus.append((0, pos, data & ((1 << 112) - 1)))

    def track(self, track, length, word, angle, gap_rate=0):
        """word(i) gives the 112 data bits of sample i, angle(i) its scan angle."""
        self.starts.append(len(self.stimulus))
        for i in range(length):
            if i and gap_rate and self.junk.below(1000) < gap_rate:
                self.idle(1 + self.junk.below(3))
            pos = (track & 0xFFFF) << 16 | (angle(i) & 0xFFFF)
            self.stimulus.append((1, pos, word(i)))

    def cut(self, length):
        """Drops every cycle from length on; no write may lie there."""
        if any(cycle >= length for cycle, _, _ in self.writes):
            raise gm.ModelError("a write lies beyond the cut at %d" % length)
        if length <= self.starts[-1]:
            raise gm.ModelError("the cut at %d leaves the last track empty" % length)
        del self.stimulus[length:]

    def write(self, cycle, address, data):
        self.writes.append((cycle, address, data & 0xFFFFFFFF))

    def write_in_track(self, index, offset, address, data):
        self.write(self.starts[index] + offset, address, data)

    def set_coefficients(self, cycle, collector, threshold, gain, offset):
        self.write(cycle, collector_register(collector, "threshold"), threshold)
        self.write(cycle, collector_register(collector, "gain"), gain)
        self.write(cycle, collector_register(collector, "offset"), offset & 0xFFFF)


# cases

def case_merge(lanes):
    """Coefficient updates by APB and by calibration, checked sample by sample."""
    builder = Builder(101)
    rng = Lcg(102)
    converters = [Converter(66355, 12 * 256), Converter(64922, -7 * 256),
                  Converter(65741, 3 * 256), Converter(64307, -15 * 256)]

    def word(i):
        codes = []
        for c in range(4):
            choice = rng.below(100)
            if choice < 8:
                # raw code pairs, the threshold edges and full scale included; on
                # collector 0 they stay out of calibration, which it takes for real
                hi = [0, 0x3800 - 1, 0x3800, 0x3FFF, 0x2000, rng.below(16384)][rng.below(6)]
                lo = [0, 1, 16382, 16383, rng.below(16384)][rng.below(5)]
                if c == 0 and hi < 0x3800:
                    lo = rng.below(256)
                codes.append((hi, lo))
                continue
            if c == 0 or choice < 60:
                # overlap range, which qualifies for calibration
                intensity = triangle(i + 37 * c, 300, 4200, 13500) * 256
            else:
                intensity = rng.below(1 << 20) << 8 >> rng.below(6)
            codes.append(converters[c].codes(intensity, rng))
        return gm.pack_data(codes)

    length = 640
    for index in range(12):
        builder.track(0x2310 + index, length, word, lambda i: 0x4000 + 3 * i, gap_rate=50)

    builder.write(0, gm.REG_CONTROL, CONTROL_CAL)
    builder.set_coefficients(0, 0, 0x3800, 0x10000, 0)
    builder.set_coefficients(0, 1, 0x2000, 0x3FFFF, 32767)
    builder.set_coefficients(0, 2, 0x3FFF, 0x0F000, -32768)
    builder.set_coefficients(0, 3, 0x0000, 0x10400, 0x0123)

    builder.write_in_track(1, 20, collector_register(1, "gain"), 0x08000)
    builder.write_in_track(1, 120, collector_register(1, "offset"), -100)
    builder.write_in_track(2, 20, collector_register(2, "gain"), 0x11111)
    builder.write_in_track(2, 100, collector_register(3, "threshold"), 0x3000)
    builder.write_in_track(3, 30, collector_register(0, "offset"), 4 * 25)
    builder.write_in_track(4, 10, collector_register(2, "offset"), -4 * 9)
    builder.write_in_track(5, 40, collector_register(3, "gain"), 0x0FC00)
    builder.write_in_track(5, 110, collector_register(3, "offset"), 4 * 5 + 1)
    builder.write_in_track(6, 60, collector_register(1, "threshold"), 0x3900)
    builder.write_in_track(8, 20, collector_register(1, "gain"), 0x10080)
    builder.write_in_track(8, 90, collector_register(1, "offset"), -3)
    builder.write_in_track(9, 30, collector_register(2, "threshold"), 0x3700)
    builder.idle(10)
    return builder


def case_refill(lanes):
    """Track boundaries on consecutive cycles, with sets loaded by APB and by calibration."""
    builder = Builder(901)
    builder.close_boundaries = True
    rng = Lcg(902)
    converters = [Converter(66355, 12 * 256), Converter(64922, -7 * 256),
                  Converter(65741, 3 * 256), Converter(64307, -15 * 256)]
    served = [0]

    def word(i):
        codes = []
        for c in range(4):
            if rng.below(100) < (80 if c == served[0] else 30):
                intensity = triangle(i + 37 * c, 300, 4200, 13500) * 256
            else:
                intensity = rng.below(1 << 20) << 8 >> rng.below(6)
            codes.append(converters[c].codes(intensity, rng))
        return gm.pack_data(codes)

    # Samples next to the close boundaries take the low-gain path on every
    # collector, so that each shows its offset
    def edge_word():
        return gm.pack_data([(gm.CODE_MAX, 1000 + rng.below(12000)) for _ in range(4)])

    def with_edges(length):
        return lambda i: edge_word() if i in (0, length - 1) else word(i)

    def angle(i):
        return 0x0800 + 3 * i

    def write_sets(index, collectors):
        offset = 20
        for c in collectors:
            threshold = 0x3700 + rng.below(0x900)
            gain = 0x0F000 + rng.below(0x2000)
            bank_offset = rng.spread(30000) & 0xFFFF
            for field, value in (("threshold", threshold), ("gain", gain), ("offset", bank_offset)):
                builder.write_in_track(index, offset, collector_register(c, field), value)
                offset += gm.APB_SPACING

    def single(track):
        builder.track(track, 1, lambda i: edge_word(), angle)

    builder.write(0, gm.REG_CAL_FLOOR, 0x80)
    builder.write(0, gm.REG_CAL_TURN_TRACKS, 64)
    builder.set_coefficients(0, 0, 0x3800, 0x10000, 0)
    builder.set_coefficients(0, 1, 0x3A00, 0x10400, -4000)
    builder.set_coefficients(0, 2, 0x3FFF, 0x0F800, 6000)
    builder.set_coefficients(0, 3, 0x3900, 0x10C00, 0x0123)
    builder.write(0, gm.REG_CONTROL, CONTROL_CAL)

    track = 0x0A00
    for turn in range(4):
        served[0] = turn

        # new sets on every collector, loaded by boundaries on two consecutive cycles
        builder.track(track, 1000, with_edges(1000), angle, gap_rate=40)
        write_sets(len(builder.starts) - 1, range(4))
        single(track + 1)

        # new sets again, loaded by boundaries two cycles apart, which the
        # pipeline takes without a refill
        builder.track(track + 2, 1000, with_edges(1000), angle, gap_rate=40)
        write_sets(len(builder.starts) - 1, range(4))
        single(track + 3)
        builder.idle(1)

        # The served collector's solve lands at edge k+128. Boundaries at
        # k+127, k+128 and k+129 load the old set, the solved one and the
        # solved one again, so the sample at k+126 and the one at k+127 are
        # refilled. The sample at k+128 does not qualify, which keeps the
        # chosen start of the next turn from deciding a result.
        builder.track(track + 4, 8000, with_edges(8000), angle, gap_rate=40)
        write_sets(len(builder.starts) - 1, [c for c in range(4) if c != turn])
        probe = gm.Model(fit_lanes=lanes)
        probe.run(builder.stimulus, sorted(builder.writes, key=lambda write: write[0]))
        if len(probe.updates) != turn + 1 or probe.updates[turn][2] != turn or probe.updates[turn][3] is None:
            raise gm.ModelError("turn %d gave no update of collector %d" % (turn, turn))
        last = probe.updates[turn][0] + gm.SOLVE_LATENCY - 2
        builder.cut(last + 1)
        builder.stimulus[last] = (1, (track + 4) << 16 | angle(last - builder.starts[-1]), edge_word())
        single(track + 5)
        single(track + 6)
        track += 7

    builder.track(track, 600, with_edges(600), angle, gap_rate=40)
    builder.idle(10)
    return builder


def case_regression(lanes):
    """One dark, one saturated, one normal and one constant-x collector."""
    builder = Builder(201)
    rng = Lcg(202)
    converters = [Converter(65600, 4 * 256), Converter(65600, 4 * 256),
                  Converter(66100, -9 * 256), Converter(65536, 0, 0, 0)]

    def word(i):
        dark = triangle(i, 200, 300, 3000) * 256
        saturated = (400000 + rng.below(50000)) * 256
        normal = triangle(i + 50, 700, 4400, 13800) * 256
        if rng.below(100) < 3:
            normal = 20000 * 256
        # lo stays at 500 exactly while hi moves, so den is 0
        constant = 8000 * 256 + rng.spread(7 * 256)
        codes = [converters[0].codes(dark, rng), converters[1].codes(saturated, rng),
                 converters[2].codes(normal, rng), converters[3].codes(constant, rng)]
        return gm.pack_data(codes)

    # Collector 1 never qualifies, so the time-out at the start of track 4
    # begins the turn of collector 2, which solves. That boundary sample is
    # the first of the turn, and it lies far off the line, so that the solved
    # gain and offset show whether it was counted.
    def track_word(index):
        def word_at(i):
            data = word(i)
            if index == 4 and i == 0:
                codes = gm.unpack_data(data)
                codes[2] = (9000, 700)
                data = gm.pack_data(codes)
            return data
        return word_at

    lengths = [512, 512, 512, 512, 2200, 2200, 2200, 2200, 512, 512, 512, 512, 512, 512, 64]
    for index, length in enumerate(lengths):
        builder.track(0x0040 + index, length, track_word(index), lambda i: i * 7, gap_rate=30)

    builder.write(0, gm.REG_CAL_TURN_TRACKS, 2)
    builder.write(0, gm.REG_CAL_FLOOR, 0x100)
    builder.write(0, gm.REG_CONTROL, CONTROL_CAL)

    # a disable in the turn of collector 1 abandons it, and collector 0 starts again
    builder.write_in_track(10, 20, gm.REG_CONTROL, 0)
    builder.write_in_track(11, 20, gm.REG_CONTROL, CONTROL_CAL)
    builder.idle(10)
    return builder


def link_angle(i):
    segment, position = divmod(i, 120)
    base = [0xFF90, 0x1200, 0x2200, 0x1A00][segment]
    return (base + position) & 0xFFFF


def link_index(angle):
    for i in range(480):
        if link_angle(i) == angle:
            return i
    raise gm.ModelError("angle 0x%04x is not on the link track" % angle)


def row_profile(amplitude, peak, clipped):
    """Intensities in Q8 for samples peak-8 .. peak+8 of one row."""
    values = []
    for j in range(-8, 9):
        if clipped:
            # centred half a sample late, so the plateau starts at the peak
            offset = 2 * j - 1
            exponent = 0x2000 * offset * offset >> 2
        else:
            exponent = 0x2000 * j * j
        values.append(amplitude * exp_neg_q16(exponent) >> 8)
    return peak - 8, values


class RowScene:
    """Quiet background with hand-placed rows, noise-free."""

    def __init__(self, background=2000):
        self.converters = [Converter(65536 + 800 * c, 0, 0, 0) for c in range(4)]
        self.scene = Scene(self.converters, [256] * 4, 0)
        self.background = background
        self.scene.background = lambda c, t, s: background * 256

    def row(self, track, peak, amplitude, clipped=False, collectors=(0,)):
        start, values = row_profile(amplitude, peak, clipped)
        for c in collectors:
            self.scene.add_profile(track, c, start, values)

    def word(self, track):
        return lambda i: self.scene.word(track, i)


def case_link(lanes):
    """Bin edges, angle and track wrap, aliasing bins, drops, five-row events and sweep waits."""
    builder = Builder(301)
    rows = RowScene()
    saturate = 300000
    length = 480

    def at(k, angle, amplitude=60000, clipped=False):
        rows.row(k, link_index(angle), amplitude, clipped)

    # angle and track wrap: five rows on tracks 0xFFFE to 0x0002
    for k, angle in zip(range(4, 9), [0xFFFE, 0x0001, 0xFFFD, 0x0000, 0xFFFF]):
        at(k, angle, saturate if k == 6 else 90000, clipped=(k == 6))

    # early rows in a high bin, under the sweep; the third row meets the stale event
    at(1, 0xFF98)
    at(2, 0xFF99)
    at(4, 0xFF9E)

    # bin edges: X opens at 0x23 and Y next to it at 0x24
    at(1, 0x1230)
    at(1, 0x123E)
    at(2, 0x1231)
    at(2, 0x1240)
    at(3, 0x1234)
    at(3, 0x1243)

    # tie at distance 4 from two previous events
    at(5, 0x1260)
    at(5, 0x1268)
    at(6, 0x1264)

    # 4,096 apart with bin shift 4 share bin 0x21
    at(5, 0x1214)
    at(5, 0x2214)
    at(6, 0x2213)
    at(6, 0x1215)

    # three rows in two bins: the third is dropped
    at(7, 0x1A50)
    at(7, 0x1A57)
    at(7, 0x1A5E)

    # six rows: five close at once, the sixth opens a new event
    for k in range(1, 7):
        at(k, 0x1A20, saturate if k in (3, 4) else 70000, clipped=k in (3, 4))

    # one-row clipped event
    at(3, 0x1A68, saturate, clipped=True)

    # open across the change of configuration at track 9
    for k in (7, 8, 9, 10):
        at(k, 0x2240)

    # bin shift 3 (taken as 4): three spots 2,048 apart, no drop
    for k, delta in ((10, 0), (11, 1)):
        at(k, 0x1260 + delta)
        at(k, 0x1A60 + 2 * delta)
        at(k, 0x2260 - delta)

    # tolerance 7: 7 joins, 8 does not
    at(10, 0x1210)
    at(11, 0x1217)
    at(12, 0x1209)
    at(13, 0x1218)

    # clipped two-row event with an unclipped first row
    at(11, 0xFFC0)
    at(12, 0xFFC2, saturate, clipped=True)

    # Rows that meet the sweep on their third descriptor, on tracks 16 to 18
    # (0x000A to 0x000C). Row n of a track peaks at sample 14 + 12n, and its
    # third bin X = 14 + 8n stays close to the sweep front. Track 16 opens an
    # event at X, and track 17 one at X - 1 that no later row matches. A row
    # of track 18 in bin X - 1 finds its home taken and opens at X while the
    # sweep is closing the stale event of track 16 there, so its third read
    # waits for that sweep step. Tracks 19 and 20 close what is left.
    sweep_angles = {}
    for n in range(10):
        peak = 14 + 12 * n
        third = 14 + 8 * n
        for k, angle in ((16, 16 * third + 12), (17, 16 * third - 1), (18, 16 * third - 16)):
            rows.row(k, peak, 60000)
            sweep_angles[(k, peak)] = angle

    def track_angle(k):
        if k < 16:
            return link_angle
        return lambda i: sweep_angles.get((k, i), 0x0800 + i)

    for k in range(21):
        builder.track(0xFFFA + k, length if k < 20 else 64, rows.word(k), track_angle(k))

    builder.write(0, gm.REG_DETECT_CONFIG, detect_config(0, 4, 4))
    builder.write(0, gm.REG_CONTROL, CONTROL_DETECT)
    builder.write_in_track(8, 30, gm.REG_DETECT_CONFIG, detect_config(0, 3, 7))
    builder.idle(10)
    return builder


def case_config(lanes):
    """Shadowed registers written with events open."""
    builder = Builder(401)
    rows = RowScene()
    length = 480

    # collector 0 and collector 2 carry different rows at the same tracks
    for k in range(0, 16):
        rows.row(k, 60, 50000, collectors=(0,))
        rows.row(k, 200, 30000 if k % 3 else 12000, collectors=(2,))
        rows.row(k, 330, 90000, collectors=(0, 2))
    rows.row(6, 420, 320000, clipped=True, collectors=(2,))
    rows.row(7, 421, 150000, collectors=(2,))

    for k in range(18):
        builder.track(0x0700 + k, length, rows.word(k) if k < 16 else rows.word(99),
                      lambda i: 0x3000 + i)

    builder.write(0, gm.REG_CONTROL, CONTROL_DETECT)
    builder.write_in_track(2, 30, gm.REG_DETECT_CONFIG, detect_config(2, 6, 2))
    builder.write_in_track(5, 30, gm.REG_PEAK_THRESHOLD, 20000)
    builder.write_in_track(8, 30, gm.REG_DETECT_CONFIG, detect_config(2, 6, 2))
    builder.write_in_track(10, 20, gm.REG_DETECT_CONFIG, detect_config(0, 12, 7))
    builder.write_in_track(10, 60, gm.REG_PEAK_THRESHOLD, 0x2000)
    builder.write_in_track(12, 30, gm.REG_CONTROL, 0)
    builder.write_in_track(13, 30, gm.REG_CONTROL, CONTROL_DETECT)
    builder.idle(10)
    return builder


def case_fit_worst(lanes):
    """The clipped events that cost the fitter most."""
    builder = Builder(501)
    converters = [Converter(66355, 12 * 256, 0, 0)] + [Converter(65536, 0, 0, 0)] * 3
    scene = Scene(converters, [256] * 4, 0)
    scene.background = lambda c, t, s: 500 * 256
    full_scale = 16383 * 66355 // 4096 + 12
    length = 480

    # five rows with a single clipped sample, so 59 usable
    scene.add_spot(Spot(full_scale * 102 // 100, 60 << 8, 2 << 8))
    # five rows with clipped plateaus
    scene.add_spot(Spot(620000, (160 << 8) + 100, 8 << 8))
    scene.add_spot(Spot(450000, (300 << 8) + 128, 14 << 8))
    # one-row clipped events: a narrow plateau and a wide one
    for k, peak, amplitude in ((3, 230, full_scale * 110 // 100), (9, 400, 900000)):
        start, values = row_profile(amplitude, peak, clipped=True)
        scene.add_profile(k, 0, start, values)

    # a row that rises from zero straight to full scale leaves no usable sample,
    # so the fit fails and the record carries the fallback with fitted = 0
    scene.add_profile(12, 0, 430, [-500 * 256] * 10 + [1000000 * 256] * 9)

    for k in range(19):
        builder.track(0x0030 + k, length, (lambda k: lambda i: scene.word(k, i))(k),
                      lambda i: 0x0800 + i)

    builder.write(0, gm.REG_DETECT_CONFIG, detect_config(0, 5, 7))
    builder.write(0, gm.REG_CONTROL, CONTROL_DETECT)
    builder.idle(10)
    return builder


def case_fit_wide(lanes):
    """The fit_worst scene, fitted with the widest shape."""
    builder = case_fit_worst(lanes)

    # FIT_SHAPE 0 is taken as kx = ky = 64. Every sample then weighs almost
    # the same, and the Gauss-Newton passes scale their matrix by a block
    # shift of up to 6, where the reset shape leaves it at 0.
    builder.write(0, gm.REG_FIT_SHAPE, 0)
    return builder


# row tracks and clipped slots (of 63) by lane count
WORKLOAD_LAYOUT = {
    2: (19, 31),
    3: (18, 39),
    4: (18, 39),
}


def case_workload(lanes):
    """Sustained stream with clipped events at the throughput that the fitter must meet."""
    row_tracks, clipped_count = WORKLOAD_LAYOUT[lanes]
    builder = Builder(601)
    rng = Lcg(602)
    converters = [Converter(66355, 12 * 256), Converter(64922, -7 * 256),
                  Converter(65741, 3 * 256), Converter(64307, -15 * 256)]
    scales = [256, 218, 294, 179]
    scene = Scene(converters, scales, 603)
    scene.background = lambda c, t, s: triangle(s + 97 * c + 13 * t, 512, 4600, 11000) << 8

    track_length = 2048
    slot_count = 63
    period = 7

    # slot s repeats every 7 tracks from its own phase, and every row lies
    # before track row_tracks (an unclipped spot can reach 2.7 tracks from its
    # centre, a clipped one 2.25)
    for slot in range(slot_count):
        clipped = slot * clipped_count // slot_count != (slot + 1) * clipped_count // slot_count
        phase = (3 * slot) % period
        for centre_track in range(phase - 1, row_tracks - 2, period):
            if not clipped and centre_track > row_tracks - 4:
                continue
            centre_sample = (16 + 32 * slot) * 256 + rng.spread(3 * 256)
            if clipped and centre_track != 0 and centre_track != 1:
                # centred within a quarter track, so exactly five rows pass the
                # threshold and the event closes at its fifth row. Spots centred
                # on tracks 0 and 1 stay unclipped, because their partial events
                # would close together in the sweeps of tracks 4 and 5.
                fraction = rng.below(64)
                amplitude = 330000 + rng.below(270000)
            else:
                fraction = rng.below(256)
                amplitude = 25000 + rng.below(200000)
            scene.add_spot(Spot(amplitude, centre_sample, (centre_track << 8) + fraction))

    # two short quiet tracks close the last events: the first holds a whole
    # sweep, the second only starts the last one
    lengths = [track_length] * row_tracks + [448, 64]
    for k, length in enumerate(lengths):
        builder.track(0x0400 + k, length, (lambda k: lambda i: scene.word(k, i))(k),
                      lambda i: 0xFC00 + i)

    builder.write(0, gm.REG_PEAK_THRESHOLD, 20000)
    builder.write(0, gm.REG_DETECT_CONFIG, detect_config(0, 4, 4))
    builder.write(0, gm.REG_FIT_SHAPE, gm.RESET_FIT_SHAPE)
    for c in range(4):
        builder.set_coefficients(0, c, 0x3800, 0x10000, 0)
    builder.write(0, gm.REG_CONTROL, CONTROL_CAL | CONTROL_DETECT)
    return builder


CASES = [
    ("workload", case_workload),
    ("merge", case_merge),
    ("regression", case_regression),
    ("link", case_link),
    ("config", case_config),
    ("fit_worst", case_fit_worst),
    ("fit_wide", case_fit_wide),
    ("refill", case_refill),
]


# output

def fit_cycles_for(lanes):
    """Fitter occupancy of the specification's schedule, with one cycle for every
    read after the first of each pass that a row write could delay."""

    def cycles(event):
        rows = len(event.rows)
        return 265 + 3 * rows * 24 // lanes + 3 * (rows - 1)

    return cycles


def run_case(name, make, lanes):
    builder = make(lanes)
    builder.writes.sort(key=lambda write: write[0])
    model = gm.Model(fit_lanes=lanes)
    merged = model.run(builder.stimulus, builder.writes)
    schedule = gm.check_case(model, builder.writes, fit_cycles_for(lanes),
                             close_boundaries=builder.close_boundaries)
    if builder.close_boundaries:
        # A boundary may lie at the landing edge k+128, where the model's
        # chosen turn start and the specification's k+129 differ. The case
        # must give the same results with either.
        other = gm.Model(fit_lanes=lanes, turn_delay=1)
        if (other.run(builder.stimulus, builder.writes) != merged or other.counters != model.counters
                or other.updates != model.updates):
            raise gm.ModelError("the results depend on the edge at which the next turn begins")
        for c in range(4):
            if not any(c in changed for _, changed in model.refills):
                raise gm.ModelError("no refilled sample of collector %d shows its new offset" % c)
    return builder, model, merged, schedule


def write_case(directory, builder, model, merged, schedule, lanes):
    os.makedirs(directory, exist_ok=True)
    drain = max(schedule.drain + 1000, 2000)
    counters = model.counters
    meta = [len(builder.stimulus), len(merged), len(model.records), len(builder.writes),
            counters["drop_count"], counters["cal_updates"], counters["cal_errors"],
            counters["cal_timeouts"], counters["event_count"], lanes, drain,
            model.apb_read(gm.REG_STATUS), model.apb_read(gm.REG_CAPABILITY)]

    def save(file_name, lines):
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    save("meta.hex", ["%08x" % value for value in meta])
    save("stimulus.hex", ["%037x" % (valid << 144 | pos << 112 | data)
                          for valid, pos, data in builder.stimulus])
    save("apb.hex", ["%020x" % (cycle << 48 | 1 << 44 | address << 32 | data)
                     for cycle, address, data in builder.writes])
    save("merged.hex", ["%028x" % word for word in merged])
    save("events.hex", ["%024x" % record.pack() for record in model.records])
    return meta


def summary(name, model, schedule, meta):
    clipped = sum(1 for record in model.records if record.clipped)
    line = ("%-10s cycles %6d  records %4d (clipped %3d)  drops %d  updates %d  errors %d  "
            "timeouts %d  window rows %3d  queues %d/%d  drain %d"
            % (name, meta[0], meta[2], clipped, meta[4], meta[5], meta[6], meta[7],
               schedule.max_window_rows, schedule.max_clipped_queue,
               schedule.max_unclipped_queue, meta[10]))
    if clipped:
        line += "  clipped interval %d" % (meta[0] // clipped)
    if model.refills:
        shown = [sum(1 for _, changed in model.refills if c in changed) for c in range(4)]
        line += "  refilled %d, new offset shown %s" % (len(model.refills), "/".join(map(str, shown)))
    return line


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args(argv)
    lanes = args.lanes or fit_lanes_from_package()

    status = 0
    for name, make in CASES:
        if args.cases and name not in args.cases:
            continue
        try:
            builder, model, merged, schedule = run_case(name, make, lanes)
        except gm.ModelError as error:
            print("%-10s FAILED: %s" % (name, error))
            status = 1
            continue
        if name == "workload":
            clipped = sum(1 for record in model.records if record.clipped)
            bound = 1500 // lanes
            if clipped < 64 or len(builder.stimulus) > clipped * bound or model.counters["drop_count"]:
                print("workload   FAILED: %d clipped events in %d cycles (%d a clipped event, "
                      "limit %d), %d drops" % (clipped, len(builder.stimulus),
                                               len(builder.stimulus) // max(clipped, 1), bound,
                                               model.counters["drop_count"]))
                status = 1
                continue
        meta = write_case(os.path.join(args.output, name), builder, model, merged, schedule, lanes)
        print(summary(name, model, schedule, meta))
    return status


if __name__ == "__main__":
    sys.exit(main())
