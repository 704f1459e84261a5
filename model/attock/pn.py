"""Short-code I and Q sequences of the pilot, 32,768 chips with the inserted zero."""

import functools

PERIOD = 32768
MSEQ_PERIOD = 32767
DEGREE = 15

# recursion delays of the standard's generators, i(n) = XOR of i(n - d)
I_DELAYS = (2, 6, 7, 8, 10, 15)
Q_DELAYS = (3, 4, 5, 9, 10, 11, 12, 15)

# index of the chip inserted into the run of fourteen zeros
INSERT_INDEX = 32753


def _mseq(delays):
    """The m-sequence s(k), k = 0..32766, with s(0) the one after its run of 14 zeros."""
    bits = [1] + [0] * (DEGREE - 1)
    while len(bits) < MSEQ_PERIOD + DEGREE:
        n = len(bits)
        value = 0
        for d in delays:
            value ^= bits[n - d]
        bits.append(value)
    seq = bits[:MSEQ_PERIOD]

    run = 0
    for k in range(2 * MSEQ_PERIOD):
        if seq[k % MSEQ_PERIOD] == 0:
            run += 1
        else:
            if run == DEGREE - 1:
                start = k % MSEQ_PERIOD
                return seq[start:] + seq[:start]
            run = 0
    raise RuntimeError("no run of 14 zeros")


def _extend(mseq):
    return mseq[:INSERT_INDEX] + [0] + mseq[INSERT_INDEX:]


MSEQ_I = _mseq(I_DELAYS)
MSEQ_Q = _mseq(Q_DELAYS)
CHIPS_I = _extend(MSEQ_I)
CHIPS_Q = _extend(MSEQ_Q)


def window(chips, q):
    """The 15 chips c(q) .. c(q + 14) as an integer, bit i holding c(q + i)."""
    value = 0
    for i in range(DEGREE):
        value |= chips[(q + i) % PERIOD] << i
    return value


def feedback(delays, state):
    """Next chip of the window generator: the linear recursion, inverted where bits 14..1 are zero."""
    value = 0
    for d in delays:
        value ^= (state >> (DEGREE - d)) & 1
    if (state >> 1) == 0:
        value ^= 1
    return value


def step(delays, state):
    return (state >> 1) | (feedback(delays, state) << (DEGREE - 1))


def mseq_matrix_power(delays, power):
    """Columns of A^power over GF(2), where A moves an m-sequence window one chip on."""
    return list(_matrix_power(tuple(delays), power))


def _step_matrix(delays):
    columns = []
    for j in range(DEGREE):
        state = 1 << j
        value = 0
        for d in delays:
            value ^= (state >> (DEGREE - d)) & 1
        columns.append((state >> 1) | (value << (DEGREE - 1)))
    return tuple(columns)


@functools.lru_cache(maxsize=None)
def _matrix_power(delays, power):
    # powers of A commute, so square and multiply may take the products in any order
    result = tuple(1 << j for j in range(DEGREE))
    base = _step_matrix(delays)
    while power:
        if power & 1:
            result = tuple(apply_columns(base, column) for column in result)
        base = tuple(apply_columns(base, column) for column in base)
        power >>= 1
    return result


def apply_columns(columns, state):
    result = 0
    for j in range(DEGREE):
        if (state >> j) & 1:
            result ^= columns[j]
    return result


def seek_window(delays, mseq, q):
    """Window at chip q computed as the jump-ahead hardware does: the m-sequence window at k, with the insertion fixed up."""
    q %= PERIOD
    if q == INSERT_INDEX:
        return 0
    k = q if q < INSERT_INDEX else q - 1
    state = window(mseq, 0)
    for j in range(DEGREE):
        if (k >> j) & 1:
            state = apply_columns(mseq_matrix_power(delays, 1 << j), state)
    return state
