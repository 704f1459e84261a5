"""Channel-estimate filter: one first-order IIR per path and component, fed by finger-link words."""

from .window import ESTIMATE_BITS, PATHS, signed

SYMBOL_BITS = 14
FRACTION_BITS = 7
STATE_BITS = 21
SHIFT_MAX = 7


def split_finger_word(word):
    """Path index, I and Q of a 32-bit finger-link word."""
    return (word >> 28) & 0xF, signed(word, SYMBOL_BITS), signed(word >> SYMBOL_BITS, SYMBOL_BITS)


def finger_word(path, symbol_i, symbol_q):
    mask = (1 << SYMBOL_BITS) - 1
    return ((path & 0xF) << 28) | ((symbol_q & mask) << SYMBOL_BITS) | (symbol_i & mask)


class Estimator:
    def __init__(self, shift=3):
        self.shift = shift
        self.state = [[0, 0] for _ in range(PATHS)]

    @property
    def shift(self):
        return self._shift

    @shift.setter
    def shift(self, value):
        if not 0 <= value <= SHIFT_MAX:
            raise ValueError(f"IIR shift {value} out of range")
        self._shift = value

    def update(self, word):
        """Filters one symbol into its path; returns False for a path index of 12 to 15, which is dropped."""
        path, symbol_i, symbol_q = split_finger_word(word)
        if path >= PATHS:
            return False
        for part, symbol in enumerate((symbol_i, symbol_q)):
            state = self.state[path][part]
            # the state keeps 7 fraction bits whatever the shift, so a new shift changes only the time constant
            self.state[path][part] = state + (((symbol << FRACTION_BITS) - state) >> self._shift)
        return True

    def estimates(self):
        drop = STATE_BITS - ESTIMATE_BITS
        return [(state_i >> drop, state_q >> drop) for state_i, state_q in self.state]
