"""Transaction model of the block: registers, capture rules, window starts and the error counters.

Each call stands for transfers that the ports accept in order. The model keeps the sum buffer
from window to window, as the memory does, so a pass that read it wrongly would show.
"""

from . import pn
from .estimator import Estimator
from .window import LANES, PATHS, SAMPLES, PathEntry, passes, process_window

# register map
PATH_BASE = 0x00
PN_TIME = 0x10
CONTROL = 0x11
STATUS = 0x12
ERRORS = 0x13
WINDOWS = 0x14
RING_STATUS = 0xFF

PATH_MASK = 0x80FFF1FF
CONTROL_RESET = 3
COUNTER_MAX = 255
DROPPED_MAX = 0xFFFF
DROPPED_READ = 0xDEADDEAD

# STATUS bits
WINDOW_STORED = 1 << 0
BUSY = 1 << 1
DISCARDING = 1 << 2

# RING_STATUS bits
COMPUTE_RESET = 1 << 16


class Block:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.dropped = 0
        self.in_reset = False
        self.sum_buffer = ([None] * SAMPLES, [None] * SAMPLES)
        self._reset_compute()

    def _reset_compute(self):
        # the sum buffer keeps its contents through a reset, as the memory does
        self.shadow_paths = [0] * PATHS
        self.shadow_time = 0
        self.estimator = Estimator(CONTROL_RESET)
        self.bad_windows = 0
        self.ignored_starts = 0
        self.bad_path_symbols = 0
        self.windows = 0
        self.position = 0
        self.discarding = False
        self.stored = False
        self.busy = False
        self.buffer = [0] * SAMPLES
        self.last_passes = None

    # resets of each domain

    def set_compute_reset(self, asserted):
        """Holds the compute domain in reset (asserted True) or releases it; the ring keeps running."""
        if asserted:
            self._reset_compute()
        self.in_reset = asserted

    def ring_reset(self):
        self.dropped = 0

    # register ring

    def ring_write(self, address, data):
        """Returns True when the write was executed, False when it was dropped."""
        executed, _ = self.access(address, True, data)
        return executed

    def ring_read(self, address):
        _, value = self.access(address, False)
        return value

    def access(self, address, write, data=0):
        """One register access from the ring: (executed, read data)."""
        if address == RING_STATUS:
            if write:
                self.dropped = 0
            return True, 0 if write else self.dropped | (COMPUTE_RESET if self.in_reset else 0)
        if self.in_reset:
            self._drop()
            return False, 0 if write else DROPPED_READ
        if write:
            self._write(address, data)
            return True, 0
        return True, self._read(address)

    def _write(self, address, data):
        if PATH_BASE <= address < PATH_BASE + PATHS:
            self.shadow_paths[address - PATH_BASE] = data & PATH_MASK
        elif address == PN_TIME:
            self.shadow_time = data & (pn.PERIOD - 1)
        elif address == CONTROL:
            self.estimator.shift = data & 0x7
        elif address == ERRORS:
            self.bad_windows = 0
            self.ignored_starts = 0
            self.bad_path_symbols = 0

    def _read(self, address):
        if PATH_BASE <= address < PATH_BASE + PATHS:
            return self.shadow_paths[address - PATH_BASE]
        if address == PN_TIME:
            return self.shadow_time
        if address == CONTROL:
            return self.estimator.shift
        if address == STATUS:
            return ((WINDOW_STORED if self.stored else 0)
                    | (BUSY if self.busy else 0)
                    | (DISCARDING if self.discarding else 0))
        if address == ERRORS:
            return self.bad_windows | (self.ignored_starts << 8) | (self.bad_path_symbols << 16)
        if address == WINDOWS:
            return self.windows
        return 0

    def _drop(self):
        self.dropped = min(DROPPED_MAX, self.dropped + 1)

    # finger link

    def finger(self, word):
        """Returns True when the link accepted the word; a path index of 12 to 15 is accepted and counted."""
        if self.in_reset:
            return False
        if not self.estimator.update(word):
            self.bad_path_symbols = min(COUNTER_MAX, self.bad_path_symbols + 1)
        return True

    # sample capture

    def capture(self, beats):
        """Offers (tdata, tlast) beats in order; returns how many were accepted before tready fell."""
        accepted = 0
        for data, last in beats:
            if self.in_reset or self.stored:
                break
            accepted += 1

            if self.discarding:
                if last:
                    self.discarding = False
                    self.position = 0
                continue

            self.buffer[self.position] = data & 0xFFFF
            final = self.position == SAMPLES - 1
            if last and final:
                self.stored = True
                self.position = 0
            elif last:
                self._bad_window()
            elif final:
                self._bad_window()
                self.discarding = True
            else:
                self.position += 1
        return accepted

    def _bad_window(self):
        self.bad_windows = min(COUNTER_MAX, self.bad_windows + 1)
        self.position = 0

    # window processing

    def start(self, hold=False):
        """A win_start strobe: returns the cancelled window, or None when the start is ignored.

        With hold the window stays busy until finish(), which stands for the last output beat,
        so that starts, captures and register traffic during processing can be modelled.
        """
        if self.in_reset:
            return None
        if not self.stored or self.busy:
            self.ignored_starts = min(COUNTER_MAX, self.ignored_starts + 1)
            return None

        paths = [PathEntry.from_word(word) for word in self.shadow_paths]
        estimates = self.estimator.estimates()
        self.last_passes = passes(paths, self.lanes)
        outputs = process_window(self.buffer, paths, self.shadow_time, estimates,
                                 self.lanes, self.sum_buffer)
        self.busy = True
        if not hold:
            self.finish()
        return outputs

    def finish(self):
        """win_done: the window is complete and capture opens again."""
        if not self.busy:
            raise RuntimeError("no window is being processed")
        self.busy = False
        self.stored = False
        self.windows = (self.windows + 1) & 0xFFFF
