"""Bit-exact reference of the profile fit of one clipped event."""

# constants
LOG2E = 94548            # log2(e), Q1.16
LN2 = 45426              # ln(2), Q0.16
SHAPE_FLOOR = 64         # smallest kx or ky taken, Q0.16
X_LOW = -12
X_HIGH = 13
CENTRE_LOW = X_LOW * 256
CENTRE_HIGH = X_HIGH * 256
LANE_WIDTH = 40
ALPHA_WIDTH = 32
QUOTIENT_WIDTH = 28
QUOTIENT_FRACTION = 12
MANTISSA_LOW = 1 << 19
LAMBDA_MAX = 24 * 65536 - 1

# 2^(-i/32) and log2(1 + i/32) for i = 0 to 32, Q0.16
EXP_TABLE = [
    65536, 64132, 62757, 61413, 60097, 58809, 57549, 56316,
    55109, 53928, 52773, 51642, 50535, 49452, 48393, 47356,
    46341, 45348, 44376, 43425, 42495, 41584, 40693, 39821,
    38968, 38133, 37316, 36516, 35734, 34968, 34219, 33486,
    32768,
]
LOG_TABLE = [
    0, 2909, 5732, 8473, 11136, 13727, 16248, 18704,
    21098, 23433, 25711, 27936, 30109, 32234, 34312, 36346,
    38336, 40286, 42196, 44068, 45904, 47705, 49472, 51207,
    52911, 54584, 56229, 57845, 59434, 60997, 62534, 64047,
    65536,
]


class FitFailed(Exception):
    pass


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def magnitude(value):
    # ones' complement magnitude, as the normaliser sees it
    return ~value if value < 0 else value


def exp2_negative(t):
    """2^(-t) for t >= 0 in Q.16, result Q0.16 (65536 is 1.0)."""
    whole = t >> 16
    if whole >= 17:
        return 0
    index = (t >> 11) & 31
    rest = t & 0x7FF
    base = EXP_TABLE[index]
    step = EXP_TABLE[index + 1] - base
    mantissa = base + ((step * rest + 1024) >> 11)
    return (mantissa + ((1 << whole) >> 1)) >> whole


def log2_sample(v):
    """log2(v) for 1 <= v < 2^20, result Q5.16."""
    exponent = v.bit_length() - 1
    fraction = (v << (19 - exponent)) - (1 << 19)
    index = fraction >> 14
    rest = fraction & 0x3FFF
    base = LOG_TABLE[index]
    step = LOG_TABLE[index + 1] - base
    return (exponent << 16) + base + ((step * rest + 8192) >> 14)


def divide(numerator, denominator):
    """Quotient as the serial divider gives it, saturating."""
    return min(numerator // denominator, (1 << QUOTIENT_WIDTH) - 1)


def block_shift(values):
    joined = 0
    for value in values:
        joined |= magnitude(value)
    return max(0, joined.bit_length() - 23)


def align(quotient, shift):
    """Signed quotient scaled by 2^shift, truncated towards zero, saturated."""
    size = abs(quotient)
    if shift >= 0:
        size = min(size << shift, (1 << (ALPHA_WIDTH - 1)) - 1)
    else:
        size = size >> -shift
    return -size if quotient < 0 else size


def shape_constants(k):
    k = max(k, SHAPE_FLOOR)
    k_log2 = (k * LOG2E + 32768) >> 16
    inverse = divide(1 << 27, k)
    inverse_log2 = (inverse * LN2 + 32768) >> 16
    return k_log2, inverse, inverse_log2


class Event:
    def __init__(self, rows, kx, ky):
        self.rows = rows
        self.count = len(rows)
        self.kx_log2, self.rkx, self.rkx_log2 = shape_constants(kx)
        self.ky_log2, self.rky, self.rky_log2 = shape_constants(ky)

    def samples(self):
        for r, (offset, row) in enumerate(self.rows):
            for j, (clipped, intensity) in enumerate(row):
                yield r, offset + j - 5, clipped, intensity


def accumulate(event, weight, row_factor, row_weight, value, centre_x, centre_y):
    """Sums of one pass: the lanes' row sums, finished with the row factors."""
    totals = [0] * 9
    for r, (offset, row) in enumerate(event.rows):
        t0 = t1 = g0 = g1 = g2 = 0
        for j, (clipped, intensity) in enumerate(row):
            x = offset + j - 5
            p = value(clipped, intensity, x, r)
            if p is None:
                continue
            xi = x - centre_x
            h = weight[x - X_LOW]
            t0 = saturate(t0 + p, LANE_WIDTH)
            t1 = saturate(t1 + p * xi, LANE_WIDTH)
            g0 = saturate(g0 + h, LANE_WIDTH)
            g1 = saturate(g1 + h * xi, LANE_WIDTH)
            g2 = saturate(g2 + h * xi * xi, LANE_WIDTH)
        eta = r - centre_y
        f = row_factor[r]
        f2 = row_weight[r]
        p0 = rounded_shift(f * t0, 16)
        p1 = rounded_shift(f * t1, 16)
        q0 = rounded_shift(f2 * g0, 16)
        q1 = rounded_shift(f2 * g1, 16)
        q2 = rounded_shift(f2 * g2, 16)
        terms = [p0, p1, eta * p0, q0, q1, q2, eta * q0, eta * q1, eta * eta * q0]
        for k in range(9):
            totals[k] += terms[k]
    return totals


def solve(totals, one_row):
    """Cramer solve of the 3x3 system, returns the quotients and the scale."""
    b0, b1, b2, a00, a01, a11, a02, a12, a22 = totals
    if one_row:
        a02 = a12 = b2 = 0
        a22 = a00
    shift_a = block_shift([a00, a01, a11, a02, a12, a22])
    shift_b = block_shift([b0, b1, b2])
    a00, a01, a11, a02, a12, a22 = (v >> shift_a for v in (a00, a01, a11, a02, a12, a22))
    b0, b1, b2 = (v >> shift_b for v in (b0, b1, b2))
    c00 = a11 * a22 - a12 * a12
    c11 = a00 * a22 - a02 * a02
    c22 = a00 * a11 - a01 * a01
    c01 = a02 * a12 - a01 * a22
    c02 = a01 * a12 - a02 * a11
    c12 = a01 * a02 - a00 * a12
    shift_c = block_shift([c00, c11, c22])
    c00, c11, c22 = (v >> shift_c for v in (c00, c11, c22))
    c01, c02, c12 = (saturate(v >> shift_c, 24) for v in (c01, c02, c12))
    det = a00 * c00 + a01 * c01 + a02 * c02
    if det <= 0:
        raise FitFailed("singular")
    numerators = [
        c00 * b0 + c01 * b1 + c02 * b2,
        c01 * b0 + c11 * b1 + c12 * b2,
        c02 * b0 + c12 * b1 + c22 * b2,
    ]
    quotients = []
    for n in numerators:
        q = divide(abs(n) << QUOTIENT_FRACTION, det)
        quotients.append(-q if n < 0 else q)
    return quotients, shift_b - shift_a - QUOTIENT_FRACTION


def log_linear_pass(event):
    one_row = event.count == 1
    usable = sum(1 for _, _, clipped, v in event.samples() if not clipped and v > 0)
    if usable < (2 if one_row else 3):
        raise FitFailed("too few samples")
    column = [event.kx_log2 * x * x for x in range(X_LOW, X_HIGH + 1)]
    row_term = [event.ky_log2 * r * r for r in range(5)]
    ones = [65536] * 26
    unit = [65536] * 5

    def value(clipped, intensity, x, r):
        if clipped or intensity == 0:
            return None
        return log2_sample(intensity) + column[x - X_LOW] + row_term[r]

    totals = accumulate(event, ones, unit, unit, value, 0, 0)
    quotients, scale = solve(totals, one_row)
    c0, c1, c2 = (align(q, scale + 16) for q in quotients)
    cx = clamp(rounded_shift(c1 * event.rkx_log2, 20), CENTRE_LOW, CENTRE_HIGH)
    cy = 0 if one_row else clamp(rounded_shift(c2 * event.rky_log2, 20), 0, 256 * (event.count - 1))
    level = c0 + rounded_shift(c1 * cx + c2 * cy, 9)
    level = clamp(level, 0, LAMBDA_MAX)
    exponent = level >> 16
    mantissa = exp2_negative(65536 - (level & 0xFFFF)) << 4
    return cx, cy, mantissa, exponent


def gauss_newton_pass(event, cx, cy, mantissa, exponent):
    one_row = event.count == 1
    centre_x = (cx + 128) >> 8
    centre_y = (cy + 128) >> 8
    dx = cx - 256 * centre_x
    dy = cy - 256 * centre_y
    arguments = [rounded_shift(event.kx_log2 * (256 * x - cx) ** 2, 16) for x in range(X_LOW, X_HIGH + 1)]
    column = [exp2_negative(t) for t in arguments]
    weight = [rounded_shift(e * e, 16) for e in column]
    row_arguments = [rounded_shift(event.ky_log2 * (256 * r - cy) ** 2, 16) for r in range(5)]
    row_factor = [exp2_negative(t) for t in row_arguments]
    row_weight = [exp2_negative(2 * t) for t in row_arguments]

    # reciprocal of the amplitude mantissa and the centre gains
    reciprocal = divide(1 << 39, mantissa)
    gain_x = rounded_shift(event.rkx * reciprocal, 17)
    gain_y = rounded_shift(event.rky * reciprocal, 17)

    def value(clipped, intensity, x, r):
        if clipped:
            return None
        return rounded_shift(intensity * column[x - X_LOW], 8)

    totals = accumulate(event, weight, row_factor, row_weight, value, centre_x, centre_y)
    quotients, scale = solve(totals, one_row)
    a0, a1, a2 = (align(q, scale + 31 - exponent) for q in quotients)
    level = a0 + rounded_shift(a1 * dx + a2 * dy, 8)
    if level <= 0:
        raise FitFailed("non-positive amplitude")
    cx = clamp(cx + rounded_shift(a1 * gain_x, 30), CENTRE_LOW, CENTRE_HIGH)
    cy = 0 if one_row else clamp(cy + rounded_shift(a2 * gain_y, 30), 0, 256 * (event.count - 1))
    length = level.bit_length()
    if length > 20:
        mantissa = level >> (length - 20)
    else:
        mantissa = level << (20 - length)
    exponent = exponent + length - 24
    if exponent < 0:
        mantissa, exponent = MANTISSA_LOW, 0
    elif exponent > 23:
        mantissa, exponent = (1 << 20) - 1, 23
    return cx, cy, mantissa, exponent


def fallback(rows):
    """Largest unclipped sample and its position, first in row and sample order."""
    best = None
    for r, (offset, row) in enumerate(rows):
        for j, (clipped, intensity) in enumerate(row):
            if not clipped and (best is None or intensity > best[0]):
                best = (intensity, offset + j - 5, r)
    if best is None:
        return 0, 0, 0, 0
    intensity, x, r = best
    return intensity, x * 256, r * 256, 0


def fit_event(rows, kx, ky):
    """Fit result (amplitude, centre_scan, centre_track, fitted) as in the event record."""
    event = Event(rows, kx, ky)
    try:
        cx, cy, mantissa, exponent = log_linear_pass(event)
        for _ in range(2):
            cx, cy, mantissa, exponent = gauss_newton_pass(event, cx, cy, mantissa, exponent)
    except FitFailed:
        return fallback(rows)
    amplitude = min(rounded_shift(mantissa << exponent, 19), (1 << 24) - 1)
    return amplitude, cx, cy, 1


def fit_cycles(rows, lanes):
    """Cycles from accepting an event to its result transfer, without row writes."""
    count = rows if isinstance(rows, int) else len(rows)
    return 268 + 6 * (12 // lanes) * count
