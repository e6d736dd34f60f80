# ===========================================================================
# stimulus.py : pin sequence builder for the model tests
# ===========================================================================

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import pimc_model

RESET_EDGES = 16
FIRST_EDGE = RESET_EDGES + 3


class Stimulus:
    """Pins per edge, with rst_n low on edges 0 to 15."""

    def __init__(self, length=0):
        self.rows = {}
        self.length = max(length, RESET_EDGES)

    def _row(self, edge):
        self.length = max(self.length, edge + 1)
        return self.rows.setdefault(edge, [1, 0, 0, 0, 0, 0])

    def extend(self, length):
        self.length = max(self.length, length)

    def packet(self, edge, opcode, address=0, tag=0, data=0):
        row = self._row(edge)
        row[1:4] = [1, 1, pimc_model.packet(opcode, address, tag, data)]

    def write(self, edge, address, data):
        self.packet(edge, pimc_model.OP_WRITE, address, 0, data)

    def sample(self, edge, word):
        row = self._row(edge)
        row[1:4] = [1, 0, word]

    def receive(self, edge, word):
        row = self._row(edge)
        row[4:6] = [1, word]

    def pins(self):
        result = []
        for edge in range(self.length):
            if edge < RESET_EDGES:
                result.append((0, 0, 0, 0, 0, 0))
            else:
                result.append(tuple(self.rows.get(edge, (1, 0, 0, 0, 0, 0))))
        return result


class FixedTracker:
    """Numerics stub: every update commits taps (16·u + i + 1, −(i + 1))."""

    INIT_CYCLES = 64

    def __init__(self):
        self.updates = []

    @staticmethod
    def RECURSION_CYCLES(taps):
        return 148

    def init_state(self, taps, p0):
        return {"p0": p0}

    def update(self, state, taps, snap_z, shift, error, trk_r, trk_q):
        count = len(self.updates) + 1
        self.updates.append((list(snap_z), shift, error, trk_r, trk_q))
        return state, [(16 * count + tap + 1, -(tap + 1)) for tap in range(taps)]


def gaps(count):
    """Mixed 4- and 5-cycle sample gaps, as at 245.76 MSPS."""
    pattern = []
    accumulator = 0
    for _ in range(count):
        accumulator += 58
        if accumulator >= 100:
            accumulator -= 100
            pattern.append(5)
        else:
            pattern.append(4)
    return pattern


def numbered_sample(n):
    """Sample word whose four samples encode n and the SRAM."""
    return pimc_model.sample_word(*[((n * 4 + sram) & 0x7FFF, -((n * 4 + sram) & 0x7FFF))
                                    for sram in range(4)])


def numbered_value(n, sram):
    return ((n * 4 + sram) & 0x7FFF, -((n * 4 + sram) & 0x7FFF))


def readback_words(outputs):
    return [(edge, output[2]) for edge, output in enumerate(outputs)
            if output is not None and output[0] and output[1]]


def status(outputs, tag):
    """Counters from the three status words returned with tag."""
    words = {}
    for _, word in readback_words(outputs):
        word_tag, kind, index, payload = pimc_model.decode_readback(word)
        if word_tag == tag and kind == pimc_model.KIND_STATUS:
            words[index] = payload
    return {
        "TX_DROPPED":       words[0] & 0xFFFF,
        "RX_UNPAIRED":      (words[0] >> 16) & 0xFFFF,
        "FRAME_UNPAIRED":   (words[0] >> 32) & 0xFFFF,
        "FRAME_OVERLAP":    words[1] & 0xFFFF,
        "RDBK_DROPPED":     (words[1] >> 16) & 0xFFFF,
        "SNAP_ABANDONED":   (words[1] >> 32) & 0xFFFF,
        "UPDATES":          words[2] & 0xFFFF,
        "RECURSION_CYCLES": (words[2] >> 16) & 0xFFFF,
    }
