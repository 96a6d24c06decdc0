# Bit-accurate reference model of icicle_gss (merge, calibration, events)

import os
import sys

MASK16 = 0xFFFF
CODE_MAX = 16383
INTENSITY_MAX = (1 << 20) - 1
GAIN_MAX = (1 << 18) - 1
TURN_SAMPLES = 4096
SOLVE_LATENCY = 128
COUNTER_MAX = 0xFFFF
WINDOW_ROWS = 256
DESCRIPTORS = 256
EVENT_QUEUE_DEPTH = 8
LINKER_QUEUE_DEPTH = 4
COLLECTORS = 4

# metal revision of the layout, read in CAPABILITY[11:8]
METAL_REVISION = 1

# a write at cycle N > 0 lands somewhere inside this many cycles
APB_WINDOW = 400
APB_SPACING = 40

REG_CAPABILITY = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_DETECT_CONFIG = 0x010
REG_PEAK_THRESHOLD = 0x014
REG_FIT_SHAPE = 0x018
REG_CAL_FLOOR = 0x01C
REG_CAL_TURN_TRACKS = 0x020
REG_DROP_COUNT = 0x030
REG_CAL_UPDATES = 0x034
REG_CAL_ERRORS = 0x038
REG_CAL_TIMEOUTS = 0x03C
REG_EVENT_COUNT = 0x040
REG_FIT_CYCLES_MAX = 0x044
REG_COLLECTOR_BASE = 0x100

COUNTERS = {
    REG_DROP_COUNT: "drop_count",
    REG_CAL_UPDATES: "cal_updates",
    REG_CAL_ERRORS: "cal_errors",
    REG_CAL_TIMEOUTS: "cal_timeouts",
    REG_EVENT_COUNT: "event_count",
    REG_FIT_CYCLES_MAX: "fit_cycles_max",
}

RESET_THRESHOLD = 0x3800
RESET_GAIN = 0x10000
RESET_OFFSET = 0
RESET_DETECT_CONFIG = 0x450
RESET_PEAK_THRESHOLD = 0x2000
RESET_FIT_SHAPE = 0x80002000
RESET_CAL_FLOOR = 0x100
RESET_CAL_TURN_TRACKS = 8


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat20(value):
    return min(max(value, 0), INTENSITY_MAX)


def merge_sample(hi, lo, threshold, gain, offset):
    """Returns (intensity, clipped, use_high); offset is signed Q14.2."""
    if hi < threshold:
        return hi, 0, 1
    intensity = sat20((lo * gain + offset * 1024 + 2048) >> 12)
    return intensity, int(lo == CODE_MAX), 0


def solve(sum_x, sum_y, sum_xx, sum_xy):
    """Returns (gain, offset), or None when the denominator is not positive."""
    den = TURN_SAMPLES * sum_xx - sum_x * sum_x
    num = TURN_SAMPLES * sum_xy - sum_x * sum_y
    if den <= 0:
        return None
    if num <= 0:
        gain = 0
    else:
        gain = min(num * 4096 // den, GAIN_MAX)
    x = TURN_SAMPLES * sum_y - gain * sum_x
    offset = (x + (1 << 21)) >> 22
    offset = min(max(offset, -32768), 32767)
    return gain, offset


def effective_bin_shift(field):
    return min(max(field, 4), 8)


def angle_difference(a, b):
    return signed(a - b, 16)


def row_offset(peak_angle, event_angle):
    # rebuilt from the four spare bits, as the reporter and fitter do
    return signed(((peak_angle & 15) - (event_angle & 15)) & 15, 4)


# samples and stimulus words

def unpack_data(word):
    codes = []
    for c in range(4):
        hi = (word >> (28 * c)) & 0x3FFF
        lo = (word >> (28 * c + 14)) & 0x3FFF
        codes.append((hi, lo))
    return codes


def boundary_cycles(stimulus):
    """Cycles of the valid samples that begin a track."""
    cycles = set()
    last_track = None
    for cycle, (valid, pos, _) in enumerate(stimulus):
        if valid:
            track = pos >> 16
            if last_track is None or track != last_track:
                cycles.add(cycle)
            last_track = track
    return cycles


def pack_data(codes):
    word = 0
    for c, (hi, lo) in enumerate(codes):
        word |= (hi & 0x3FFF) << (28 * c)
        word |= (lo & 0x3FFF) << (28 * c + 14)
    return word


class Coefficients:
    def __init__(self, threshold=RESET_THRESHOLD, gain=RESET_GAIN, offset=RESET_OFFSET):
        self.threshold = threshold
        self.gain = gain
        self.offset = offset

    def copy(self):
        return Coefficients(self.threshold, self.gain, self.offset)

    def __eq__(self, other):
        return (self.threshold, self.gain, self.offset) == (other.threshold, other.gain, other.offset)

    def __repr__(self):
        return "Coefficients(%d, 0x%05x, %d)" % (self.threshold, self.gain, self.offset)


class Record:
    def __init__(self, track, angle, amplitude, centre_scan, centre_track, rows, clipped, fitted):
        self.track = track & MASK16
        self.angle = angle & MASK16
        if not 0 <= amplitude < (1 << 24):
            raise ModelError("amplitude %d out of range" % amplitude)
        if not -32768 <= centre_scan < 32768:
            raise ModelError("centre_scan %d out of range" % centre_scan)
        if not 0 <= centre_track < 4096:
            raise ModelError("centre_track %d out of range" % centre_track)
        self.amplitude = amplitude
        self.centre_scan = centre_scan
        self.centre_track = centre_track
        self.rows = rows
        self.clipped = int(clipped)
        self.fitted = int(fitted)

    def pack(self):
        word = self.track << 80
        word |= self.angle << 64
        word |= self.amplitude << 40
        word |= (self.centre_scan & 0xFFFF) << 24
        word |= self.centre_track << 12
        word |= self.rows << 9
        word |= self.clipped << 8
        word |= self.fitted << 7
        return word

    def __repr__(self):
        return ("Record(track=0x%04x angle=0x%04x amp=%d cs=%d ct=%d rows=%d clipped=%d fitted=%d)"
                % (self.track, self.angle, self.amplitude, self.centre_scan, self.centre_track,
                   self.rows, self.clipped, self.fitted))


# profile fit of clipped events

_fit_event = None


def fit_event(rows, kx, ky):
    global _fit_event
    if _fit_event is None:
        here = os.path.dirname(os.path.abspath(__file__))
        if not os.path.exists(os.path.join(here, "fitter.py")):
            raise ModelError("model/fitter.py is missing, so clipped events cannot be fitted")
        if here not in sys.path:
            sys.path.insert(0, here)
        import fitter
        _fit_event = fitter.fit_event
    return _fit_event(rows, kx, ky)


def report_unclipped(event):
    best = None
    for index, row in enumerate(event.rows):
        peak = row.samples[5][1]
        if best is None or peak > best[0]:
            best = (peak, row_offset(row.angle, event.angle), index)
    peak, offset, index = best
    return peak, offset * 256, index * 256, 0


def make_record(event, first_track, fit_shape):
    if event.clipped:
        rows = [(row_offset(row.angle, event.angle), [tuple(s) for s in row.samples])
                for row in event.rows]
        kx = fit_shape & 0xFFFF
        ky = fit_shape >> 16
        amplitude, centre_scan, centre_track, fitted = fit_event(rows, kx, ky)
    else:
        amplitude, centre_scan, centre_track, fitted = report_unclipped(event)
    return Record(first_track, event.angle, amplitude, centre_scan, centre_track,
                  len(event.rows), event.clipped, fitted)


# detector rows and linker events

class Row:
    def __init__(self, track, angle, samples, index, cycle):
        self.track = track
        self.angle = angle
        self.samples = samples
        self.clipped = int(any(flag for flag, _ in samples))
        self.index = index
        self.cycle = cycle
        self.pointer = None


class Event:
    def __init__(self, row, tag):
        self.angle = row.angle
        self.tag = tag
        self.clipped = row.clipped
        self.rows = [row]


class Linker:
    """Descriptor table with the row update and sweep rules, applied in one serial order."""

    def __init__(self, model):
        self.model = model
        self.table = [None] * DESCRIPTORS
        self.track = 0
        self.bin_shift = effective_bin_shift((RESET_DETECT_CONFIG >> 4) & 15)
        self.tolerance = (RESET_DETECT_CONFIG >> 8) & 7
        self.flush = False

    def state(self, event):
        tag = self.track & 3
        if event.tag == tag:
            return "current"
        if event.tag == (tag - 1) & 3 and not self.flush:
            return "previous"
        return "stale"

    def close(self, address, origin):
        event = self.table[address]
        self.table[address] = None
        last = (self.track - ((self.track - event.tag) & 3)) & MASK16
        first = (last - (len(event.rows) - 1)) & MASK16
        self.model.close_event(event, first, origin)

    def marker(self, track, flush, bin_shift_field, tolerance, index):
        self.track = track
        self.flush = flush
        if flush:
            self.bin_shift = effective_bin_shift(bin_shift_field)
            self.tolerance = tolerance

        # sweep, taken ahead of the rows of this track
        for address in range(DESCRIPTORS):
            event = self.table[address]
            if event is None:
                continue
            if self.state(event) == "stale" or len(event.rows) == 5:
                self.close(address, ("sweep", index, address))

    def row(self, row):
        shift = self.bin_shift
        width = 1 << shift
        home = (row.angle >> shift) & 255
        if row.angle % width < width // 2:
            addresses = [(home - 1) & 255, home, (home + 1) & 255]
        else:
            addresses = [home, (home + 1) & 255, (home + 2) & 255]

        # join the nearest previous event
        best = None
        for address in addresses:
            event = self.table[address]
            if event is None or self.state(event) != "previous" or len(event.rows) >= 5:
                continue
            distance = abs(angle_difference(row.angle, event.angle))
            if distance > self.tolerance:
                continue
            if best is None or distance < best[0]:
                best = (distance, address)
        if best is not None:
            address = best[1]
            event = self.table[address]
            event.rows.append(row)
            event.tag = self.track & 3
            event.clipped |= row.clipped
            if len(event.rows) == 5:
                self.close(address, ("row", row))
            return

        # open at the home bin or the one above
        for address in (home, (home + 1) & 255):
            event = self.table[address]
            if event is None or self.state(event) == "stale":
                if event is not None:
                    self.close(address, ("row", row))
                self.table[address] = Event(row, self.track & 3)
                return
        self.model.drop_row(row)

    def open_events(self):
        return [event for event in self.table if event is not None]


class Model:
    def __init__(self, fit_lanes=3, turn_delay=0):
        self.fit_lanes = fit_lanes
        # Edges after a solve lands before a boundary may begin the next turn:
        # 0 is the model's chosen rule, 1 the specification's edge k+129
        self.turn_delay = turn_delay

        # registers
        self.control = 0
        self.live_detect_config = RESET_DETECT_CONFIG
        self.live_peak_threshold = RESET_PEAK_THRESHOLD
        self.config_changed = False
        self.fit_shape = RESET_FIT_SHAPE
        self.cal_floor = RESET_CAL_FLOOR
        self.cal_turn_tracks = RESET_CAL_TURN_TRACKS
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.pending = [Coefficients() for _ in range(4)]
        self.staged_gain = [RESET_GAIN] * 4
        self.banks = [Coefficients() for _ in range(4)]

        # regression engine
        self.turn_collector = None
        self.next_collector = 0
        self.turn_tracks = 0
        self.sums = [0, 0, 0, 0, 0]
        self.solve_done = None
        self.solve_result = None
        self.solve_collector = None
        self.turn_due = False
        self.turn_from = 0
        self.updates = []

        # detector
        self.active_collector = RESET_DETECT_CONFIG & 3
        self.active_threshold = RESET_PEAK_THRESHOLD
        self.searching = False
        self.track_samples = []
        self.rows = []
        self.row_index = 0

        self.linker = Linker(self)
        self.closed = []
        self.records = []
        self.boundaries = []
        self.refills = []
        self.markers = []
        self.marker_tracks = []

    # counters

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    # register writes

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            old_enable = self.control & 1
            self.control = data & 3
            if old_enable and not self.control & 1:
                self.abandon_turn()
            elif not old_enable and self.control & 1:
                self.turn_due = True
        elif address == REG_DETECT_CONFIG:
            self.live_detect_config = data & 0x7F3
            self.config_changed = True
        elif address == REG_PEAK_THRESHOLD:
            self.live_peak_threshold = data & 0xFFFFF
            self.config_changed = True
        elif address == REG_FIT_SHAPE:
            self.fit_shape = data
        elif address == REG_CAL_FLOOR:
            self.cal_floor = data & 0x3FFF
        elif address == REG_CAL_TURN_TRACKS:
            self.cal_turn_tracks = data & 0xFF
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif REG_COLLECTOR_BASE <= address < REG_COLLECTOR_BASE + 0x40:
            collector = (address - REG_COLLECTOR_BASE) >> 4
            field = address & 0xF
            if field == 0x0:
                self.pending[collector].threshold = data & 0x3FFF
            elif field == 0x4:
                self.staged_gain[collector] = data & GAIN_MAX
            elif field == 0x8:
                self.pending[collector].gain = self.staged_gain[collector]
                self.pending[collector].offset = signed(data, 16)

    # Register reads. The model has no timing of the descriptor clear or the
    # fitter, so STATUS is the word of a block whose event path has gone idle.

    def status(self):
        collector = self.next_collector if self.turn_collector is None else self.turn_collector
        drops_seen = int(self.counters["drop_count"] != 0)
        return 1 | collector << 1 | drops_seen << 4

    def apb_read(self, address):
        """The word that a read returns, or None where the access ends with an error."""
        address &= 0xFFC
        if address == REG_CAPABILITY:
            return METAL_REVISION << 8 | COLLECTORS << 4 | self.fit_lanes
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status()
        if address == REG_DETECT_CONFIG:
            return self.live_detect_config
        if address == REG_PEAK_THRESHOLD:
            return self.live_peak_threshold
        if address == REG_FIT_SHAPE:
            return self.fit_shape
        if address == REG_CAL_FLOOR:
            return self.cal_floor
        if address == REG_CAL_TURN_TRACKS:
            return self.cal_turn_tracks
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        if REG_COLLECTOR_BASE <= address < REG_COLLECTOR_BASE + 0x40:
            pending = self.pending[(address - REG_COLLECTOR_BASE) >> 4]
            field = address & 0xF
            if field == 0x0:
                return pending.threshold
            if field == 0x4:
                return pending.gain
            if field == 0x8:
                return pending.offset & MASK16
        return None

    # regression engine

    def abandon_turn(self):
        if self.solve_done is not None:
            raise ModelError("cal_enable falls while a solve is pending")
        self.turn_collector = None
        self.next_collector = 0
        self.turn_due = False

    def start_turn(self, collector):
        self.turn_collector = collector
        self.turn_tracks = 1
        self.sums = [0, 0, 0, 0, 0]

    def regression_boundary(self, cycle):
        if not self.control & 1:
            return
        if self.solve_done is not None:
            return
        if self.turn_collector is None:
            if self.turn_due and cycle >= self.turn_from:
                self.turn_due = False
                self.start_turn(self.next_collector)
            return
        self.turn_tracks += 1
        limit = self.cal_turn_tracks or 256
        if self.turn_tracks == limit + 1:
            self.count("cal_timeouts")
            self.start_turn((self.turn_collector + 1) & 3)

    def regression_sample(self, cycle, codes, use_high):
        collector = self.turn_collector
        if collector is None:
            return
        hi, lo = codes[collector]
        if not use_high[collector] or lo < self.cal_floor:
            return
        sums = self.sums
        sums[0] += 1
        sums[1] += lo
        sums[2] += hi
        sums[3] += lo * lo
        sums[4] += lo * hi
        if sums[0] == TURN_SAMPLES:
            self.solve_result = solve(sums[1], sums[2], sums[3], sums[4])
            self.solve_collector = collector
            self.solve_done = cycle + SOLVE_LATENCY
            self.turn_collector = None
            self.next_collector = (collector + 1) & 3
            self.updates.append((cycle, self.solve_done, collector, self.solve_result))

    def regression_land(self, cycle):
        if self.solve_done is None or cycle < self.solve_done:
            return
        if self.solve_result is None:
            self.count("cal_errors")
        else:
            gain, offset = self.solve_result
            pending = self.pending[self.solve_collector]
            pending.gain = gain
            pending.offset = offset
            self.count("cal_updates")
        self.solve_done = None
        self.solve_result = None
        # the next turn waits for a boundary captured at this edge or later
        self.turn_due = bool(self.control & 1)
        self.turn_from = cycle + self.turn_delay

    # detector

    def detector_boundary(self, track, cycle):
        self.finish_track()
        flush = self.config_changed
        if flush:
            self.config_changed = False
            self.active_collector = self.live_detect_config & 3
            self.active_threshold = self.live_peak_threshold
        bin_shift = (self.live_detect_config >> 4) & 15
        tolerance = (self.live_detect_config >> 8) & 7
        self.markers.append(cycle)
        self.marker_tracks.append(track)
        self.linker.marker(track, flush, bin_shift, tolerance, len(self.markers) - 1)
        self.searching = bool(self.control & 2)
        self.track_number = track
        self.track_samples = []

    def detector_sample(self, angle, intensities, clipped, cycle):
        if self.searching:
            c = self.active_collector
            self.track_samples.append((intensities[c], clipped[c], angle, cycle))

    def finish_track(self):
        samples = self.track_samples
        self.track_samples = []
        if not samples:
            return
        values = [s[0] for s in samples]
        threshold = self.active_threshold
        for i in range(6, len(samples) - 6):
            v = values[i]
            if v <= threshold:
                continue
            if any(v <= values[i - k] for k in range(1, 7)):
                continue
            if any(v < values[i + k] for k in range(1, 7)):
                continue
            row_samples = [(s[1], s[0]) for s in samples[i - 5:i + 7]]
            # written two cycles after sample i+6 was at stage 5
            row = Row(self.track_number, samples[i][2], row_samples, self.row_index,
                      samples[i + 6][3] + 6)
            row.marker = len(self.markers) - 1
            self.row_index += 1
            self.rows.append(row)
            self.linker.row(row)

    def drop_row(self, row):
        row.dropped = True
        self.count("drop_count")

    def close_event(self, event, first_track, origin):
        record = make_record(event, first_track, self.fit_shape)
        self.closed.append((event, record, origin))
        self.records.append(record)
        self.count("event_count")

    def offset_ahead(self, collector, cycle, writes):
        """The collector's pending offset as a boundary two cycles later copies it."""
        offset = self.pending[collector].offset
        address = REG_COLLECTOR_BASE + 16 * collector + 8
        for ahead in (1, 2):
            for when, written, data in writes:
                if when == cycle + ahead - 1 and written & 0xFFC == address:
                    offset = signed(data, 16)
            if (self.solve_done == cycle + ahead and self.solve_result is not None
                    and self.solve_collector == collector):
                offset = self.solve_result[1]
        return offset

    # whole run

    def run(self, stimulus, writes):
        """stimulus: list of (valid, pos, data); writes: list of (cycle, address, data)."""
        writes = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
        writes = [w for _, w in writes]
        position = 0
        while position < len(writes) and writes[position][0] == 0:
            self.apb_write(writes[position][1], writes[position][2])
            position += 1

        # Boundaries on two consecutive cycles break the interface's rule of
        # four valid samples apart. A sample takes its offset from its bank as
        # the bank stands when the sample enters stage 4, and the second of
        # those boundaries refills the bank of the sample captured just before
        # the first, which therefore takes the offset that the second loads.
        # That offset is looked ahead for here and compared with what the
        # second boundary copies.
        starts = boundary_cycles(stimulus)
        refill_offsets = {}

        merged = []
        last_track = None
        for cycle, (valid, pos, data) in enumerate(stimulus):
            self.regression_land(cycle)
            if valid:
                track = pos >> 16
                boundary = last_track is None or track != last_track
                last_track = track
                codes = unpack_data(data)
                if boundary:
                    self.boundaries.append(cycle)
                    for c in range(4):
                        self.banks[c] = self.pending[c].copy()
                    for c, offset in refill_offsets.pop(cycle, ()):
                        if self.banks[c].offset != offset:
                            raise ModelError("the offset of collector %d changed under the sample refilled at %d"
                                             % (c, cycle - 2))
                    self.regression_boundary(cycle)
                    self.detector_boundary(track, cycle)
                refilled = cycle + 1 in starts and cycle + 2 in starts
                changed = []
                intensities = []
                clipped = []
                use_high = []
                for c in range(4):
                    bank = self.banks[c]
                    offset = bank.offset
                    if refilled:
                        offset = self.offset_ahead(c, cycle, writes[position:])
                        refill_offsets.setdefault(cycle + 2, []).append((c, offset))
                    value, flag, high = merge_sample(codes[c][0], codes[c][1],
                                                     bank.threshold, bank.gain, offset)
                    if refilled and value != merge_sample(codes[c][0], codes[c][1], bank.threshold,
                                                          bank.gain, bank.offset)[0]:
                        changed.append(c)
                    intensities.append(value)
                    clipped.append(flag)
                    use_high.append(high)
                if refilled:
                    self.refills.append((cycle, changed))
                self.regression_sample(cycle, codes, use_high)
                self.detector_sample(pos & MASK16, intensities, clipped, cycle)
                word = 0
                for c in range(4):
                    word |= intensities[c] << (20 * c)
                merged.append((pos << 80) | word)
            while position < len(writes) and writes[position][0] == cycle:
                self.apb_write(writes[position][1], writes[position][2])
                position += 1
        self.finish_track()
        self.end_cycle = len(stimulus)
        if position != len(writes):
            raise ModelError("APB write after the last stimulus cycle")
        self.merged = merged
        return merged


# timing estimate and case checks

class Schedule:
    """Pessimistic timing of the event path, used only to keep cases clear of drops.

    Sweep and row figures are the linker's own: a sweep takes 261 cycles plus one
    for each event it closes, a row holds the port for four cycles, and a row
    decides about ten cycles after it is written."""

    def __init__(self, model, fit_cycles):
        # sweeps
        rows_behind = [0] * len(model.markers)
        for row in model.rows:
            rows_behind[row.marker] += 1
        sweep_closes = [0] * len(model.markers)
        for _, _, origin in model.closed:
            if origin[0] == "sweep":
                sweep_closes[origin[1]] += 1
        self.sweeps = []
        self.sweep_overruns = []
        self.max_markers_waiting = 0
        free = 0
        for index, boundary in enumerate(model.markers):
            arrival = boundary + 6
            start = max(arrival, free)
            length = 261 + sweep_closes[index] + 4 * rows_behind[index]
            free = start + length
            self.sweeps.append((start, length))
            if index + 1 < len(model.markers) and free > model.markers[index + 1] + 6:
                self.sweep_overruns.append(boundary)
            # markers not yet swept when this one arrives, the running sweep's included
            waiting = sum(1 for begin, span in self.sweeps[:-1] if begin + span > arrival)
            self.max_markers_waiting = max(self.max_markers_waiting, waiting)

        # event queues, fitter and reporter
        def close_cycle(origin):
            if origin[0] == "row":
                return origin[1].cycle + 10
            start, length = self.sweeps[origin[1]]
            return start + 5 + origin[2] * length // 256

        events = sorted(((close_cycle(origin), n, event) for n, (event, _, origin)
                         in enumerate(model.closed)), key=lambda item: (item[0], item[1]))
        fitter_free = 0
        reporter_free = 0
        clipped_starts = []
        unclipped_starts = []
        releases = []
        self.fit_busy = []
        self.finish = 0
        self.max_clipped_queue = 0
        self.max_unclipped_queue = 0
        for arrival, _, event in events:
            arrival += 2
            if event.clipped:
                length = fit_cycles(event)
                start = max(arrival, fitter_free)
                fitter_free = start + length
                waiting = sum(1 for s in clipped_starts if s > arrival) + (start > arrival)
                self.max_clipped_queue = max(self.max_clipped_queue, waiting)
                clipped_starts.append(start)
                self.fit_busy.append(length)
            else:
                length = 8 + 4 * len(event.rows)
                start = max(arrival, reporter_free)
                reporter_free = start + length
                waiting = sum(1 for s in unclipped_starts if s > arrival) + (start > arrival)
                self.max_unclipped_queue = max(self.max_unclipped_queue, waiting)
                unclipped_starts.append(start)
            end = start + length
            for index in range(len(event.rows)):
                releases.append(end + 2 + index)
            self.finish = max(self.finish, end + 2 + len(event.rows))

        # window occupancy
        changes = [(row.cycle, 1) for row in model.rows]
        changes += [(cycle, -1) for cycle in releases]
        changes += [(row.cycle + 10, -1) for row in model.rows if getattr(row, "dropped", False)]
        changes.sort()
        level = 0
        self.max_window_rows = 0
        for _, step in changes:
            level += step
            self.max_window_rows = max(self.max_window_rows, level)
        self.finish = max([self.finish] + [start + length for start, length in self.sweeps])
        self.drain = max(self.finish - model.end_cycle, 0)


def check_case(model, writes, fit_cycles, window_limit=200, close_boundaries=False):
    """Raises ModelError where a case would depend on timing that the contract leaves free.

    close_boundaries lets boundaries lie closer than the interface's four
    samples and next to a solve landing, for a case without rows whose
    markers cannot fill the linker's input queue."""
    problems = []
    boundaries = model.boundaries
    for index in range(1, len(boundaries)):
        if boundaries[index] - boundaries[index - 1] < 4 and not close_boundaries:
            problems.append("boundaries at %d and %d are too close" % (boundaries[index - 1], boundaries[index]))

    tracks = model.marker_tracks
    for index in range(1, len(tracks)):
        if tracks[index] != (tracks[index - 1] + 1) & MASK16:
            # the linker takes such a marker as a gap, which the model leaves out
            problems.append("track 0x%04x follows 0x%04x" % (tracks[index], tracks[index - 1]))

    later = sorted(cycle for cycle, _, _ in writes if cycle)
    for first, second in zip(later, later[1:]):
        if second - first < APB_SPACING:
            problems.append("writes at %d and %d are too close" % (first, second))

    for cycle, address, data in writes:
        if cycle == 0:
            continue
        address &= 0xFFC
        before = [b for b in boundaries if b < cycle]
        after = [b for b in boundaries if b >= cycle]
        if not before:
            problems.append("write at %d comes before the first boundary" % cycle)
        elif cycle < before[-1] + 8:
            # the detector sees the boundary four cycles after stage 1
            problems.append("write at %d is too close after the boundary at %d" % (cycle, before[-1]))
        if after and after[0] < cycle + APB_WINDOW:
            problems.append("write at %d is %d cycles before a boundary" % (cycle, after[0] - cycle))
        window = range(cycle, cycle + APB_WINDOW + 1)
        if address in COUNTERS or address in (REG_FIT_SHAPE, REG_CAL_FLOOR, REG_CAL_TURN_TRACKS):
            problems.append("write to 0x%03x at %d lands at a free cycle" % (address, cycle))
        if address == REG_CONTROL:
            for sample, done, collector, result in model.updates:
                if sample in window or done in window:
                    problems.append("CONTROL write at %d meets a solve" % cycle)
        if REG_COLLECTOR_BASE <= address < REG_COLLECTOR_BASE + 0x40:
            collector = (address - REG_COLLECTOR_BASE) >> 4
            for sample, done, solved, result in model.updates:
                if solved == collector and done in window:
                    problems.append("write to collector %d at %d meets a solve landing at %d"
                                    % (collector, cycle, done))

    for sample, done, collector, result in model.updates:
        for b in boundaries:
            if done - 8 <= b <= done + 8 and not close_boundaries:
                problems.append("boundary at %d is next to the solve landing at %d" % (b, done))
    if model.solve_done is not None:
        problems.append("a solve is still pending at the end of the stimulus")

    if model.linker.open_events():
        problems.append("%d events still open at the end" % len(model.linker.open_events()))

    schedule = Schedule(model, fit_cycles)
    if close_boundaries:
        # sweeps may overrun when no row waits behind them
        if model.rows:
            problems.append("%d rows in a case with close boundaries" % len(model.rows))
        if schedule.max_markers_waiting >= LINKER_QUEUE_DEPTH:
            problems.append("markers may fill the linker's input queue (%d waiting)"
                            % schedule.max_markers_waiting)
    elif schedule.sweep_overruns:
        problems.append("sweep may run past the boundary at %d" % schedule.sweep_overruns[0])
    if schedule.max_clipped_queue >= EVENT_QUEUE_DEPTH:
        problems.append("clipped queue may fill (%d)" % schedule.max_clipped_queue)
    if schedule.max_unclipped_queue >= EVENT_QUEUE_DEPTH:
        problems.append("unclipped queue may fill (%d)" % schedule.max_unclipped_queue)
    if schedule.max_window_rows > window_limit:
        problems.append("window rows may run out (%d in use)" % schedule.max_window_rows)
    if problems:
        raise ModelError("; ".join(problems[:8]))
    return schedule
