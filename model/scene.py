# Scene and converter model for the generated cases, in integers

from gss_model import CODE_MAX, pack_data

Q32 = 1 << 32


def exp_neg_q16(x):
    """exp(-x / 2^16) in Q16, for x >= 0 in Q16."""
    if x <= 0:
        return 1 << 16
    if x >= 24 << 16:
        return 0

    # Taylor series on x / 256, then square eight times
    y = (x << 16) >> 8
    term = Q32
    total = Q32
    for n in range(1, 9):
        term = term * y // Q32 // n
        total += -term if n & 1 else term
    for _ in range(8):
        total = total * total // Q32
    return (total + (1 << 15)) >> 16


class Lcg:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        self.state = (1664525 * self.state + 1013904223) & 0xFFFFFFFF
        return self.state

    def below(self, limit):
        return (self.next() >> 8) % limit

    def spread(self, half):
        return self.below(2 * half + 1) - half


class Converter:
    """One collector: true gain in Q12 and offset in Q8 intensity units."""

    def __init__(self, gain_q12, offset_q8, noise_hi_q8=96, noise_lo_q8=64):
        self.gain_q12 = gain_q12
        self.offset_q8 = offset_q8
        self.noise_hi_q8 = noise_hi_q8
        self.noise_lo_q8 = noise_lo_q8

    def codes(self, intensity_q8, rng):
        hi_q8 = intensity_q8 + (rng.spread(self.noise_hi_q8) if self.noise_hi_q8 else 0)
        hi = min(max((hi_q8 + 128) >> 8, 0), CODE_MAX)
        lo_q8 = (intensity_q8 - self.offset_q8) * 4096 // self.gain_q12
        if self.noise_lo_q8:
            lo_q8 += rng.spread(self.noise_lo_q8)
        lo = min(max((lo_q8 + 128) >> 8, 0), CODE_MAX)
        return hi, lo


class Spot:
    """A Gaussian spot: amplitude in intensity units, centres in Q8 samples and Q8 tracks."""

    def __init__(self, amplitude, centre_sample_q8, centre_track_q8, kx=0x2000, ky=0x8000):
        self.amplitude = amplitude
        self.centre_sample_q8 = centre_sample_q8
        self.centre_track_q8 = centre_track_q8
        self.kx = kx
        self.ky = ky

    def value_q8(self, sample, track):
        ds = (sample << 8) - self.centre_sample_q8
        dt = (track << 8) - self.centre_track_q8
        exponent = (self.kx * ds * ds + self.ky * dt * dt) >> 16
        return self.amplitude * exp_neg_q16(exponent) >> 8

    def tracks(self):
        centre = self.centre_track_q8 >> 8
        return range(centre - 4, centre + 6)

    def samples(self):
        centre = self.centre_sample_q8 >> 8
        return range(centre - 14, centre + 16)


class Scene:
    """Intensities per track and sample index for the four collectors."""

    def __init__(self, converters, scales_q8, seed):
        self.converters = converters
        self.scales_q8 = scales_q8
        self.rng = Lcg(seed)
        self.spots = {}
        self.extra = {}
        self.background = None

    def add_spot(self, spot, collectors=(0, 1, 2, 3)):
        for track in spot.tracks():
            for sample in spot.samples():
                self.spots.setdefault((track, sample), []).append((spot, collectors))

    def add_profile(self, track, collector, start, values_q8):
        """Adds a hand-made profile on one track of one collector."""
        for offset, value in enumerate(values_q8):
            key = (track, collector, start + offset)
            self.extra[key] = self.extra.get(key, 0) + value

    def intensities_q8(self, track, sample):
        values = [self.background(c, track, sample) if self.background else 0 for c in range(4)]
        for spot, collectors in self.spots.get((track, sample), ()):
            value = spot.value_q8(sample, track)
            for c in collectors:
                values[c] += value * self.scales_q8[c] >> 8
        if self.extra:
            for c in range(4):
                values[c] += self.extra.get((track, c, sample), 0)
        return values

    def codes(self, track, sample):
        values = self.intensities_q8(track, sample)
        return [self.converters[c].codes(values[c], self.rng) for c in range(4)]

    def word(self, track, sample):
        return pack_data(self.codes(track, sample))


def triangle(sample, period, low, high):
    phase = sample % period
    half = period // 2
    if phase >= half:
        phase = period - phase
    return low + (high - low) * phase // half
