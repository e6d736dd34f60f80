#!/usr/bin/env python3
# ===========================================================================
# check_convergence.py : tracker convergence over shifts and taps
# ===========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import tracker_math as tm

UPDATES = 200
NOISE_RX = 4.0
R_REGISTER = 0x100
Q_REGISTER = 0
P0_REGISTER = 0x10000000

PATHS = {
    1: [complex(0.25, 0.62)],
    4: [complex(0.30, 0.55), complex(-0.20, 0.10), complex(0.05, -0.12), complex(0.02, 0.04)],
}

# Second source of the antenna in the shared-residual runs
PARTNER_PATH = [complex(-0.15, 0.40), complex(0.10, 0.05), complex(0.0, -0.08), complex(0.03, 0.0)]


def gauss_int(rng, sigma, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, int(round(rng.gauss(0.0, sigma)))))


def estimate(coefs, z, shift):
    real = sum(cr * zr + ci * zi for (cr, ci), (zr, zi) in zip(coefs, z))
    imag = sum(cr * zi - ci * zr for (cr, ci), (zr, zi) in zip(coefs, z))
    return (tm.sat(tm.rnd(real, shift + 6), 18), tm.sat(tm.rnd(imag, shift + 6), 18))


def run(taps, shift, level, seed, z_scale=1):
    """One source; level is the regressor rms in estimate units."""
    rng = random.Random(seed)
    path = PATHS[taps]
    sigma_z = level * 2.0 ** (shift - 5) / math.sqrt(2.0) / z_scale
    state = tm.init_state(taps, P0_REGISTER)
    coefs = [(0, 0)] * taps
    history = []
    for _ in range(UPDATES):
        z = [(gauss_int(rng, sigma_z, 18) * z_scale, gauss_int(rng, sigma_z, 18) * z_scale) for _ in range(taps)]
        x = [complex(zr, zi) * 2.0 ** (5 - shift) for zr, zi in z]
        pim = sum(ci.conjugate() * xi for ci, xi in zip(path, x))
        noise = complex(rng.gauss(0.0, NOISE_RX), rng.gauss(0.0, NOISE_RX))
        received = pim / 4.0 + noise
        rx = (tm.sat(int(round(received.real)), 16), tm.sat(int(round(received.imag)), 16))
        est = estimate(coefs, z, shift)
        e = (4 * rx[0] - est[0], 4 * rx[1] - est[1])
        history.append(abs(complex(*e)))
        state, coefs = tm.update(state, taps, z, shift, e, R_REGISTER, Q_REGISTER)
    error = max(abs(complex(cr, ci) / 2048.0 - p) for (cr, ci), p in zip(coefs, path))
    return history, coefs, error


def run_shared(shift, level, seed, r_register):
    """Both sources of one antenna, one residual, updates alternating."""
    rng = random.Random(seed)
    paths = (PATHS[4], PARTNER_PATH)
    sigma_z = level * 2.0 ** (shift - 5) / math.sqrt(2.0)
    states = [tm.init_state(4, P0_REGISTER) for _ in paths]
    coefs = [[(0, 0)] * 4 for _ in paths]
    history = []
    for update in range(2 * UPDATES):
        z = [[(gauss_int(rng, sigma_z, 18), gauss_int(rng, sigma_z, 18)) for _ in range(4)] for _ in paths]
        received = complex(rng.gauss(0.0, NOISE_RX), rng.gauss(0.0, NOISE_RX))
        for path, taps in zip(paths, z):
            x = [complex(zr, zi) * 2.0 ** (5 - shift) for zr, zi in taps]
            received += sum(ci.conjugate() * xi for ci, xi in zip(path, x)) / 4.0
        rx = (tm.sat(int(round(received.real)), 16), tm.sat(int(round(received.imag)), 16))
        estimates = [estimate(c, taps, shift) for c, taps in zip(coefs, z)]
        e = (4 * rx[0] - estimates[0][0] - estimates[1][0], 4 * rx[1] - estimates[0][1] - estimates[1][1])
        history.append(abs(complex(*e)))
        source = update & 1
        states[source], coefs[source] = tm.update(states[source], 4, z[source], shift, e, r_register, Q_REGISTER)
    return history


def window_rms(values, start, stop):
    chunk = values[start:stop]
    return math.sqrt(sum(v * v for v in chunk) / len(chunk))


def main():
    floor = 4.0 * NOISE_RX * math.sqrt(2.0)
    failures = 0
    print("%-5s %-5s %-6s %10s %10s %10s %10s %10s" % (
        "taps", "shift", "level", "e 0-9", "e 50-59", "e 190-199", "floor", "max|dc|"))
    for taps in (1, 4):
        for shift in (2, 5, 9):
            for level in (64, 1024, 8192):
                history, coefs, error = run(taps, shift, level, seed=taps * 100 + shift * 10 + level)
                first = window_rms(history, 0, 10)
                middle = window_rms(history, 50, 60)
                last = window_rms(history, 190, 200)
                expected = floor / (level * math.sqrt(UPDATES))
                ok = last < 1.5 * floor and error < 4.0 * expected + 2.0 / 2048.0
                failures += 0 if ok else 1
                print("%-5d %-5d %-6d %10.1f %10.1f %10.1f %10.1f %10.5f %s" % (
                    taps, shift, level, first, middle, last, floor, error, "" if ok else "FAIL"))

    # The same regressor in estimate units at two shifts must give the same coefficients
    for taps in (1, 4):
        _, coefs_a, _ = run(taps, 5, 1024, seed=7, z_scale=1)
        _, coefs_b, _ = run(taps, 6, 1024, seed=7, z_scale=2)
        same = coefs_a == coefs_b
        failures += 0 if same else 1
        print("shift invariance, %d taps: %s" % (taps, "same coefficients" if same else "FAIL"))

    # Shared residual, with TRK_R from the uncancelled residual power
    print("%-5s %-6s %-10s %10s %10s %10s %10s" % (
        "shift", "level", "TRK_R", "e 0-19", "e 100-119", "e 380-399", "floor"))
    for shift in (2, 5, 9):
        level = 1024
        power = level * level * sum(abs(c) ** 2 for c in PATHS[4] + PARTNER_PATH)
        r_register = min(0xFFFFFFFF, int(4 * power))
        history = run_shared(shift, level, shift, r_register)
        first = window_rms(history, 0, 20)
        middle = window_rms(history, 100, 120)
        last = window_rms(history, 2 * UPDATES - 20, 2 * UPDATES)
        peak = max(window_rms(history, k, k + 20) for k in range(0, 2 * UPDATES, 20))
        ok = peak < math.sqrt(power) and last < 4.0 * floor
        failures += 0 if ok else 1
        print("%-5d %-6d %#-10x %10.1f %10.1f %10.1f %10.1f %s" % (
            shift, level, r_register, first, middle, last, floor, "" if ok else "FAIL"))

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
