#!/usr/bin/env python3
# ===========================================================================
# gen_tracker_vectors.py : tracker unit-bench vectors from the model
# ===========================================================================

import argparse
import os
import random
import sys
from types import SimpleNamespace

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import tracker_math as tm  # noqa: E402
from model.pimc_model import _Tracker  # noqa: E402


def field(value, width):
    return value & ((1 << width) - 1), width


def pack(fields):
    value = 0
    for field_value, width in fields:
        value = (value << width) | field_value
    return value


def pack_complex(pairs, width):
    value = 0
    for index, (re, im) in enumerate(pairs):
        value |= ((re & ((1 << width) - 1)) | ((im & ((1 << width) - 1)) << width)) << (2 * width * index)
    return value


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

def scenario(name, taps, cycles, rng):
    """Per-cycle controls: reset, configuration writes, init commands, frame starts."""
    rst = [0] * cycles
    for c in range(0, 6):
        rst[c] = 1

    enable = [0] * cycles
    cfg_r = [0x100] * cycles
    cfg_q = [0] * cycles
    cfg_p0 = [0x10000000] * cycles
    init_cmd = [0] * cycles
    paired_rate = 0.97

    def write(series, at, value):
        for c in range(at, cycles):
            series[c] = value

    write(enable, 40, 1)
    if name == "full":
        write(cfg_q, 9000, 1 << 12)
        write(cfg_r, 15000, 0x400)
        write(cfg_p0, 20500, 0x04000000)
        for at in (21000, 27137, 30000):
            init_cmd[at] = 1
        write(enable, 24000, 0)
        write(enable, 24900, 1)
        for c in range(33000, 33020):
            rst[c] = 1
        paired_rate = 0.9

    starts = set()
    edge = 10
    while edge < cycles - 40:
        edge += rng.choice((4, 5, 4, 5, 5, 9))
        starts.add(edge)
    return rst, enable, cfg_r, cfg_q, cfg_p0, init_cmd, starts, paired_rate


# ---------------------------------------------------------------------------
# Reference run
# ---------------------------------------------------------------------------

def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def estimate(coefs, z, shift):
    real = sum(cr * zr + ci * zi for (cr, ci), (zr, zi) in zip(coefs, z))
    imag = sum(cr * zi - ci * zr for (cr, ci), (zr, zi) in zip(coefs, z))
    return (sat(tm.rnd(real, shift + 6), 18), sat(tm.rnd(imag, shift + 6), 18))


def generate(name, taps, cycles, seed):
    """Lines of the bench, one per cycle, as dictionaries."""
    rng = random.Random(seed)
    rst, enable, cfg_r, cfg_q, cfg_p0, init_cmd, starts, paired_rate = scenario(name, taps, cycles, rng)

    tracker = _Tracker(tm, taps)
    paths = [[complex(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6)) * 0.6 ** i for i in range(taps)]
             for _ in range(4)]
    shifts = [5, 2, 9, 15]
    levels = [1024.0, 256.0, 4096.0, 600.0]
    history = [[(0, 0)] * taps for _ in range(4)]
    bank = [[(0, 0)] * taps for _ in range(4)]
    frames = {}
    frame_index = 0
    abandoned = 0
    updates = 0
    recursion = 0
    residual_lines = {}
    snapshot_lines = {}
    lines = [dict() for _ in range(cycles)]

    for edge in range(1, cycles):
        if rst[edge - 1]:
            tracker.reset()
            for start in frames:
                residual_lines.pop(start + 12, None)
            frames.clear()
            abandoned = updates = recursion = 0
            bank = [[(0, 0)] * taps for _ in range(4)]
            history = [[(0, 0)] * taps for _ in range(4)]
            lines[edge]["counters"] = (0, 0, 0)
            continue
        init_now = init_cmd[edge - 1] or (edge >= 2 and rst[edge - 2])

        if edge in starts:
            frame = SimpleNamespace(index=frame_index, start=edge, snapshot=None)
            frame_index += 1
            snap_source, commit, clear = tracker.requests(edge, frame.index, enable[edge - 1])
            before = lines[edge - 1]
            before["frame_start"] = 1
            before["check"] = (int(snap_source is not None), tracker.next_source,
                               int(commit is not None), commit["source"] if commit else None, int(clear))
            if commit is not None:
                updates = min(updates + 1, 0xFFFF)
                before["coef"] = commit["coefficients"]
            tracker.take(frame, snap_source, commit)

            estimates = []
            for source in range(4):
                shift = min(shifts[source], 14)
                sigma = levels[source] * 2.0 ** (shift - 5) / 1.4142
                z = (sat(int(rng.gauss(0, sigma)), 18), sat(int(rng.gauss(0, sigma)), 18))
                history[source] = [z] + history[source][:-1]
                if clear:
                    bank[source] = [(0, 0)] * taps
                if commit is not None and commit["source"] == source:
                    bank[source] = list(commit["coefficients"])
                estimates.append(estimate(bank[source], history[source], shift))
            errors = []
            for antenna in range(2):
                pim = 0j
                for source in (2 * antenna, 2 * antenna + 1):
                    shift = min(shifts[source], 14)
                    for (zr, zi), c in zip(history[source], paths[source]):
                        pim += c.conjugate() * complex(zr, zi) * 2.0 ** (5 - shift)
                received = pim / 4 + complex(rng.gauss(0, 4), rng.gauss(0, 4))
                rx = (sat(round(received.real), 16), sat(round(received.imag), 16))
                est_a = estimates[2 * antenna]
                est_b = estimates[2 * antenna + 1]
                errors.append((4 * rx[0] - est_a[0] - est_b[0], 4 * rx[1] - est_a[1] - est_b[1]))
            frame.paired = rng.random() < paired_rate
            frame.errors = errors
            residual_lines[edge + 12] = (int(frame.paired), errors)
            if snap_source is not None:
                frame.snapshot = (list(history[snap_source]), min(shifts[snap_source], 14))
                snapshot_lines[edge + snap_source + 8] = (shifts[snap_source], list(history[snap_source]))
            frames[edge] = frame

        frame = frames.pop(edge - 13, None)
        if frame is not None:
            outcome = tracker.residual(edge, frame, frame.paired, frame.errors, cfg_r[edge - 1], cfg_q[edge - 1])
            if outcome == "abandoned":
                abandoned = min(abandoned + 1, 0xFFFF)

        if tracker.recursion_done_edge == edge:
            recursion = tracker.recursion_cycles
            tracker.recursion_done_edge = None
        if init_now:
            tracker.initialize(edge, cfg_p0[edge - 1])

        lines[edge]["counters"] = (abandoned, updates, recursion)

    # Drive values and expectations, packed per cycle
    words = []
    shift_now = 0
    z_now = [(0, 0)] * taps
    for c in range(cycles):
        line = lines[c]
        if c in snapshot_lines:
            shift_now, z_now = snapshot_lines[c]
            shift_now = min(shift_now, 14)
        paired, errors = residual_lines.get(c, (0, None))
        valid = int(errors is not None)
        if errors is None:
            errors = [(0, 0), (0, 0)]
        check = line.get("check")
        coef = line.get("coef")
        counters = line.get("counters")
        fields = [
            field(rst[c], 1), field(line.get("frame_start", 0), 1), field(enable[c], 1), field(init_cmd[c], 1),
            field(valid, 1), field(paired, 1),
            field(pack_complex([errors[0]], 20), 40), field(pack_complex([errors[1]], 20), 40),
            field(shift_now, 4), field(pack_complex(z_now, 18), 36 * taps),
            field(cfg_r[c], 32), field(cfg_q[c], 32), field(cfg_p0[c], 32),
            field(int(check is not None), 1),
            field(check[0] if check else 0, 1), field(check[1] if check else 0, 2),
            field(check[2] if check else 0, 1), field(check[3] if check and check[3] is not None else 0, 2),
            field(check[4] if check else 0, 1),
            field(int(coef is not None), 1), field(pack_complex(coef, 12) if coef else 0, 24 * taps),
            field(int(counters is not None), 1),
            field(counters[0] if counters else 0, 16), field(counters[1] if counters else 0, 16),
            field(counters[2] if counters else 0, 16),
        ]
        words.append(pack(fields))
    width = sum(w for _, w in fields)
    return words, width, updates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=("short", "full"))
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    words, width, _ = generate(args.scenario, args.taps, args.cycles, args.seed)
    digits = (width + 3) // 4
    with open(args.output, "w") as handle:
        for word in words:
            handle.write(format(word, "0{}x".format(digits)) + "\n")
    print("%d cycles, %d bits per line, %d commits expected" % (
        len(words), width, sum(1 for w in words if (w >> (24 * args.taps + 49)) & 1)))


if __name__ == "__main__":
    main()
