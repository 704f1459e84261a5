"""Eight-phase, twelve-tap shaping table derived from the standard's baseband filter."""

# h(0) .. h(23) of the baseband filter at four samples a chip; h(k) = h(47 - k)
BASEBAND_HALF = (
    -0.025288315, -0.034167931, -0.035752323, -0.016733702,
    0.021602514, 0.064938487, 0.091002137, 0.081894974,
    0.037071157, -0.021998074, -0.060716277, -0.051178658,
    0.007874526, 0.084368728, 0.126869306, 0.094528345,
    -0.012839661, -0.143477028, -0.211829088, -0.140513128,
    0.094601918, 0.441387140, 0.785875640, 1.0,
)

PHASES = 8
TAPS = 12
COEFF_BITS = 10
COEFF_MAX = (1 << (COEFF_BITS - 1)) - 1


def baseband():
    return list(BASEBAND_HALF) + list(reversed(BASEBAND_HALF))


def eighth_chip_response():
    """96 points at eighth-chip spacing: the standard's taps at even points, four-point midpoint interpolation between."""
    h = baseband()

    def at(i):
        return h[i] if 0 <= i < len(h) else 0.0

    points = []
    for i in range(len(h)):
        points.append(at(i))
        points.append((-at(i - 1) + 9.0 * at(i) + 9.0 * at(i + 1) - at(i + 2)) / 16.0)
    return points


def table():
    """table[phase][tap] = round(h8(phase + 8 * tap) * scale), scaled so the largest magnitude is 511."""
    points = eighth_chip_response()
    scale = COEFF_MAX / max(abs(p) for p in points)
    rows = []
    for phase in range(PHASES):
        row = []
        for tap in range(TAPS):
            value = points[phase + PHASES * tap] * scale
            row.append(int(value + 0.5) if value >= 0 else -int(-value + 0.5))
        rows.append(row)
    return rows
