#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : datapath unit-test vectors from the reference model
# ===========================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model.arith import (cross, effective_shift, estimate, operands, pack_complex,  # noqa: E402
                         pack_sample, phasor, phasor_index, rnd_sat, rotate, square)


def word(*fields):
    """One vector: a marker nibble, then the fields from the top down."""
    value = 1
    width = 4
    for field_value, field_width in fields:
        value = (value << field_width) | (field_value & ((1 << field_width) - 1))
        width += field_width
    return format(value, "0{}x".format((width + 3) // 4))


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def extreme(rng, width):
    """A random value, biased towards the ends of the range."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    choice = rng.random()
    if choice < 0.15:
        return rng.choice([low, low + 1, high, high - 1, 0, -1, 1])
    if choice < 0.3:
        return rng.choice([low, high]) >> rng.randrange(0, 4)
    return rng.randint(low, high)


# ---------------------------------------------------------------------------
# Adder, Booth tree and rounding
# ---------------------------------------------------------------------------

def pair_tie(rng, shift):
    """Operands whose sum is an odd multiple of 2^(shift-1)."""
    mcand0 = rng.choice([1, -1, 3, -3]) << (shift - 1 - 8)
    mplier0 = rng.choice([1, -1, 3, -5, 7]) << 8
    mcand1 = rng.randint(-(1 << 9), (1 << 9) - 1) << 8
    mplier1 = rng.randint(-(1 << 7), (1 << 7) - 1) << 8
    return [mcand0, mcand1], [mplier0, mplier1]


def pair_saturating(rng, subtract):
    """Operands near full scale whose sum leaves the 18-bit range."""
    sign = rng.choice([1, -1])
    mcands = [rng.choice([-(1 << 17), (1 << 17) - 1 - rng.randrange(64)]) for _ in range(2)]
    mpliers = [rng.choice([-(1 << 15), (1 << 15) - 1 - rng.randrange(64)]) for _ in range(2)]
    if (mcands[0] * mpliers[0] > 0) != (sign > 0):
        mpliers[0] = -mpliers[0] - 1 if mpliers[0] < 0 else -mpliers[0]
    second = mcands[1] * mpliers[1] * (-1 if subtract else 1)
    if (second > 0) != (sign > 0):
        mcands[1] = -mcands[1] - 1 if mcands[1] < 0 else -mcands[1]
    return mcands, mpliers


def bank_tie(rng, shift):
    """Eight products whose sum is an odd multiple of 2^(shift-1)."""
    exponent = max(0, shift - 1 - 16)
    mcands = [rng.choice([1, -1]) << (shift - 1 - exponent)]
    mpliers = [rng.choice([1, -1, 5, -7]) << exponent]
    while len(mcands) < 8:
        if shift <= 17 and rng.random() < 0.5:
            mcands.append(rng.randint(-(1 << (17 - shift)), (1 << (17 - shift)) - 1) << shift)
            mpliers.append(rng.randint(-2048, 2047))
        else:
            mcands.append(rng.randint(-(1 << 17), (1 << 17) - 1))
            mpliers.append(0)
    order = list(range(8))
    rng.shuffle(order)
    return [mcands[i] for i in order], [mpliers[i] for i in order]


def arith(rng, count):
    adds = []
    pairs = []
    banks = []
    for _ in range(count):
        a = rng.getrandbits(35)
        b = rng.getrandbits(35)
        if rng.random() < 0.1:
            b = (~a) & ((1 << 35) - 1)
        adds.append(word((a, 35), (b, 35), (a + b, 35), (a + b + 1, 35)))

    for index in range(count):
        subtract = rng.getrandbits(1)
        if index % 4 == 0:
            mcands, mpliers = pair_tie(rng, 16)
        elif index % 4 == 1:
            mcands, mpliers = pair_saturating(rng, subtract)
        else:
            mcands = [extreme(rng, 18) for _ in range(2)]
            mpliers = [extreme(rng, 16) for _ in range(2)]
        value = mcands[0] * mpliers[0] + (-1 if subtract else 1) * mcands[1] * mpliers[1]
        pairs.append(word((pack(mcands, 18), 36), (pack(mpliers, 16), 32), (subtract, 1),
                          (rnd_sat(value, 16, 18), 18)))

    for index in range(count):
        extra = rng.randrange(0, 15)
        if index % 4 == 0:
            mcands, mpliers = bank_tie(rng, extra + 6)
        else:
            mcands = [extreme(rng, 18) for _ in range(8)]
            mpliers = [extreme(rng, 12) for _ in range(8)]
        value = sum(m * c for m, c in zip(mcands, mpliers))
        banks.append(word((pack(mcands, 18), 144), (pack(mpliers, 12), 96), (extra, 4),
                          (rnd_sat(value, extra + 6, 18), 18)))
    return {"arith_add.hex": adds, "arith_pair.hex": pairs, "arith_bank.hex": banks}


# ---------------------------------------------------------------------------
# Kernel
# ---------------------------------------------------------------------------

def trailing_zeros(value):
    return (value & -value).bit_length() - 1 if value else 99


def square_real_tie(rng):
    """X with xi^2 - xq^2 an odd multiple of 2^13."""
    while True:
        low = rng.randrange(1, 13)
        first = rng.choice([1, -1]) * (2 * rng.randrange(0, 64) + 1) << low
        second = rng.choice([1, -1]) * (2 * rng.randrange(0, 4) + 1) << (13 - low)
        xi = (first + second) // 2
        xq = (second - first) // 2
        if -32768 <= xi < 32768 and -32768 <= xq < 32768:
            return (xi, xq)


def square_imag_tie(rng):
    """X with xi*xq an odd multiple of 2^12."""
    low = rng.randrange(0, 13)
    xi = rng.choice([1, -1]) * (2 * rng.randrange(0, 1 << max(0, 14 - low)) + 1) << low
    xq = rng.choice([1, -1]) * (2 * rng.randrange(0, 1 << max(0, 2 + low)) + 1) << (12 - low)
    xi = max(-32768, min(32767, xi))
    xq = max(-32768, min(32767, xq))
    return (xi, xq)


def cross_tie(rng, x, imaginary):
    """Y that puts the cross product of X on a rounding tie, if one exists."""
    si, sq = square(x)
    first, second = (sq, si) if imaginary else (si, sq)
    zeros = trailing_zeros(first)
    if zeros > 15:
        return (extreme(rng, 16), extreme(rng, 16))
    multiplier = rng.choice([1, -1]) * (2 * rng.randrange(0, 1 << zeros) + 1) << (15 - zeros)
    multiplier = max(-32768, min(32767, multiplier))
    step = 16 - min(16, trailing_zeros(second))
    other = 0
    if step <= 15:
        other = rng.randrange(-(1 << (15 - step)), 1 << (15 - step)) << step
    if imaginary:
        return (multiplier, -other if other > -32768 else 0)
    return (multiplier, other)


def kernel(rng, count):
    vectors = []
    for index in range(count):
        valid = 1 if rng.random() < 0.85 else 0
        slot = rng.randrange(4)
        case = index % 8
        x = (extreme(rng, 16), extreme(rng, 16))
        y = (extreme(rng, 16), extreme(rng, 16))
        if case == 1:
            x = square_real_tie(rng)
        elif case == 2:
            x = square_imag_tie(rng)
        elif case == 3:
            y = cross_tie(rng, x, False)
        elif case == 4:
            y = cross_tie(rng, x, True)
        elif case == 5:
            x = (-32768, rng.choice([-32768, 32767, -32767]))
        kernel_number = 1 + (slot & 1)
        band_a, band_b = (x, y) if kernel_number == 1 else (y, x)
        assert operands(kernel_number, band_a, band_b) == (x, y)
        product = cross(square(x), y)
        vectors.append(word((valid, 1), (slot, 2), (pack_sample(band_a), 32), (pack_sample(band_b), 32),
                            (rng.getrandbits(4), 4), (rng.getrandbits(3), 3), (pack_complex(product, 18), 36)))
    return {"kernel.hex": vectors}


# ---------------------------------------------------------------------------
# NCO and rotator
# ---------------------------------------------------------------------------

def rotator_operand(rng, rotation):
    """P for one slot: random, full scale, or on a rounding tie when it can be."""
    choice = rng.random()
    if choice < 0.25 and 0 in rotation:
        return (rng.choice([1, -1, 3, -3, 5, -7]) << 14, rng.choice([1, -1, 3, -3, 5, -7]) << 14)
    if choice < 0.45:
        return (rng.choice([-(1 << 17), (1 << 17) - 1]), rng.choice([-(1 << 17), (1 << 17) - 1]))
    return (extreme(rng, 18), extreme(rng, 18))


def rotator(rng, count):
    cycles = count
    fcw = [[0, 0] for _ in range(cycles)]
    words = [0, 0]
    for cycle in range(cycles):
        if rng.random() < 0.02:
            kernel = rng.randrange(2)
            words[kernel] = rng.choice([0, 1 << 30, 1 << 30, 1 << 31, 1 << 22, rng.getrandbits(32), (-(1 << 22)) & 0xFFFFFFFF])
        fcw[cycle] = list(words)

    rows = [dict(frame_start=0, hr_valid=0, hr_slot=0, kernel_valid=0, kernel_info=0, kernel_p=0,
                 expect_info_valid=0, expect_info=0, expect_z_valid=0, expect_z=0) for _ in range(cycles + 16)]
    phases = [0, 0]
    start = 8
    while start + 12 < cycles:
        rows[start - 1]["frame_start"] = 1
        used = list(phases)
        for kernel in range(2):
            phases[kernel] = (phases[kernel] + fcw[start - 1][kernel]) & 0xFFFFFFFF
        for slot in range(4):
            rotation = phasor(phasor_index(used[slot & 1]))
            p = rotator_operand(rng, rotation)
            info = rng.getrandbits(7) << 2 | slot
            rows[start + slot]["hr_valid"] = 1
            rows[start + slot]["hr_slot"] = slot
            rows[start + slot + 5].update(kernel_valid=1, kernel_info=info, kernel_p=pack_complex(p, 18))
            rows[start + slot + 6].update(expect_info_valid=1, expect_info=info)
            rows[start + slot + 7].update(expect_z_valid=1, expect_z=pack_complex(rotate(p, rotation), 18))
        start += rng.choice([4, 4, 4, 5, 5, 6, 9])

    vectors = []
    for cycle in range(cycles):
        row = rows[cycle]
        vectors.append(word((row["frame_start"], 1), (fcw[cycle][0], 32), (fcw[cycle][1], 32),
                            (row["hr_valid"], 1), (row["hr_slot"], 2),
                            (row["kernel_valid"], 1), (row["kernel_info"], 9), (row["kernel_p"], 36),
                            (row["expect_info_valid"], 1), (row["expect_info"], 9),
                            (row["expect_z_valid"], 1), (row["expect_z"], 36)))
    return {"rotator.hex": vectors}


# ---------------------------------------------------------------------------
# Memory filter
# ---------------------------------------------------------------------------

def filter_coefficients(rng, taps):
    choice = rng.random()
    if choice < 0.3:
        values = [(0, 0)] * taps
        tap = rng.randrange(taps)
        values[tap] = (rng.choice([1, -1]) << rng.randrange(0, 11), 0 if rng.random() < 0.5 else rng.choice([1, -1]) << rng.randrange(0, 11))
        return values
    if choice < 0.5:
        return [(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(taps)]
    return [(extreme(rng, 12), extreme(rng, 12)) for _ in range(taps)]


def filter_sample(rng):
    choice = rng.random()
    if choice < 0.4:
        return tuple(rng.choice([1, -1, 3, -3]) << rng.randrange(0, 16) for _ in range(2))
    if choice < 0.55:
        return (rng.choice([-(1 << 17), (1 << 17) - 1]), rng.choice([-(1 << 17), (1 << 17) - 1]))
    return (extreme(rng, 18), extreme(rng, 18))


def memory_filter(rng, count, taps):
    cycles = count
    rows = [dict(valid=0, slot=0, shift=0, snap=0, commit=0, clear=0, z=(0, 0)) for _ in range(cycles + 16)]
    start = 8
    while start + 12 < cycles:
        clear_frame = rng.random() < 0.03
        for slot in range(4):
            rows[start + slot + 6].update(valid=1, slot=slot, shift=rng.randrange(16),
                                          snap=int(rng.random() < 0.1), commit=int(rng.random() < 0.15),
                                          clear=int(clear_frame))
            rows[start + slot + 7]["z"] = filter_sample(rng)
        start += rng.choice([4, 4, 4, 5, 5, 6, 9])

    # The tracker holds its coefficients steady while a commit is in flight
    pending = []
    held = filter_coefficients(rng, taps)
    for cycle in range(cycles + 16):
        in_flight = any(rows[c]["valid"] and rows[c]["commit"] for c in range(max(0, cycle - 4), min(len(rows), cycle + 4)))
        if rng.random() < 0.05 and not in_flight:
            held = filter_coefficients(rng, taps)
        pending.append(held)

    bank = [[(0, 0)] * taps for _ in range(4)]
    lines = [[(0, 0)] * (taps - 1) for _ in range(4)]
    estimates = [(0, 0)] * 4
    snap = (0, 0, 0, [(0, 0)] * taps)
    expect = []
    events = {}
    for cycle in range(cycles):
        row = rows[cycle]
        frame_done = 0
        snap_valid = 0
        if cycle in events:
            for kind, payload in events.pop(cycle):
                if kind == "estimate":
                    estimates[payload[0]] = payload[1]
                    frame_done |= payload[0] == 3
                elif kind == "snap":
                    snap = payload
                    snap_valid = 1
        expect.append((list(estimates), frame_done, [list(b) for b in bank], snap_valid, snap))

        if row["valid"]:
            source = row["slot"]
            if row["clear"]:
                bank[source] = [(0, 0)] * taps
            elif row["commit"]:
                bank[source] = list(pending[cycle])
            z = rows[cycle + 1]["z"]
            regressor = [z] + lines[source]
            value = estimate(bank[source], regressor, row["shift"])
            events.setdefault(cycle + 3, []).append(("estimate", (source, value)))
            if row["snap"]:
                events.setdefault(cycle + 2, []).append(("snap", (source, effective_shift(row["shift"]), 1, regressor)))
            lines[source] = ([z] + lines[source])[:taps - 1]

    vectors = []
    for cycle in range(cycles):
        row = rows[cycle]
        early = rows[cycle + 3]
        estimates, frame_done, banks, snap_valid, (snap_src, snap_shift, _, snap_z) = expect[cycle]
        bank_word = pack([pack([pack_complex(c, 12) for c in b], 24) for b in banks], 24 * taps)
        vectors.append(word((early["valid"], 1), (early["slot"], 2), (early["shift"], 4), (early["commit"], 1),
                            (early["clear"], 1),
                            (row["valid"], 1), (row["slot"], 2), (row["shift"], 4), (row["snap"], 1),
                            (row["commit"], 1), (row["clear"], 1), (pack_complex(row["z"], 18), 36),
                            (pack([pack_complex(c, 12) for c in pending[cycle]], 24), 24 * taps),
                            (pack([pack_complex(e, 18) for e in estimates], 36), 144), (frame_done, 1),
                            (bank_word, 96 * taps), (snap_valid, 1), (snap_src if snap_valid else 0, 2),
                            (snap_shift if snap_valid else 0, 4),
                            (pack([pack_complex(v, 18) for v in snap_z], 36) if snap_valid else 0, 36 * taps)))
    return {"filter{}.hex".format(taps): vectors}


# ---------------------------------------------------------------------------
# Kernel, NCO, rotator and filter in a chain
# ---------------------------------------------------------------------------

def chain(rng, count, taps=4):
    cycles = count
    rows = [dict(frame_start=0, hr_valid=0, hr_slot=0, hr_a=(0, 0), hr_b=(0, 0), hr_shift=0, hr_commit=0,
                 hr_clear=0, done=0, estimates=None) for _ in range(cycles + 16)]
    starts = []
    start = 8
    while start + 14 < cycles:
        starts.append(start)
        start += rng.choice([4, 4, 4, 5, 5, 6, 9])

    # Configuration and the tracker's coefficients, held around commits
    commits = set()
    for h in starts:
        for slot in range(4):
            if rng.random() < 0.1:
                commits.add((h, slot))
    fcw = []
    coefficients = []
    words = [rng.getrandbits(32), rng.getrandbits(32)]
    held = filter_coefficients(rng, taps)
    for cycle in range(cycles + 16):
        if rng.random() < 0.02:
            words[rng.randrange(2)] = rng.choice([0, 1 << 30, rng.getrandbits(32)])
        busy = any(h - 2 <= cycle <= h + 12 for h, _ in commits)
        if rng.random() < 0.05 and not busy:
            held = filter_coefficients(rng, taps)
        fcw.append(list(words))
        coefficients.append(held)

    phases = [0, 0]
    bank = [[(0, 0)] * taps for _ in range(4)]
    lines = [[(0, 0)] * (taps - 1) for _ in range(4)]
    estimates = [(0, 0)] * 4
    for h in starts:
        rows[h - 1]["frame_start"] = 1
        used = list(phases)
        for kernel in range(2):
            phases[kernel] = (phases[kernel] + fcw[h - 1][kernel]) & 0xFFFFFFFF
        clear = int(rng.random() < 0.03)
        samples = [((extreme(rng, 16), extreme(rng, 16)), (extreme(rng, 16), extreme(rng, 16))) for _ in range(2)]
        for slot in range(4):
            band_a, band_b = samples[slot >> 1]
            shift = rng.randrange(16)
            commit = int((h, slot) in commits)
            rows[h + slot].update(hr_valid=1, hr_slot=slot, hr_a=band_a, hr_b=band_b, hr_shift=shift,
                                  hr_commit=commit, hr_clear=clear)
            x, y = operands(1 + (slot & 1), band_a, band_b)
            z = rotate(cross(square(x), y), phasor(phasor_index(used[slot & 1])))
            if clear:
                bank[slot] = [(0, 0)] * taps
            elif commit:
                bank[slot] = list(coefficients[h + slot + 6])
            estimates[slot] = estimate(bank[slot], [z] + lines[slot], shift)
            lines[slot] = ([z] + lines[slot])[:taps - 1]
        rows[h + 12].update(done=1, estimates=list(estimates))

    vectors = []
    for cycle in range(cycles):
        row = rows[cycle]
        expected = pack([pack_complex(e, 18) for e in row["estimates"]], 36) if row["done"] else 0
        vectors.append(word((row["frame_start"], 1), (fcw[cycle][0], 32), (fcw[cycle][1], 32),
                            (row["hr_valid"], 1), (row["hr_slot"], 2), (pack_sample(row["hr_a"]), 32),
                            (pack_sample(row["hr_b"]), 32), (row["hr_shift"], 4), (row["hr_commit"], 1),
                            (row["hr_clear"], 1),
                            (pack([pack_complex(c, 12) for c in coefficients[cycle]], 24), 24 * taps),
                            (row["done"], 1), (expected, 144)))
    return {"chain.hex": vectors}


GENERATORS = {
    "arith": arith,
    "kernel": kernel,
    "rotator": rotator,
    "chain": chain,
    "filter3": lambda rng, count: memory_filter(rng, count, 3),
    "filter4": lambda rng, count: memory_filter(rng, count, 4),
    "filter5": lambda rng, count: memory_filter(rng, count, 5),
}


def main():
    parser = argparse.ArgumentParser(description="Write datapath unit-test vectors")
    parser.add_argument("bench", choices=sorted(GENERATORS))
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    files = GENERATORS[arguments.bench](rng, arguments.count)
    os.makedirs(arguments.output_dir, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(arguments.output_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
