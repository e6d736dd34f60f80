#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : bench scenarios, stimulus and expected outputs
# ===========================================================================

import argparse
import cmath
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import arith                      # noqa: E402
from model import pimc_model as model        # noqa: E402
from model import tracker_math               # noqa: E402

CASES = ROOT / "tests" / "cases"
RUN_LIST = ROOT / "tests" / "bench_runs.txt"

# ===========================================================================
# Record format read by tb/pimc_tb.sv
# ===========================================================================

KIND_RESET = 1
KIND_SAMPLE = 2
KIND_CONFIG = 3
KIND_RECEIVE = 4
KIND_EXPECT = 5
KIND_MARK = 6

MARK_END = 1
MARK_PHASE = 2
MARK_RATE_START = 3
MARK_RATE_STOP = 4
MARK_EARLY_START = 5
MARK_EARLY_STOP = 6
MARK_LATE_START = 7
MARK_LATE_STOP = 8
MARK_PROBE = 9
MARK_CAPTURE_START = 10
MARK_CAPTURE_STOP = 11
MARK_COMPARE_START = 12
MARK_COMPARE_STOP = 13

TAPS = 3
RESET_MINIMUM = 16
INIT_CYCLES = 64
NO_FLIGHT = 300              # edges after the last sample before a delay write

# 1,125 MHz over 245.76 MSPS, as a ratio of integers
NOMINAL_CYCLES = 112500
NOMINAL_SAMPLES = 24576


def nominal_gaps(count):
    """Bresenham pattern of 4- and 5-cycle gaps averaging 4.578 cycles."""
    gaps = []
    accumulator = 0
    for _ in range(count):
        accumulator += NOMINAL_CYCLES
        gaps.append(accumulator // NOMINAL_SAMPLES)
        accumulator %= NOMINAL_SAMPLES
    return gaps


def complex_of(pair):
    return complex(pair[0], pair[1])


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


# ===========================================================================
# Scenario builder
# ===========================================================================

class Epoch:
    """What the design holds between two resets, as far as the echo needs it."""

    def __init__(self):
        self.samples = []            # (accept edge, (a0, b0, a1, b1), echo, noise)
        self.writes = []             # (edge of effect, address, value)
        self.frame_delay = 0

    def register(self, address, edge):
        value = model.REGISTER_RESET[address]
        for effect, written, data in self.writes:
            if written == address and effect <= edge:
                value = data
        return value


class Scenario:

    def __init__(self, name, seed, level=20000, noise=3, plusargs=""):
        self.name = name
        self.random = random.Random(seed)
        self.level = level
        self.noise = noise
        self.plusargs = plusargs
        self.cursor = 0
        self.reset_levels = {0: 0}
        self.tx = {}
        self.rx = {}
        self.rx_requests = []        # (edge, epoch, sample index)
        self.marks = []
        self.checks = []
        self.epochs = []
        self.echo = {}
        self.trace = None
        self.outputs = None

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    def put_tx(self, edge, cfg, word):
        if edge in self.tx:
            raise ValueError(f"{self.name}: two transmit words at edge {edge}")
        self.tx[edge] = (cfg, word)

    def put_rx(self, edge, word):
        if edge in self.rx:
            raise ValueError(f"{self.name}: two receive words at edge {edge}")
        self.rx[edge] = word

    def mark(self, code, argument=0, text="", edge=None):
        self.marks.append((self.cursor if edge is None else edge, code, argument, text))

    def phase(self, text):
        self.mark(MARK_PHASE, text=text)

    def idle(self, edges):
        self.cursor += edges

    # -----------------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------------

    def reset(self, length=RESET_MINIMUM):
        """rst_n low from the cursor for length edges. The cursor moves to t_r + 3."""
        start = self.cursor
        self.reset_levels[start] = 0
        release_edge = start + length
        self.reset_levels[release_edge] = 1
        self.epochs.append(Epoch())
        self.cursor = release_edge + 3
        return release_edge

    @property
    def epoch(self):
        return self.epochs[-1]

    # -----------------------------------------------------------------------
    # Configuration packets
    # -----------------------------------------------------------------------

    def packet_at(self, edge, opcode, address=0, tag=0, data=0, taken=True):
        self.put_tx(edge, 1, model.packet(opcode, address, tag, data))
        if taken and opcode == model.OP_WRITE:
            self.epoch.writes.append((edge + 1, address, data & model.REGISTER_MASK.get(address, 0)))
            if address == model.FRAME_DELAY:
                self.epoch.frame_delay = data & 0xFF

    def write(self, address, data):
        self.packet_at(self.cursor, model.OP_WRITE, address, 0, data)
        self.cursor += 1

    def read_coefficients(self, source, tag):
        self.packet_at(self.cursor, model.OP_READ_COEFFICIENTS, source, tag)
        self.cursor += 1

    def read_status(self, tag):
        self.packet_at(self.cursor, model.OP_READ_STATUS, 0, tag)
        self.cursor += 1

    def configure(self, delays=(0, 0, 0, 0), frame_delay=0, fcw=(0, 0), shift=0x5555,
                  enable=True):
        for index, delay in enumerate(delays):
            self.write(model.DELAY_A0 + index, delay)
        self.write(model.FRAME_DELAY, frame_delay)
        self.write(model.NCO_FCW1, fcw[0])
        self.write(model.NCO_FCW2, fcw[1])
        self.write(model.SHIFT, shift)
        self.write(model.TRK_CTRL, 1 if enable else 0)

    # -----------------------------------------------------------------------
    # Samples
    # -----------------------------------------------------------------------

    def random_sample(self):
        values = []
        for _ in range(4):
            radius = self.level * self.random.random() ** 0.5
            angle = self.random.uniform(-cmath.pi, cmath.pi)
            point = cmath.rect(radius, angle)
            values.append((clip16(point.real), clip16(point.imag)))
        return tuple(values)

    def random_noise(self):
        return tuple((self.random.randint(-self.noise, self.noise),
                      self.random.randint(-self.noise, self.noise)) for _ in range(2))

    def set_echo(self, echo):
        """Receive echo per source: tap gains in receive LSB per unit of z."""
        self.echo = {source: list(gains) for source, gains in echo.items()}

    def sample_at(self, edge, values=None, noise=None, offset=None, rx=True):
        """An accepted sample word at edge, with its receive word offset edges later."""
        values = self.random_sample() if values is None else values
        noise = self.random_noise() if noise is None else noise
        self.put_tx(edge, 0, model.sample_word(*values))
        epoch = self.epoch
        epoch.samples.append((edge, values, dict(self.echo), noise))
        if rx:
            receive_edge = edge + (13 + epoch.frame_delay if offset is None else offset)
            self.rx_requests.append((receive_edge, len(self.epochs) - 1, len(epoch.samples) - 1))
            self.put_rx(receive_edge, None)
        return len(epoch.samples) - 1

    def stream(self, count, gaps="four", offset=None, inserts=None, withhold=(),
               values=None, noises=None):
        """count samples from the cursor. inserts maps a sample number within the
        stream to packets that follow it in its gap."""
        if gaps == "four":
            gap_list = [4] * count
        elif gaps == "nominal":
            gap_list = nominal_gaps(count)
        else:
            gap_list = list(gaps)
        numbers = []
        for k in range(count):
            edge = self.cursor
            numbers.append(self.sample_at(
                edge,
                None if values is None else values[k],
                None if noises is None else noises[k],
                offset, rx=k not in withhold))
            for slot, (opcode, address, tag, data) in enumerate((inserts or {}).get(k, [])):
                if slot + 1 >= gap_list[k]:
                    raise ValueError(f"{self.name}: too many packets after sample {k}")
                self.packet_at(edge + 1 + slot, opcode, address, tag, data)
            self.cursor += gap_list[k]
        return numbers

    def drain(self):
        """Move the cursor past every receive word and output of the samples so far."""
        last = max([edge for edge in self.rx] + [self.cursor])
        self.cursor = max(self.cursor, last + 16)

    # -----------------------------------------------------------------------
    # Echo of the design's own regressor
    # -----------------------------------------------------------------------

    def _regressors(self, epoch):
        """z_s[n] for every sample of an epoch, read as the history would read it."""
        accept_edges = [sample[0] for sample in epoch.samples]
        phases = [0, 0]
        z_values = [[] for _ in range(4)]
        for n, (edge, values, _, _) in enumerate(epoch.samples):
            start = edge + 1 + epoch.register(model.FRAME_DELAY, edge)
            delays = [epoch.register(model.DELAY_A0 + i, start - 1) for i in range(4)]
            fcw = (epoch.register(model.NCO_FCW1, start - 1), epoch.register(model.NCO_FCW2, start - 1))
            words = []
            for antenna in range(2):
                read_edge = start + 2 * antenna
                newest = n
                while newest + 1 < len(accept_edges) and accept_edges[newest + 1] <= read_edge - 1:
                    newest += 1
                for band in range(2):
                    target = n - delays[2 * antenna + band]
                    index = newest - ((newest - target) % 256)
                    words.append(epoch.samples[index][1][2 * antenna + band] if index >= 0 else (0, 0))
            for slot in range(4):
                antenna = slot >> 1
                x, y = arith.operands((slot & 1) + 1, words[2 * antenna], words[2 * antenna + 1])
                rotation = arith.phasor(arith.phasor_index(phases[slot & 1]))
                z_values[slot].append(complex_of(arith.rotate(arith.kernel(x, y), rotation)))
            phases = [(phases[0] + fcw[0]) & 0xFFFFFFFF, (phases[1] + fcw[1]) & 0xFFFFFFFF]
        return z_values

    def _fill_receive(self):
        regressors = {}
        for edge, epoch_index, n in self.rx_requests:
            if epoch_index not in regressors:
                regressors[epoch_index] = self._regressors(self.epochs[epoch_index])
            z_values = regressors[epoch_index]
            _, _, echo, noise = self.epochs[epoch_index].samples[n]
            lanes = []
            for antenna in range(2):
                total = complex(*noise[antenna])
                for source in (2 * antenna, 2 * antenna + 1):
                    for tap, gain in enumerate(echo.get(source, [])):
                        if n - tap >= 0:
                            total += gain * z_values[source][n - tap]
                lanes.append((clip16(total.real), clip16(total.imag)))
            self.rx[edge] = model.receive_word(*lanes)

    # -----------------------------------------------------------------------
    # Stimulus, model and records
    # -----------------------------------------------------------------------

    def stimulus(self):
        self._fill_receive()
        last = max([self.cursor] + list(self.tx) + list(self.rx) + [e for e, *_ in self.marks])
        level = 0
        pins = []
        for edge in range(last + 1):
            level = self.reset_levels.get(edge, level)
            cfg, tx_word = self.tx.get(edge, (0, None))
            rx_word = self.rx.get(edge)
            pins.append((level,
                         0 if tx_word is None else 1, cfg, tx_word or 0,
                         0 if rx_word is None else 1, rx_word or 0))
        return pins

    def run_model(self):
        pins = self.stimulus()
        self.trace = []
        self.outputs = model.simulate(pins, taps=TAPS, trace=self.trace)
        return pins

    def events(self, kind):
        return [event for event in self.trace if event[0] == kind]

    def readback(self):
        """Readback words from the model's outputs as (edge, tag, kind, index, payload)."""
        words = []
        for edge, output in enumerate(self.outputs):
            if output is not None and output[0] and output[1]:
                words.append((edge,) + model.decode_readback(output[2]))
        return words

    def status(self, tag):
        """Counters of the status response with the given tag."""
        words = {index: payload for _, t, kind, index, payload in self.readback()
                 if t == tag and kind == model.KIND_STATUS}
        if len(words) != 3:
            raise AssertionError(f"{self.name}: status request {tag:#x} was not answered")
        return {
            "TX_DROPPED": words[0] & 0xFFFF,
            "RX_UNPAIRED": (words[0] >> 16) & 0xFFFF,
            "FRAME_UNPAIRED": (words[0] >> 32) & 0xFFFF,
            "FRAME_OVERLAP": words[1] & 0xFFFF,
            "RDBK_DROPPED": (words[1] >> 16) & 0xFFFF,
            "SNAP_ABANDONED": (words[1] >> 32) & 0xFFFF,
            "UPDATES": words[2] & 0xFFFF,
            "RECURSION_CYCLES": (words[2] >> 16) & 0xFFFF,
        }

    def coefficients(self, tag):
        words = [(index, payload) for _, t, kind, index, payload in self.readback()
                 if t == tag and kind == model.KIND_COEFFICIENT]
        if len(words) != TAPS:
            raise AssertionError(f"{self.name}: coefficient request {tag:#x} was not answered")
        return [complex(arith.signed(p, 16), arith.signed(p >> 16, 16)) for _, p in sorted(words)]

    def corrected(self, first, last):
        """Corrected output words at edges first to last - 1."""
        return [(edge, output[2]) for edge, output in enumerate(self.outputs[first:last], first)
                if output is not None and output[0] and not output[1]]

    def residual_power(self, first, last, lanes=3):
        total = 0.0
        words = self.corrected(first, last)
        for _, word in words:
            for antenna, sample in enumerate(model.split_output(word)):
                if lanes >> antenna & 1:
                    total += sample[0] ** 2 + sample[1] ** 2
        return total / max(1, len(words))

    def records(self):
        lines = []

        def add(edge, kind, payload):
            lines.append((edge, len(lines), f"{kind:01x}{edge:08x}{payload:032x}"))

        level = None
        for edge in sorted(self.reset_levels):
            if self.reset_levels[edge] != level:
                level = self.reset_levels[edge]
                add(edge, KIND_RESET, level)
        for edge, (cfg, word) in self.tx.items():
            add(edge, KIND_CONFIG if cfg else KIND_SAMPLE, word)
        for edge, word in self.rx.items():
            add(edge, KIND_RECEIVE, word)
        for edge, code, argument, text in self.marks:
            name = int.from_bytes(text.encode("ascii")[:14].rjust(14, b"\0"), "big")
            add(edge, KIND_MARK, (name << 16) | (argument << 8) | code)

        # Expected outputs, one record per change. A pulse record falls back to
        # valid 0 with the data held, which saves the second record.
        held = (0, 0, 0, 0)
        outputs = self.outputs
        for edge, output in enumerate(outputs):
            wanted = (0, 0, 0, 0) if output is None else (1,) + tuple(output)
            if wanted != held:
                following = outputs[edge + 1] if edge + 1 < len(outputs) else None
                pulse = int(wanted[0] == 1 and wanted[1] == 1 and following is not None
                            and tuple(following) == (0, 0, wanted[3]))
                payload = (pulse << 67) | (wanted[0] << 66) | (wanted[1] << 65) | (wanted[2] << 64) | wanted[3]
                add(edge, KIND_EXPECT, payload)
                held = (wanted[0], 0, 0, wanted[3]) if pulse else wanted
        add(len(outputs) - 1, KIND_MARK, MARK_END)

        lines.sort()
        return [text for _, _, text in lines]

    def write_case(self):
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// {path.name} : generated by tests/gen_cases.py, do not edit\n")
            for line in self.records():
                handle.write(line + "\n")
        return path


# ===========================================================================
# Scenario helpers
# ===========================================================================

ECHO_PATH = {
    0: [0.040 - 0.110j, 0.030j, -0.010],
    1: [0.020 + 0.010j],
    2: [-0.030 + 0.020j, 0.010],
    3: [0.050 + 0.050j, 0.0, -0.020j],
}


# Both sources of an antenna see one residual, so while one of them is far
# off the other is pushed around by it. Echo on sources 0 and 3 only, with
# sources 1 and 2 at shift 14, lets the first two converge cleanly.
ECHO_SPLIT = {
    0: [0.020 - 0.120j, 0.030j, -0.010],
    3: [-0.010 + 0.090j, 0.0, -0.020j],
}
SHIFT_SPLIT = 0x5EE5

# Small enough for the coefficients at SHIFT 9, with the imaginary part leading
ECHO_SMALL = {
    0: [0.006 - 0.012j],
    3: [-0.003 + 0.011j, 0.004],
}


def converge_windows(scenario, count, ratio=4):
    """Residual windows over the first 100 and the last 150 samples of a
    4-cycle stream of count samples that starts at the cursor."""
    first = scenario.cursor + 13 + scenario.epoch.frame_delay + 1
    window = (first, first + 4 * 100, first + 4 * (count - 150), first + 4 * count, ratio)
    scenario.mark(MARK_EARLY_START, 3, edge=window[0])
    scenario.mark(MARK_EARLY_STOP, edge=window[1])
    scenario.mark(MARK_LATE_START, edge=window[2])
    scenario.mark(MARK_LATE_STOP, ratio, edge=window[3])
    return [window]


def check_windows(scenario, windows):
    for early_first, early_last, late_first, late_last, ratio in windows:
        early = scenario.residual_power(early_first, early_last)
        late = scenario.residual_power(late_first, late_last)
        expect(late * ratio < early, scenario, f"residual {early:.1f} to {late:.1f}")


def ready(scenario, release_edge):
    """Cursor at the first edge whose frame may carry the first snapshot."""
    scenario.cursor = max(scenario.cursor, release_edge + 3 + INIT_CYCLES + 2)


def stream_into_update(scenario, lead):
    """Stream until the cursor is lead edges into a tracker update."""
    while True:
        scenario.run_model()
        starts = [event[1] for event in scenario.events("update") if event[1] + lead >= scenario.cursor]
        if starts:
            while scenario.cursor < starts[0] + lead:
                scenario.stream(1, "four")
            return starts[0]
        scenario.stream(4, "nominal")


# ---------------------------------------------------------------------------
# Residual aimed at a rounding tie of the tracker
# ---------------------------------------------------------------------------

class UpdateRecorder:
    """Tracker numerics that keep the arguments of every update."""

    def __init__(self):
        self.updates = []

    def __getattr__(self, name):
        return getattr(tracker_math, name)

    def update(self, *arguments):
        self.updates.append(arguments)
        return tracker_math.update(*arguments)


def recorded_updates(scenario):
    """(source, sample number, update arguments) of the updates since the last reset."""
    recorder = UpdateRecorder()
    trace = []
    model.simulate(scenario.stimulus(), taps=TAPS, trace=trace, tracker=recorder)
    starts = [event for event in trace if event[0] == "update"]
    epoch_index = len(scenario.epochs) - 1
    updates = []
    for (_, edge, _, source), arguments in zip(starts, recorder.updates):
        # An update starts one edge after the receive word of its frame
        requests = [n for rx_edge, index, n in scenario.rx_requests
                    if rx_edge == edge - 1 and index == epoch_index]
        if requests:
            updates.append((source, requests[0], arguments))
    return updates


def mac_results(arguments, error):
    """MAC results, as (terms, shift), of a recorded update replayed with another residual."""
    results = []
    plain = tracker_math.result

    def recorded(terms, shift):
        results.append((list(terms), shift))
        return plain(terms, shift)

    state, taps, snapshot, shift, _, noise_r, noise_q = arguments
    tracker_math.result = recorded
    try:
        tracker_math.update(state, taps, snapshot, shift, error, noise_r, noise_q)
    finally:
        tracker_math.result = plain
    return results


def tie_receive(first, second, shift):
    """Receive part (a, b) with residual (4a, 4b) that makes first·4a + second·4b
    a negative tie of rnd(·, shift) whose result sits exactly on a rounding point
    of rnd(·, 19), or None. Returns (a, b, coefficient)."""
    if shift < 3:
        return None
    modulus = 1 << (shift + 17)
    target = (1 << (shift + 16)) + (1 << (shift - 3))
    if first % 2 == 0 and second % 2 == 0:
        return None
    swap = first % 2 == 0
    odd, other = (second, first) if swap else (first, second)
    inverse = pow(odd, -1, modulus)
    for free in range(-32767, 32768):
        solved = ((target - other * free) * inverse) % modulus
        if solved >= modulus // 2:
            solved -= modulus
        if not -32767 <= solved <= 32767:
            continue
        a, b = (free, solved) if swap else (solved, free)
        total = 4 * (first * a + second * b)
        coefficient = (total - (1 << (shift - 1)) - (1 << (shift + 18))) >> (shift + 19)
        if -2048 <= coefficient <= -1:
            return a, b, coefficient
    return None


def aim_negative_tie(scenario, candidates):
    """Set the receive word of one of the first updates after a reset so that its
    c step ends in a negative tie on a rounding point of the committed coefficient.

    The residuals of the stream are zero, so every coefficient is zero and e = 4r.
    The c step then accumulates kr·er + ki·ei for the real part and ki·er − kr·ei
    for the imaginary part, with the gains read from a replay with e = (1, 0)."""
    for source, n, arguments in recorded_updates(scenario)[:candidates]:
        taps = arguments[1]
        gains = mac_results(arguments, (1, 0))[-2 * taps:]
        for tap in range(taps):
            (_, gain_re, _), shift = gains[2 * tap]
            (_, gain_im, _), _ = gains[2 * tap + 1]
            for part, (first, second) in enumerate(((gain_re, gain_im), (gain_im, -gain_re))):
                found = tie_receive(first, second, shift)
                if found is None:
                    continue
                a, b, coefficient = found
                accept, values, echo, noise = scenario.epoch.samples[n]
                lanes = list(noise)
                lanes[source // 2] = (a, b)
                scenario.epoch.samples[n] = (accept, values, echo, tuple(lanes))

                # The aimed c step, replayed with the residual now set
                terms, shift = mac_results(arguments, (4 * a, 4 * b))[-2 * taps + 2 * tap + part]
                total = sum(terms)
                rounded = tracker_math.rnd(total, shift)
                if not (total < 0 and total % (1 << shift) == 1 << (shift - 1)
                        and rounded % (1 << 19) == 1 << 18
                        and tracker_math.rnd(rounded, 19) == coefficient):
                    raise AssertionError(f"{scenario.name}: residual not aimed at a tie")
                return source, tap, part, coefficient
    raise AssertionError(f"{scenario.name}: no update can be aimed at a negative tie")


def expect(condition, scenario, message):
    if not condition:
        raise AssertionError(f"{scenario.name}: {message}")


# ===========================================================================
# Runs
# ===========================================================================

def case_workload():
    """Sustained traffic at the 4-cycle limit with the tracker committing."""
    s = Scenario("workload", seed=101)
    release = s.reset()
    s.phase("setup")
    s.configure(delays=(2, 0, 1, 3), frame_delay=7, fcw=(0x0C000000, 0xF3000000), shift=SHIFT_SPLIT)
    s.write(model.TRK_R, 0x00010000)
    ready(s, release)
    s.set_echo(ECHO_SPLIT)

    s.phase("sustained")
    count = 1700
    inserts = {400: [(model.OP_READ_STATUS, 0, 0x11, 0)],
               900: [(model.OP_READ_COEFFICIENTS, 0, 0x12, 0)]}
    first = s.cursor
    windows = converge_windows(s, count)
    s.mark(MARK_RATE_START, edge=first + 20 + 1)
    s.stream(count, "four", inserts=inserts)
    s.mark(MARK_RATE_STOP, edge=first + 4 * count + 20 + 1)
    s.drain()

    s.phase("readback")
    s.read_status(0x21)
    s.idle(4)
    for source in range(4):
        s.read_coefficients(source, 0x30 + source)
        s.idle(5)
    s.idle(20)

    def check():
        counters = s.status(0x21)
        expect(counters["UPDATES"] >= 20, s, f"only {counters['UPDATES']} updates")
        expect(counters["RX_UNPAIRED"] == 0 and counters["FRAME_UNPAIRED"] == 0, s, "unpaired words")
        check_windows(s, windows)
    s.checks.append(check)
    return s


def case_nominal():
    """Nominal 4/5-cycle pattern at W = 13 and W = 20, then a mis-set frame delay."""
    s = Scenario("nominal", seed=202)
    release = s.reset()
    s.phase("w13")
    s.configure(delays=(0, 0, 0, 2), frame_delay=0, fcw=(0x05500000, 0x7AB00000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(600, "nominal", offset=13)
    s.drain()
    s.read_status(0x40)
    s.idle(8)

    s.phase("w20")
    s.idle(NO_FLIGHT)
    s.write(model.FRAME_DELAY, 7)
    s.idle(4)
    s.stream(600, "nominal", offset=20)
    s.drain()
    s.read_status(0x41)
    s.idle(8)

    s.phase("w268")
    s.idle(NO_FLIGHT)
    s.write(model.FRAME_DELAY, 255)
    s.idle(4)
    s.stream(120, "nominal", offset=268)
    s.drain()
    s.read_status(0x42)
    s.idle(8)

    # The frame delay is one cycle long, so no frame meets a receive word
    s.phase("misset")
    s.idle(NO_FLIGHT)
    s.write(model.FRAME_DELAY, 8)
    s.idle(4)
    s.stream(40, "nominal", offset=20)
    s.drain()
    s.read_status(0x43)
    s.idle(12)

    def check():
        for tag in (0x40, 0x41, 0x42):
            counters = s.status(tag)
            expect(counters["RX_UNPAIRED"] == 0 and counters["FRAME_UNPAIRED"] == 0, s,
                   f"unpaired words by status {tag:#x}")
        before = s.status(0x42)
        after = s.status(0x43)
        expect(after["RX_UNPAIRED"] - before["RX_UNPAIRED"] == 40, s, "mis-set delay pairs")
        expect(after["FRAME_UNPAIRED"] - before["FRAME_UNPAIRED"] == 40, s, "mis-set delay pairs")
        expect(before["UPDATES"] >= 10, s, "tracker did not commit")
    s.checks.append(check)
    return s


def case_commit():
    """One sample sequence at 4-cycle spacing and at the nominal pattern."""
    s = Scenario("commit", seed=303)
    count = 420
    values = [s.random_sample() for _ in range(count)]
    noises = [s.random_noise() for _ in range(count)]
    tags = []

    for index, gaps in enumerate(("four", "nominal")):
        release = s.reset()
        s.phase(f"commit_{gaps}")
        s.configure(delays=(0, 1, 2, 0), frame_delay=7, fcw=(0x02000000, 0x3E000000))
        s.write(model.TRK_Q, 0x40)
        s.cursor = release + 3 + INIT_CYCLES + 20
        s.set_echo(ECHO_PATH)
        s.mark(MARK_CAPTURE_START if index == 0 else MARK_COMPARE_START)
        s.stream(count, gaps, values=values, noises=noises)
        s.drain()
        s.mark(MARK_CAPTURE_STOP if index == 0 else MARK_COMPARE_STOP)
        s.read_status(0x50 + index)
        tags.append(0x50 + index)
        s.idle(8)
        for source in range(4):
            s.read_coefficients(source, 0x58 + 4 * index + source)
            s.idle(5)
        s.idle(20)

    def check():
        halves = []
        for index in range(2):
            counters = s.status(tags[index])
            expect(counters["UPDATES"] >= 4, s, "too few commits")
            halves.append([s.coefficients(0x58 + 4 * index + source) for source in range(4)])
        expect(halves[0] == halves[1], s, "coefficients differ between the two spacings")
        snaps = {}
        commits = 0
        for event in s.trace:
            if event[0] == "reset":
                snaps = {}
            elif event[0] == "snapshot":
                snaps[event[2]] = event[3]
            elif event[0] == "commit":
                commits += 1
                expect(snaps.get(event[2] - 64) == event[3], s,
                       f"commit in frame {event[2]} without its snapshot 64 frames before")
        expect(commits >= 8, s, f"only {commits} commits")
    s.checks.append(check)
    return s


def case_reset():
    """Resets at the minimum length, in traffic, in readback and in an update."""
    s = Scenario("reset", seed=404, plusargs="+verilator+rand+reset+2 +verilator+seed+7")

    # Minimum length from a random start, and the first accepting edge
    release = s.reset()
    s.phase("first_edge")
    s.cursor = release + 2
    s.put_tx(s.cursor, 0, model.sample_word(*s.random_sample()))
    s.put_rx(s.cursor, model.receive_word((1234, -4321), (-77, 99)))
    s.cursor = release + 3
    s.sample_at(s.cursor, offset=13)
    s.put_rx(s.cursor, model.receive_word((555, 666), (-777, 888)))
    s.idle(40)
    s.configure(delays=(0, 2, 1, 0), frame_delay=7, fcw=(0x01000000, 0x11000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)

    # Traffic into an update, then a reset in the middle of the recursion
    s.phase("in_update")
    s.stream(400, "nominal")
    stream_into_update(s, 40)
    s.reset()

    # Packet one edge early is ignored, the one at t_r + 3 is taken
    s.phase("packet_edge")
    release = s.cursor - 3
    s.packet_at(release + 2, model.OP_READ_STATUS, 0, 0x61, taken=False)
    s.packet_at(release + 3, model.OP_READ_STATUS, 0, 0x62)
    s.cursor = release + 4
    s.put_rx(s.cursor + 1, model.receive_word((3, 4), (5, 6)))
    s.idle(20)
    s.configure(delays=(0, 2, 1, 0), frame_delay=7, fcw=(0x01000000, 0x11000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(330, "four")

    # Reset with readback words queued behind full-rate samples
    s.phase("in_readback")
    s.stream(3, "four", inserts={0: [(model.OP_READ_COEFFICIENTS, 0, 0x63, 0),
                                     (model.OP_READ_COEFFICIENTS, 1, 0x64, 0)],
                                 1: [(model.OP_READ_STATUS, 0, 0x65, 0)]})
    s.cursor -= 1
    s.reset()

    # Two resets back to back, then traffic whose first update must match
    s.phase("back_to_back")
    s.cursor -= 2
    s.reset()
    release = s.cursor - 3
    s.configure(delays=(3, 0, 0, 1), frame_delay=8, fcw=(0x00800000, 0x20000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(400, "nominal", offset=21)
    s.drain()
    s.read_status(0x66)
    s.idle(4)
    s.read_coefficients(0, 0x67)
    s.idle(30)

    def check():
        words = s.readback()
        expect(not any(tag == 0x61 for _, tag, *_ in words), s, "early packet was taken")
        expect(sum(1 for _, tag, *_ in words if tag == 0x62) == 3, s, "packet at t_r + 3 lost")
        counters = s.status(0x66)
        expect(counters["UPDATES"] >= 2, s, "no update after the back-to-back resets")
    s.checks.append(check)
    return s


def case_delays():
    """History delays up to 255 at frame delay 0."""
    s = Scenario("delays", seed=505)
    release = s.reset()
    s.phase("delay_255")
    s.configure(delays=(255, 254, 0, 255), frame_delay=0, fcw=(0x04000000, 0x09000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(800, "four", offset=13)
    s.drain()
    s.read_status(0x70)
    s.idle(6)
    s.read_coefficients(0, 0x71)
    s.idle(8)

    s.phase("delay_mixed")
    s.idle(NO_FLIGHT)
    for index, delay in enumerate((17, 200, 128, 3)):
        s.write(model.DELAY_A0 + index, delay)
    s.idle(4)
    s.stream(500, "nominal", offset=13)
    s.drain()
    s.read_status(0x72)
    s.idle(6)
    s.read_coefficients(3, 0x73)
    s.idle(20)

    def check():
        counters = s.status(0x72)
        expect(counters["UPDATES"] >= 8, s, "too few commits")
        expect(any(c != 0 for c in s.coefficients(0x71)), s, "no coefficient learned")
    s.checks.append(check)
    return s


def case_delays_far():
    """Frame delay 100 with history delays inside, at and past the limit."""
    s = Scenario("delays_far", seed=606)
    limit = 255 - (100 + 2 + 3) // 4
    release = s.reset()
    s.phase("d100_inside")
    s.configure(delays=(limit - 60, 5, 150, limit - 1), frame_delay=100, fcw=(0x10000000, 0x06000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(500, "nominal", offset=113)
    s.drain()
    s.read_coefficients(2, 0x80)
    s.idle(8)

    s.phase("d100_limit")
    s.idle(NO_FLIGHT)
    for index in range(4):
        s.write(model.DELAY_A0 + index, limit)
    s.idle(4)
    s.stream(400, "four", offset=113)
    s.drain()
    s.read_coefficients(0, 0x81)
    s.idle(8)

    # Past the limit the address holds a newer sample, which the spec defines
    s.phase("d100_past")
    s.idle(NO_FLIGHT)
    for index, delay in enumerate((255, limit + 1, 250, 240)):
        s.write(model.DELAY_A0 + index, delay)
    s.idle(4)
    s.stream(350, "four", offset=113)
    s.drain()
    s.read_status(0x82)
    s.idle(6)
    s.read_coefficients(3, 0x83)
    s.idle(20)

    def check():
        counters = s.status(0x82)
        expect(counters["RX_UNPAIRED"] == 0 and counters["FRAME_UNPAIRED"] == 0, s, "unpaired words")
    s.checks.append(check)
    return s


def case_converge():
    """Convergence at SHIFT 5, the latency probe, a restart by command and range ends."""
    s = Scenario("converge", seed=707)
    release = s.reset()
    s.phase("converge")
    s.configure(delays=(0, 0, 0, 0), frame_delay=7, fcw=(0x08000000, 0x18000000), shift=SHIFT_SPLIT)
    ready(s, release)
    s.set_echo(ECHO_SMALL)
    count = 1500
    windows = converge_windows(s, count)
    s.stream(count, "four")
    s.drain()
    for source in range(4):
        s.read_coefficients(source, 0x90 + source)
        s.idle(5)

    # Impulse among zero samples with the tracker stopped
    s.phase("probe")
    s.write(model.TRK_CTRL, 0)
    s.set_echo({})
    s.idle(NO_FLIGHT)
    zero = ((0, 0),) * 4
    impulse = ((18000, -9000), (-15000, 12000), (-20000, 4000), (11000, 16000))
    quiet = ((0, 0), (0, 0))
    s.stream(8, "four", values=[zero] * 8, noises=[quiet] * 8)
    s.mark(MARK_PROBE)
    probe_edge = s.cursor
    s.stream(1, "four", values=[impulse], noises=[quiet])
    s.stream(8, "four", values=[zero] * 8, noises=[quiet] * 8)
    s.drain()

    # Initialize command: coefficients clear at the next frame, then relearn
    s.phase("initialize")
    s.set_echo(ECHO_SMALL)
    s.write(model.TRK_CTRL, 3)
    s.idle(4)
    s.stream(4, "four")
    s.drain()
    for source in range(4):
        s.read_coefficients(source, 0x94 + source)
        s.idle(5)
    s.stream(700, "four")
    s.drain()
    for source in range(4):
        s.read_coefficients(source, 0x98 + source)
        s.idle(5)
    s.read_status(0x9C)
    s.idle(12)
    add_range_ends(s)

    def check():
        before = [s.coefficients(0x90 + source) for source in range(4)]
        cleared = [s.coefficients(0x94 + source) for source in range(4)]
        again = [s.coefficients(0x98 + source) for source in range(4)]
        target = ECHO_SMALL[0][0].conjugate() * 2 ** (5 + 8)
        # At three taps the shared residual leaves a bias of about 8% on this tap
        expect(abs(before[0][0] - target) < 0.12 * abs(target), s, f"source 0 tap 0 is {before[0][0]}, path {target}")
        expect(all(c == 0 for taps in cleared for c in taps), s, "initialize did not clear")
        expect(any(c != 0 for c in again[0]), s, "nothing learned after the command")
        check_windows(s, windows)
        frame_edge = probe_edge + 1 + 7
        words = s.corrected(probe_edge, frame_edge + 30)
        changed = [edge for edge, word in words if word != s.rx[edge - 1]]
        expect(changed and changed[0] == frame_edge + 13, s, f"probe estimate at {changed[:1]}")
        expect(all((s.outputs[frame_edge + 13][2] >> (32 * lane)) & 0xFFFFFFFF
                   != (s.rx[frame_edge + 12] >> (32 * lane)) & 0xFFFFFFFF for lane in range(2)),
               s, "probe estimate not seen in both antennas")
    s.checks.append(check)
    return s


def case_shift():
    """The converge run's echo learned at SHIFT 2 and 9."""
    s = Scenario("shift", seed=808)
    count = 1500
    windows = []
    for shift in (2, 9):
        release = s.reset()
        s.phase(f"shift_{shift}")
        s.configure(delays=(1, 0, 0, 1), frame_delay=7, fcw=(0x0F000000, 0x33000000),
                    shift=(shift << 12) | 0x0EE0 | shift)
        ready(s, release)
        s.set_echo(ECHO_SMALL)
        windows += converge_windows(s, count)
        s.stream(count, "four")
        s.drain()
        s.read_coefficients(0, 0xA0 + shift)
        s.idle(20)
    s.checks.append(lambda: check_windows(s, windows))
    return s


def case_readback():
    """Back-to-back read requests at full rate, a full queue and dropped samples."""
    s = Scenario("readback", seed=909)
    release = s.reset()
    s.phase("setup")
    s.configure(delays=(0, 0, 1, 1), frame_delay=7, fcw=(0x03000000, 0x21000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(300, "four")

    s.phase("burst")
    read = model.OP_READ_COEFFICIENTS
    status = model.OP_READ_STATUS
    bursts = {
        10: [(read, 0, 0xB0, 0), (read, 1, 0xB1, 0), (status, 0, 0xB2, 0)],
        20: [(status, 0, 0xB3, 0), (read, 2, 0xB4, 0), (read, 3, 0xB5, 0)],
        21: [(status, 0, 0xB6, 0), (status, 0, 0xB7, 0), (status, 0, 0xB8, 0)],
        40: [(read, 3, 0xB9, 0), (status, 0, 0xBA, 0)],
        41: [(read, 2, 0xBB, 0), (read, 1, 0xBC, 0), (read, 0, 0xBD, 0)],
    }
    for k in range(60, 120):
        bursts[k] = [(read, k & 3, 0xC0 + (k & 0x1F), 0)] * 3
    s.stream(200, "four", inserts=bursts)

    # Sample words at 2 and 3 edges after an accepted one are dropped
    s.phase("tx_dropped")
    for _ in range(20):
        edge = s.cursor
        s.sample_at(edge)
        s.put_tx(edge + 2, 0, model.sample_word(*s.random_sample()))
        s.put_tx(edge + 3, 0, model.sample_word(*s.random_sample()))
        s.cursor += 4
        s.sample_at(s.cursor)
        s.cursor += 5
    s.stream(100, "nominal", inserts={50: [(status, 0, 0xE0, 0)]})
    s.drain()
    s.read_status(0xE1)
    s.idle(12)

    def check():
        counters = s.status(0xE1)
        expect(counters["RDBK_DROPPED"] >= 40, s, f"only {counters['RDBK_DROPPED']} requests dropped")
        expect(counters["TX_DROPPED"] == 40, s, f"{counters['TX_DROPPED']} samples dropped")
        expect(counters["RX_UNPAIRED"] == 0, s, "unpaired receive words")
    s.checks.append(check)
    return s


def case_tracker():
    """Tracker settings written during an initialization and an update, lost snapshots,
    a negative rounding tie and alpha below its floor."""
    s = Scenario("tracker", seed=1010)
    release = s.reset()
    s.phase("p0_in_init")
    s.write(model.TRK_P0, 0x04000000)
    s.configure(delays=(0, 1, 0, 1), frame_delay=7, fcw=(0x0A000000, 0x14000000))
    ready(s, release)
    s.set_echo(ECHO_PATH)
    s.stream(300, "nominal")

    # R and Q written while an update runs apply to the next update
    s.phase("rq_in_update")
    stream_into_update(s, 20)
    s.write(model.TRK_R, 0x00001000)
    s.write(model.TRK_Q, 0x00000100)
    s.idle(2)
    s.stream(300, "nominal")

    # P0 written twelve cycles into a commanded initialization
    s.phase("p0_in_command")
    command = s.cursor + 1
    s.stream(5, "four", inserts={0: [(model.OP_WRITE, model.TRK_CTRL, 0, 3)]})
    s.packet_at(command + 2 + 12, model.OP_WRITE, model.TRK_P0, 0, 0x08000000)
    s.stream(300, "nominal")

    # Receive words withheld over stretches longer than the update interval
    s.phase("withheld")
    withhold = set()
    for first in (0, 300, 600):
        withhold.update(range(first, first + 70))
    s.stream(900, "nominal", withhold=withhold)
    s.drain()
    s.read_status(0xD0)
    s.idle(8)
    for source in range(4):
        s.read_coefficients(source, 0xD1 + source)
        s.idle(5)
    s.idle(20)

    # The first update of each source with its residual free, one of them
    # aimed at a negative tie that decides a committed coefficient
    release = s.reset()
    s.phase("negative_tie")
    tie_start = s.cursor
    s.configure(delays=(0, 0, 0, 0), frame_delay=7, fcw=(0x0A000000, 0x14000000), shift=0x1111)
    ready(s, release)
    s.set_echo({})
    quiet = ((0, 0), (0, 0))
    s.stream(5 * 64, "four", noises=[quiet] * (5 * 64))
    source, tap, part, coefficient = aim_negative_tie(s, 4)
    s.drain()
    s.read_coefficients(source, 0xD8)
    s.idle(20)

    # One regressor in every frame and R at zero, so that from the second
    # update of each source on alpha falls below 2^35 and takes the floor
    release = s.reset()
    s.phase("alpha_floor")
    s.configure(delays=(0, 0, 0, 0), frame_delay=7, fcw=(0, 0), shift=0x5555)
    s.write(model.TRK_R, 0)
    ready(s, release)
    s.set_echo(ECHO_PATH)
    constant = s.random_sample()
    s.stream(10 * 64, "four", values=[constant] * (10 * 64))
    floored = 0
    for _, _, arguments in recorded_updates(s):
        taps = arguments[1]
        terms, shift = mac_results(arguments, arguments[4])[1 + 2 * taps]
        if terms == [1 << 35] and shift == 5:
            floored += 1
    expect(floored >= 4, s, f"alpha took the floor in {floored} updates")
    s.drain()
    for number in range(4):
        s.read_coefficients(number, 0xDC + number)
        s.idle(5)
    s.idle(20)

    def check():
        counters = s.status(0xD0)
        expect(counters["SNAP_ABANDONED"] >= 1, s, "no snapshot was abandoned")
        abandons = s.events("abandon")
        last_abandon = max(event[1] for event in abandons)
        later = [event for event in s.events("update") if event[1] > last_abandon]
        expect(later, s, "no update after the last abandoned snapshot")
        inits = [event for event in s.events("init") if event[1] < tie_start]
        expect(len(inits) == 2, s, f"{len(inits)} initializations")
        expect(inits[0][2] == 0x10000000 and inits[1][2] == 0x04000000, s,
               f"P0 latched as {[hex(e[2]) for e in inits]}")
        committed = s.coefficients(0xD8)[tap]
        expect((committed.real, committed.imag)[part] == coefficient, s,
               f"tap {tap} of source {source} is {committed}, aimed at {coefficient} in part {part}")
    s.checks.append(check)
    return s


def case_random():
    """Random gaps, packets, withheld and extra receive words, and resets."""
    s = Scenario("random", seed=1111)
    rng = s.random
    read = model.OP_READ_COEFFICIENTS
    status = model.OP_READ_STATUS
    for block in range(3):
        release = s.reset(RESET_MINIMUM + rng.randint(0, 5))
        s.phase(f"random_{block}")
        frame_delay = rng.choice((7, 8, 12, 30))
        s.configure(delays=tuple(rng.randint(0, 20) for _ in range(4)), frame_delay=frame_delay,
                    fcw=(rng.getrandbits(32), rng.getrandbits(32)),
                    shift=rng.choice((0x5EE5, 0x5555, 0x3478, 0xF0A6)))
        s.write(model.TRK_R, rng.choice((0x100, 0x1000, 0x10000)))
        ready(s, release)
        s.set_echo(ECHO_SPLIT if block != 1 else ECHO_PATH)

        for _ in range(520):
            edge = s.cursor
            gap = rng.choice((4, 4, 4, 5, 5, 6, 9))
            loud = rng.random() < 0.03
            noise = tuple((rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(2)) if loud else None
            s.sample_at(edge, noise=noise, rx=rng.random() > 0.03)
            free = [edge + k for k in range(1, gap) if edge + k not in s.tx]
            roll = rng.random()
            if roll < 0.04 and free:
                s.put_tx(free[0], 0, model.sample_word(*s.random_sample()))
            elif roll < 0.12 and free:
                for slot in free[:rng.randint(1, len(free))]:
                    opcode = rng.choice((read, read, status, 0, 7))
                    s.packet_at(slot, opcode, rng.randint(0, 255), rng.getrandbits(8), rng.getrandbits(32))
            elif roll < 0.16 and free:
                address = rng.choice((model.NCO_FCW1, model.NCO_FCW2, model.SHIFT, model.TRK_R,
                                      model.TRK_Q, model.TRK_P0, model.TRK_CTRL, 0x0C, 0x3F))
                data = rng.getrandbits(32)
                if address == model.TRK_CTRL:
                    data = rng.choice((1, 1, 0, 3))
                elif address in (model.TRK_R, model.TRK_P0):
                    data = rng.choice((0x100, 0x4000, 0x10000000, 0x02000000))
                elif address == model.TRK_Q:
                    data = rng.choice((0, 0x10, 0x1000))
                s.packet_at(free[-1], model.OP_WRITE, address, 0, data)
            s.cursor += gap

            # Receive words that meet no frame
            if rng.random() < 0.03:
                extra = edge + rng.randint(1, gap - 1) + 13 + frame_delay
                if extra not in s.rx and extra - 1 not in s.rx and extra + 1 not in s.rx:
                    s.put_rx(extra, model.receive_word(*s.random_noise()))

        # Reset in traffic a few samples before the end of the block
        s.cursor -= rng.randint(0, 20)
    s.reset()
    s.configure()
    ready(s, s.cursor - 3)
    s.stream(140, "nominal")
    s.drain()
    s.read_status(0xF0)
    s.idle(12)

    def check():
        counters = s.status(0xF0)
        expect(counters["UPDATES"] >= 1, s, "no commit after the last reset")
    s.checks.append(check)
    return s


def small_sample(scenario, level_a, level_b):
    """Random sample with separate levels for band A and band B."""
    values = []
    for level in (level_a, level_b, level_a, level_b):
        radius = level * scenario.random.random() ** 0.5
        point = cmath.rect(radius, scenario.random.uniform(-cmath.pi, cmath.pi))
        values.append((clip16(point.real), clip16(point.imag)))
    return tuple(values)


def rotator_tie():
    """Phase index and cross product of small size whose rotated real part
    sits on a rounding boundary, with odd |sin| and odd imaginary part."""
    for size in range(2, 32):
        for index in range(1024):
            cos, sin = arith.phasor(index)
            if abs(sin) % 2 == 0:
                continue
            for pq in range(-size, size + 1, 2):
                for pi in range(-size, size + 1):
                    v = pi * cos - pq * sin
                    if abs(pi) + abs(pq) == size and arith.rnd_sat(v, 15, 18) != arith.rnd_sat(v - 1, 15, 18):
                        return index, (pi, pq)
    raise AssertionError("no rotator tie found")


def add_range_ends(s):
    """Tracker and filter at the ends of their ranges, each after its own reset."""
    zero = ((0, 0),) * 4
    quiet = ((0, 0), (0, 0))

    # First updates of every source from P0 at its floor of 1
    s.reset()
    s.phase("p0_floor")
    s.configure(delays=(0, 1, 0, 0), frame_delay=7, fcw=(0x0C000000, 0x33000000))
    s.write(model.TRK_P0, 1)
    s.write(model.TRK_CTRL, 3)
    ready(s, s.cursor)
    s.set_echo(ECHO_PATH)
    s.stream(300, "four")
    s.drain()
    for source in range(4):
        s.read_coefficients(source, 0x10 + source)
        s.idle(5)

    # R at zero with tiny regressors, so that the R preload runs at its
    # largest shift
    release = s.reset()
    s.phase("r_zero")
    s.configure(delays=(0, 0, 1, 1), frame_delay=7, fcw=(0x05000000, 0x0B000000), shift=0xEEEE)
    s.write(model.TRK_R, 0)
    ready(s, release)
    count = 1100
    values = [small_sample(s, 160, 30000) for _ in range(count)]
    noises = [((s.random.randint(-9000, 9000), s.random.randint(-9000, 9000)),
               (s.random.randint(-9000, 9000), s.random.randint(-9000, 9000))) for _ in range(count)]
    s.stream(count, "four", values=values, noises=noises)
    s.drain()
    for source in range(4):
        s.read_coefficients(source, 0x20 + source)
        s.idle(5)
    s.read_status(0x24)
    s.idle(8)

    # Full-scale regressors with small R and P0 drive P so far down that Q
    # counts, with Q at its reset value
    s.reset()
    s.phase("q_reset")
    s.configure(delays=(0, 1, 0, 1), frame_delay=7, fcw=(0x07000000, 0x13000000), shift=0x0000)
    s.write(model.TRK_R, 64)
    s.write(model.TRK_P0, 16)
    s.write(model.TRK_CTRL, 3)
    ready(s, s.cursor)
    s.set_echo(ECHO_PATH)
    s.level = 30000
    s.stream(900, "four")
    s.level = 20000
    s.drain()
    for source in range(4):
        s.read_coefficients(source, 0x28 + source)
        s.idle(5)

    # Source 0 learns an echo beyond the coefficient range at shift 0
    release = s.reset()
    s.phase("saturate")
    s.configure(delays=(0, 0, 0, 0), frame_delay=7, fcw=(0, 0), shift=0xEEE0)
    ready(s, release)
    s.set_echo({0: [10 - 10j, 10 - 10j, 10 - 10j]})
    for _ in range(8):
        s.stream(256, "four", values=[small_sample(s, 4000, 20000) for _ in range(256)])
        s.run_model()
        learned = [event[4] for event in s.events("commit") if event[3] == 0 and event[1] > release]
        if learned and all(abs(c) >= 1024 for part in learned[-1] for c in part):
            break
    s.write(model.TRK_CTRL, 0)
    s.idle(3)
    s.stream(80, "four", values=[small_sample(s, 4000, 20000) for _ in range(80)])
    s.drain()
    s.read_coefficients(0, 0x30)
    s.idle(8)
    s.set_echo({})
    s.run_model()
    bank = s.coefficients(0x30)
    expect(all(abs(c.real) >= 1024 and abs(c.imag) >= 1024 for c in bank), s,
           f"source 0 coefficients {bank} are not near full scale")

    # Kernel square: 2·xi·xq just below a rounding point, then a large Y
    # so that one LSB of S moves P
    s.phase("square_round")
    corner = (-32768, -32768)
    for pair in ((63, 65), (65, 63), (46, 89), (62, 66), (44, 93), (64, -64), (-64, 64), (45, 91), (31, 132)):
        s.stream(1, "four", values=[(pair, corner, (0, 0), (0, 0))], noises=[quiet])
        s.stream(3, "four", values=[zero] * 3, noises=[quiet] * 3)

    # Estimate just past saturation, with every product in the sign of its coefficient
    s.phase("filter_sat")
    s.write(model.SHIFT, 0xEEE6)
    s.idle(3)
    s.stream(3, "four", values=[zero] * 3, noises=[quiet] * 3)
    aligned = []
    for tap in (2, 1, 0):
        real = 32767 if bank[tap].real > 0 else -32767
        imag = 32767 if bank[tap].imag > 0 else -32767
        aligned.append(((32767, 32767), (imag, real), (0, 0), (0, 0)))
    s.stream(3, "four", values=aligned, noises=[quiet] * 3)
    s.stream(3, "four", values=[zero] * 3, noises=[quiet] * 3)
    s.write(model.SHIFT, 0xEEE0)
    s.idle(3)

    # Rotation on a rounding boundary at a fixed phase
    s.phase("rotate_round")
    index, (pi, pq) = rotator_tie()
    product = arith.kernel((16384, 0), (4 * pi, -4 * pq))
    expect(product == (pi, pq), s, f"kernel gives {product}, wanted {(pi, pq)}")
    s.write(model.NCO_FCW1, index << 22)
    s.idle(3)
    s.stream(1, "four", values=[zero], noises=[quiet])

    # The zero sample's frame starts eight edges after it and must still see FCW1
    s.idle(8)
    s.write(model.NCO_FCW1, 0)
    s.idle(3)
    tie = ((16384, 0), (4 * pi, -4 * pq), (0, 0), (0, 0))
    s.stream(4, "four", values=[tie, zero, tie, zero], noises=[quiet] * 4)
    s.drain()
    s.read_status(0x31)
    s.idle(12)

    def check():
        counters = s.status(0x24)
        expect(counters["UPDATES"] >= 8, s, "too few commits with R at zero")
        expect(counters["RX_UNPAIRED"] == 0 and counters["FRAME_UNPAIRED"] == 0, s, "unpaired words")
    s.checks.append(check)


CASES_ALL = (case_workload, case_nominal, case_commit, case_reset, case_delays,
             case_delays_far, case_converge, case_shift, case_readback, case_tracker, case_random)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors and run list.")
    parser.add_argument("names", nargs="*", help="runs to write (default all)")
    arguments = parser.parse_args()

    CASES.mkdir(parents=True, exist_ok=True)
    runs = []
    for build in CASES_ALL:
        scenario = build()
        runs.append(f"+test={scenario.name} {scenario.plusargs}".strip())
        if arguments.names and scenario.name not in arguments.names:
            continue
        scenario.run_model()
        for check in scenario.checks:
            check()
        path = scenario.write_case()
        print(f"{scenario.name:12} {len(scenario.outputs):7} cycles  {path.relative_to(ROOT)}")

    with open(RUN_LIST, "w") as handle:
        for run in runs:
            handle.write(run + "\n")


if __name__ == "__main__":
    main()
