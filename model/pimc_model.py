# ===========================================================================
# pimc_model.py : cycle-exact model of the canceller at its ports
# ===========================================================================

import importlib

from model import arith

# ---------------------------------------------------------------------------
# Packet and register encoding
# ---------------------------------------------------------------------------

OP_WRITE = 1
OP_READ_COEFFICIENTS = 2
OP_READ_STATUS = 3

DELAY_A0 = 0x00
DELAY_B0 = 0x01
DELAY_A1 = 0x02
DELAY_B1 = 0x03
FRAME_DELAY = 0x04
NCO_FCW1 = 0x05
NCO_FCW2 = 0x06
SHIFT = 0x07
TRK_R = 0x08
TRK_Q = 0x09
TRK_P0 = 0x0A
TRK_CTRL = 0x0B

REGISTER_MASK = {
    DELAY_A0:    0xFF,
    DELAY_B0:    0xFF,
    DELAY_A1:    0xFF,
    DELAY_B1:    0xFF,
    FRAME_DELAY: 0xFF,
    NCO_FCW1:    0xFFFFFFFF,
    NCO_FCW2:    0xFFFFFFFF,
    SHIFT:       0xFFFF,
    TRK_R:       0x7FFFFFFF,
    TRK_Q:       0x7FFFFFFF,
    TRK_P0:      0x7FFFFFFF,
    TRK_CTRL:    0x1,
}

REGISTER_RESET = {
    DELAY_A0:    0,
    DELAY_B0:    0,
    DELAY_A1:    0,
    DELAY_B1:    0,
    FRAME_DELAY: 0,
    NCO_FCW1:    0,
    NCO_FCW2:    0,
    SHIFT:       0x5555,
    TRK_R:       0x00000100,
    TRK_Q:       0,
    TRK_P0:      0x10000000,
    TRK_CTRL:    0,
}

KIND_COEFFICIENT = 1
KIND_STATUS = 2

QUEUE_DEPTH = 8
COMMIT_DISTANCE = 64
COUNTER_MAX = 0xFFFF

COUNTER_NAMES = ("TX_DROPPED", "RX_UNPAIRED", "FRAME_UNPAIRED", "FRAME_OVERLAP",
                 "RDBK_DROPPED", "SNAP_ABANDONED", "UPDATES")


def packet(opcode, address=0, tag=0, data=0):
    """Transmit word of a configuration packet (send with tx_cfg = 1)."""
    return ((opcode & 0xF)
            | ((address & 0xFF) << 8)
            | ((tag & 0xFF) << 16)
            | ((data & 0xFFFFFFFF) << 32))


def sample_word(a0, b0, a1, b1):
    """Transmit sample word from four (I, Q) samples."""
    return (arith.pack_sample(a0)
            | (arith.pack_sample(b0) << 32)
            | (arith.pack_sample(a1) << 64)
            | (arith.pack_sample(b1) << 96))


def receive_word(r0, r1):
    return arith.pack_sample(r0) | (arith.pack_sample(r1) << 32)


def split_output(word):
    """The two (I, Q) samples of a corrected output word."""
    return (arith.unpack_sample(word & 0xFFFFFFFF), arith.unpack_sample(word >> 32))


def decode_readback(word):
    """Tag, kind, index and payload of a readback word."""
    return ((word >> 56) & 0xFF, (word >> 52) & 0xF, (word >> 48) & 0xF, word & 0xFFFFFFFFFFFF)


# ---------------------------------------------------------------------------
# Frame record
# ---------------------------------------------------------------------------

class _Frame:
    __slots__ = ("start", "index", "sample", "address", "delays", "shift", "phases",
                 "snap_source", "commit_source", "commit_coefficients", "clear",
                 "words", "estimates", "snapshot")

    def __init__(self, start, index, sample, address):
        self.start = start
        self.index = index
        self.sample = sample
        self.address = address
        self.words = [None, None, None, None]
        self.estimates = [None, None, None, None]
        self.snapshot = None


# ---------------------------------------------------------------------------
# Tracker control
# ---------------------------------------------------------------------------

class _Tracker:
    """Request, snapshot, commit and initialization timing around the numerics."""

    def __init__(self, numerics, taps):
        self.numerics = numerics
        self.taps = taps
        self.recursion_cycles = numerics.RECURSION_CYCLES(taps)
        self.reset()

    def reset(self):
        self.states = [None] * 4
        self.next_source = 0
        self.ready_edge = None
        self.clear_request = False
        self.snap = None
        self.pending = None
        self.recursion_done_edge = None

    def initialize(self, edge, p0):
        self.states = [self.numerics.init_state(self.taps, p0) for _ in range(4)]
        self.next_source = 0
        self.ready_edge = edge + self.numerics.INIT_CYCLES
        self.clear_request = True
        self.snap = None
        self.pending = None
        self.recursion_done_edge = None

    def requests(self, start, index, enabled):
        """Snapshot, commit and clear requests as a frame at edge start samples them."""
        commit = None
        if self.pending is not None and index == self.pending["frame"] + COMMIT_DISTANCE:
            commit = self.pending
        idle = (self.ready_edge is not None
                and start >= self.ready_edge
                and self.snap is None
                and (self.pending is None or commit is not None))
        snap_source = self.next_source if enabled and idle else None
        return snap_source, commit, self.clear_request

    def take(self, frame, snap_source, commit):
        if commit is not None:
            self.pending = None
        if snap_source is not None:
            self.snap = {"source": snap_source, "frame": frame.index, "start": frame.start}
        self.clear_request = False

    def residual(self, edge, frame, paired, error, trk_r, trk_q):
        """Start or abandon the update of the frame's snapshot at edge h + 13."""
        snap = self.snap
        if snap is None or snap["frame"] != frame.index:
            return None
        self.snap = None
        if not paired:
            return "abandoned"

        source = snap["source"]
        snapshot_z, shift = frame.snapshot
        state, coefficients = self.numerics.update(
            self.states[source], self.taps, snapshot_z, shift,
            error[source // 2], trk_r, trk_q)
        self.states[source] = state
        self.pending = {"source": source, "frame": snap["frame"],
                        "coefficients": [tuple(c) for c in coefficients]}
        self.next_source = (source + 1) & 3
        self.recursion_done_edge = edge + self.recursion_cycles
        return "started"


# ---------------------------------------------------------------------------
# Stimulus access
# ---------------------------------------------------------------------------

_PIN_NAMES = ("rst_n", "tx_valid", "tx_cfg", "tx_data", "rx_valid", "rx_data")


def _pins(entry):
    if isinstance(entry, dict):
        return tuple(int(entry.get(name, 0)) for name in _PIN_NAMES)
    return tuple(int(value) for value in entry)


def _load_numerics(tracker):
    if tracker is None:
        return importlib.import_module("model.tracker_math")
    if isinstance(tracker, str):
        return importlib.import_module(tracker)
    return tracker


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

class Canceller:
    """State of one pimc instance, advanced one rising edge at a time."""

    def __init__(self, taps=4, tracker=None, trace=None):
        self.taps = taps
        self.trace = trace
        self.tracker = _Tracker(_load_numerics(tracker), taps)
        self.memory = [[0] * 256 for _ in range(4)]
        self.edge = -1
        self.rst_history = []
        self.known = False
        self.in_reset = False
        self.clear()

    def _event(self, *fields):
        if self.trace is not None:
            self.trace.append(fields)

    def _count(self, name):
        value = self.counters[name]
        if value < COUNTER_MAX:
            self.counters[name] = value + 1
        self._event("count", self.edge, name, self.counters[name])

    # -----------------------------------------------------------------------
    # Reset state
    # -----------------------------------------------------------------------

    def clear(self):
        self.tx_register = None
        self.rx_register = None
        self.registers = dict(REGISTER_RESET)
        self.frame_delay_lag = REGISTER_RESET[FRAME_DELAY]
        self.filled = [False] * 256
        self.sample_count = 0
        self.last_accept = None
        self.delay_line = {}
        self.last_start = None
        self.frame_count = 0
        self.frames = {}
        self.phases = [0, 0]
        self.bank = [[(0, 0)] * self.taps for _ in range(4)]
        self.regressor = [[(0, 0)] * (self.taps - 1) for _ in range(4)]
        self.queue = []
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.recursion_status = 0
        self.init_edge = None
        self.output = (0, 0, 0)
        self.tracker.reset()

    # -----------------------------------------------------------------------
    # History
    # -----------------------------------------------------------------------

    def _read(self, sram, address):
        if not self.filled[address]:
            return (0, 0)
        return arith.unpack_sample(self.memory[sram][address])

    def _read_antenna(self, frame, antenna):
        band_a = self._read(2 * antenna, (frame.address - frame.delays[2 * antenna]) & 0xFF)
        band_b = self._read(2 * antenna + 1, (frame.address - frame.delays[2 * antenna + 1]) & 0xFF)
        frame.words[2 * antenna] = band_a
        frame.words[2 * antenna + 1] = band_b
        self._event("history", self.edge, frame.index, antenna, band_a, band_b)

    # -----------------------------------------------------------------------
    # Readback
    # -----------------------------------------------------------------------

    def _response(self, opcode, address, tag):
        header = tag << 56
        if opcode == OP_READ_COEFFICIENTS:
            source = address & 3
            words = []
            for tap, (real, imag) in enumerate(self.bank[source]):
                payload = (real & 0xFFFF) | ((imag & 0xFFFF) << 16) | (source << 32)
                words.append(header | (KIND_COEFFICIENT << 52) | (tap << 48) | payload)
            return words

        counters = self.counters
        payloads = (
            counters["TX_DROPPED"] | (counters["RX_UNPAIRED"] << 16) | (counters["FRAME_UNPAIRED"] << 32),
            counters["FRAME_OVERLAP"] | (counters["RDBK_DROPPED"] << 16) | (counters["SNAP_ABANDONED"] << 32),
            counters["UPDATES"] | (self.recursion_status << 16),
        )
        return [header | (KIND_STATUS << 52) | (index << 48) | payload
                for index, payload in enumerate(payloads)]

    # -----------------------------------------------------------------------
    # One rising edge
    # -----------------------------------------------------------------------

    def step(self, pins):
        self.edge += 1
        edge = self.edge
        rst_n, tx_valid, tx_cfg, tx_data, rx_valid, rx_data = pins
        self.rst_history.append(rst_n)

        # Reset tree
        reset = edge >= 3 and not self.rst_history[edge - 3]
        if reset:
            self.known = True
            self.in_reset = True
            self.clear()
            self._event("reset", edge)
            return self.output
        if not self.known:
            return None
        if self.in_reset:
            self.in_reset = False
            self.init_edge = edge

        tx_word = self.tx_register
        rx_word = self.rx_register
        registers = self.registers

        # Read request, with values after the previous edge
        request = None
        if tx_word is not None and tx_word[0]:
            opcode = tx_word[1] & 0xF
            if opcode in (OP_READ_COEFFICIENTS, OP_READ_STATUS):
                address = (tx_word[1] >> 8) & 0xFF
                tag = (tx_word[1] >> 16) & 0xFF
                words = self._response(opcode, address, tag)
                if QUEUE_DEPTH - len(self.queue) >= len(words):
                    request = words
                else:
                    self._count("RDBK_DROPPED")

        # Sample acceptance
        if tx_word is not None and not tx_word[0]:
            accept_edge = edge - 1
            if self.last_accept is None or accept_edge - self.last_accept > 3:
                number = self.sample_count
                address = number & 0xFF
                data = tx_word[1]
                for sram in range(4):
                    self.memory[sram][address] = (data >> (32 * sram)) & 0xFFFFFFFF
                self.filled[address] = True
                self.delay_line[accept_edge] = (number, address)
                self.last_accept = accept_edge
                self.sample_count = number + 1
            else:
                self._count("TX_DROPPED")
        self.delay_line.pop(edge - 258, None)

        # Frame start, with FRAME_DELAY one edge older than the other registers
        entry = self.delay_line.get(edge - 1 - self.frame_delay_lag)
        self.frame_delay_lag = registers[FRAME_DELAY]
        if entry is not None:
            if self.last_start is not None and edge - self.last_start < 4:
                self._count("FRAME_OVERLAP")
                self._event("overlap", edge, entry[0])
            else:
                self._start_frame(edge, entry)

        # Antenna 1 history read
        frame = self.frames.get(edge - 2)
        if frame is not None:
            self._read_antenna(frame, 1)

        # Filter slot
        for slot in range(4):
            frame = self.frames.get(edge - 7 - slot)
            if frame is not None:
                self._filter_slot(frame, slot)
                break

        # Subtract and output register
        frame = self.frames.pop(edge - 13, None)
        self._output(edge, frame, rx_word)

        # Tracker timers
        tracker = self.tracker
        if tracker.recursion_done_edge == edge:
            self.recursion_status = tracker.recursion_cycles & 0xFFFF
            tracker.recursion_done_edge = None
        if self.init_edge == edge:
            tracker.initialize(edge, registers[TRK_P0])
            self._event("init", edge, registers[TRK_P0])

        # Register write
        if tx_word is not None and tx_word[0] and (tx_word[1] & 0xF) == OP_WRITE:
            address = (tx_word[1] >> 8) & 0xFF
            data = (tx_word[1] >> 32) & 0xFFFFFFFF
            if address in REGISTER_MASK:
                registers[address] = data & REGISTER_MASK[address]
                if address == TRK_CTRL and data & 2:
                    self.init_edge = edge + 1

        # Readback queue fill
        if request is not None:
            self.queue.extend(request)

        # Pin registers
        self.tx_register = (tx_cfg, tx_data) if tx_valid else None
        self.rx_register = rx_data if rx_valid else None
        return self.output

    # -----------------------------------------------------------------------
    # Frame steps
    # -----------------------------------------------------------------------

    def _start_frame(self, edge, entry):
        registers = self.registers
        number, address = entry
        frame = _Frame(edge, self.frame_count, number, address)
        self.frame_count += 1
        self.last_start = edge

        frame.delays = (registers[DELAY_A0], registers[DELAY_B0], registers[DELAY_A1], registers[DELAY_B1])
        frame.shift = registers[SHIFT]
        frame.phases = tuple(self.phases)
        self.phases[0] = (self.phases[0] + registers[NCO_FCW1]) & 0xFFFFFFFF
        self.phases[1] = (self.phases[1] + registers[NCO_FCW2]) & 0xFFFFFFFF

        snap_source, commit, clear = self.tracker.requests(edge, frame.index, registers[TRK_CTRL] & 1)
        frame.snap_source = snap_source
        frame.clear = clear
        frame.commit_source = None
        frame.commit_coefficients = None
        if commit is not None:
            frame.commit_source = commit["source"]
            frame.commit_coefficients = commit["coefficients"]
            self._count("UPDATES")
        self.tracker.take(frame, snap_source, commit)

        self._read_antenna(frame, 0)
        self.frames[edge] = frame
        self._event("frame", edge, frame.index, number, address,
                    snap_source, frame.commit_source, clear)

    def _filter_slot(self, frame, slot):
        antenna = slot >> 1
        kernel_number = (slot & 1) + 1
        x, y = arith.operands(kernel_number, frame.words[2 * antenna], frame.words[2 * antenna + 1])
        product = arith.kernel(x, y)
        rotation = arith.phasor(arith.phasor_index(frame.phases[slot & 1]))
        z = arith.rotate(product, rotation)

        # Bank write at h + s + 7 comes before the filter reads it
        if frame.clear:
            self.bank[slot] = [(0, 0)] * self.taps
        if frame.commit_source == slot:
            self.bank[slot] = list(frame.commit_coefficients)
            self._event("commit", frame.start + slot + 7, frame.index, slot, tuple(self.bank[slot]))

        shift = (frame.shift >> (4 * slot)) & 0xF
        history = [z] + self.regressor[slot]
        frame.estimates[slot] = arith.estimate(self.bank[slot], history, shift)

        # The line shifts at h + s + 8, which no other slot reads before then
        self.regressor[slot] = history[:-1]
        if frame.snap_source == slot:
            frame.snapshot = (history, arith.effective_shift(shift))
            self._event("snapshot", frame.start + slot + 8, frame.index, slot)

    def _output(self, edge, frame, rx_word):
        received = None
        if rx_word is not None:
            received = (arith.unpack_sample(rx_word & 0xFFFFFFFF), arith.unpack_sample(rx_word >> 32))

        error = None
        if received is not None:
            if frame is not None:
                estimates = frame.estimates
                error = (arith.residual(received[0], estimates[0], estimates[1]),
                         arith.residual(received[1], estimates[2], estimates[3]))
                outputs = (arith.output_sample(error[0]), arith.output_sample(error[1]))
            else:
                outputs = received
                self._count("RX_UNPAIRED")
            self.output = (1, 0, arith.pack_sample(outputs[0]) | (arith.pack_sample(outputs[1]) << 32))
        elif self.queue:
            self.output = (1, 1, self.queue.pop(0))
        else:
            self.output = (0, 0, self.output[2])

        if frame is None:
            return
        if received is None:
            self._count("FRAME_UNPAIRED")
            self._event("frame_unpaired", edge, frame.index)

        outcome = self.tracker.residual(edge, frame, received is not None, error,
                                        self.registers[TRK_R], self.registers[TRK_Q])
        if outcome == "abandoned":
            self._count("SNAP_ABANDONED")
            self._event("abandon", edge, frame.index, frame.snap_source)
        elif outcome == "started":
            self._event("update", edge, frame.index, frame.snap_source)


# ---------------------------------------------------------------------------
# Entry point
# ---------------------------------------------------------------------------

def simulate(stimulus, taps=4, trace=None, tracker=None):
    """Output port registers after each edge, None before the first reset acts.

    trace, if a list, collects event tuples. tracker replaces the numerics
    module (default model.tracker_math).
    """
    block = Canceller(taps=taps, tracker=tracker, trace=trace)
    outputs = []
    for entry in stimulus:
        outputs.append(block.step(_pins(entry)))
    if trace is not None:
        trace.append(("counters", block.edge, dict(block.counters),
                      block.recursion_status))
    return outputs
