"""Bit-exact window model: path regeneration, lane sums, passes over the sum buffer and the cancelled output.

A window of 2,048 samples is processed in passes of up to LANES enabled paths. Each path's
shaped chips are multiplied by its window estimate, the lane products of a pass are summed
exactly and rounded once to 16 bits, and the result is added to the stored sum with
saturation. The last pass subtracts the total from the captured samples and saturates the
difference symmetrically to 8 bits.
"""

from dataclasses import dataclass

from . import coeff, pn

SAMPLES = 2048
PATHS = 12
LANES = 4

SAMPLE_MAX = 127
SUM_BITS = 16
ROUND_SHIFT = 9
ESTIMATE_BITS = 10
OFFSET_BITS = 9
DELAY_BITS = 12

EIGHTHS = 8 * pn.PERIOD
TAP_MASK = (1 << coeff.TAPS) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_lane_sum(total):
    """One half-up rounding of the exact lane total to the sample LSB, then saturation to 16 bits."""
    return saturate((total + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT, SUM_BITS)


def clamp_output(value):
    return max(-SAMPLE_MAX, min(SAMPLE_MAX, value))


def unpack_sample(word):
    return signed(word, 8), signed(word >> 8, 8)


def pack_sample(i, q):
    return (i & 0xFF) | ((q & 0xFF) << 8)


@dataclass(frozen=True)
class PathEntry:
    offset: int = 0
    delay: int = 0
    enable: bool = False

    def __post_init__(self):
        if not 0 <= self.offset < (1 << OFFSET_BITS):
            raise ValueError(f"PN offset {self.offset} out of range")
        if not 0 <= self.delay < (1 << DELAY_BITS):
            raise ValueError(f"delay {self.delay} out of range")

    @classmethod
    def from_word(cls, word):
        return cls(offset=word & 0x1FF, delay=(word >> 12) & 0xFFF, enable=bool((word >> 31) & 1))

    def to_word(self):
        return self.offset | (self.delay << 12) | (int(self.enable) << 31)


def passes(paths, lanes=LANES):
    enabled = sum(1 for entry in paths if entry.enable)
    return max(1, -(-enabled // lanes))


def path_groups(paths, lanes=LANES):
    """Enabled path indices in index order, lanes at a time; a window with no path still runs one empty pass."""
    enabled = [index for index, entry in enumerate(paths) if entry.enable]
    groups = [enabled[start:start + lanes] for start in range(0, len(enabled), lanes)]
    return groups or [[]]


def lane_start(entry, pn_time):
    """Chip index of the oldest tap for sample 0, and the phase of sample 0."""
    chip = (pn_time - 64 * entry.offset + (-entry.delay) // 8 - (coeff.TAPS - 1)) % pn.PERIOD
    return chip, (-entry.delay) % 8


def lane_windows(entry, pn_time):
    """The 15-chip I and Q generator windows that the seek loads into a lane."""
    chip, _ = lane_start(entry, pn_time)
    return (pn.seek_window(pn.I_DELAYS, pn.MSEQ_I, chip),
            pn.seek_window(pn.Q_DELAYS, pn.MSEQ_Q, chip))


def _tap_patterns(chips):
    # pattern[q] holds c(q) .. c(q + 11), bit i = c(q + i), so tap j is bit 11 - j
    patterns = []
    value = 0
    for i in range(coeff.TAPS - 1):
        value |= chips[i] << (i + 1)
    for q in range(pn.PERIOD):
        value = (value >> 1) | (chips[(q + coeff.TAPS - 1) % pn.PERIOD] << (coeff.TAPS - 1))
        patterns.append(value)
    return patterns


def _shaping_lookup():
    # shaped chip of every phase and tap pattern, chip 0 mapping to +1 and chip 1 to -1
    table = coeff.table()
    lookup = []
    for phase in range(coeff.PHASES):
        row = []
        for pattern in range(1 << coeff.TAPS):
            total = 0
            for tap in range(coeff.TAPS):
                chip = (pattern >> (coeff.TAPS - 1 - tap)) & 1
                total += -table[phase][tap] if chip else table[phase][tap]
            row.append(total)
        lookup.append(row)
    return lookup


PATTERNS_I = _tap_patterns(pn.CHIPS_I)
PATTERNS_Q = _tap_patterns(pn.CHIPS_Q)
SHAPED = _shaping_lookup()


def regenerated(entry, pn_time):
    """Shaped I and Q chips of one path for samples 0 .. 2,047, before the estimate."""
    start = 8 * pn_time - entry.delay - 512 * entry.offset
    shaped_i = []
    shaped_q = []
    for n in range(SAMPLES):
        u = (start + 4 * n) % EIGHTHS
        phase = u & 7
        oldest = ((u >> 3) - (coeff.TAPS - 1)) % pn.PERIOD
        shaped_i.append(SHAPED[phase][PATTERNS_I[oldest]])
        shaped_q.append(SHAPED[phase][PATTERNS_Q[oldest]])
    return shaped_i, shaped_q


def lane_products(shaped_i, shaped_q, estimate):
    """Exact complex products of the shaped chips and the path's window estimate."""
    estimate_i, estimate_q = estimate
    product_i = [yi * estimate_i - yq * estimate_q for yi, yq in zip(shaped_i, shaped_q)]
    product_q = [yi * estimate_q + yq * estimate_i for yi, yq in zip(shaped_i, shaped_q)]
    return product_i, product_q


def _check_window(samples, paths, pn_time, estimates):
    if len(samples) != SAMPLES:
        raise ValueError(f"a window holds {SAMPLES} samples, not {len(samples)}")
    if len(paths) != PATHS or len(estimates) != PATHS:
        raise ValueError(f"the path table and the estimates hold {PATHS} entries")
    if not 0 <= pn_time < pn.PERIOD:
        raise ValueError(f"PN time {pn_time} out of range")
    limit = 1 << (ESTIMATE_BITS - 1)
    for estimate in estimates:
        if not all(-limit <= part < limit for part in estimate):
            raise ValueError(f"estimate {estimate} is wider than {ESTIMATE_BITS} bits")


def process_window(samples, paths, pn_time, estimates, lanes=LANES, sum_buffer=None):
    """Cancelled window as 2,048 tdata words.

    sum_buffer stands for the sum-buffer memory as two lists (I, Q) of 2,048 entries that a
    caller may keep from window to window. Entries never written hold None, and the first pass
    never reads it, so stale or uninitialised contents cannot reach the output.
    """
    _check_window(samples, paths, pn_time, estimates)
    if sum_buffer is None:
        sum_buffer = ([None] * SAMPLES, [None] * SAMPLES)
    stored_i, stored_q = sum_buffer

    groups = path_groups(paths, lanes)
    outputs = []
    for number, group in enumerate(groups):
        first = number == 0
        last = number == len(groups) - 1

        # exact lane totals of the pass
        total_i = [0] * SAMPLES
        total_q = [0] * SAMPLES
        for index in group:
            shaped_i, shaped_q = regenerated(paths[index], pn_time)
            product_i, product_q = lane_products(shaped_i, shaped_q, estimates[index])
            total_i = [a + b for a, b in zip(total_i, product_i)]
            total_q = [a + b for a, b in zip(total_q, product_q)]

        # stored sums and, in the last pass, the cancelled output
        for n in range(SAMPLES):
            sum_i = saturate((0 if first else stored_i[n]) + round_lane_sum(total_i[n]), SUM_BITS)
            sum_q = saturate((0 if first else stored_q[n]) + round_lane_sum(total_q[n]), SUM_BITS)
            stored_i[n] = sum_i
            stored_q[n] = sum_q
            if last:
                sample_i, sample_q = unpack_sample(samples[n])
                outputs.append(pack_sample(clamp_output(sample_i - sum_i), clamp_output(sample_q - sum_q)))
    return outputs
