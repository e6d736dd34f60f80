#!/usr/bin/env python3
# ===========================================================================
# gen_mac_vectors.py : tracker MAC vectors, random and directed
# ===========================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import tracker_math as tm  # noqa: E402


def signed32(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-(1 << 31), (1 << 31) - 1, 0, -1, 1])
    if choice < 0.4:
        return rng.randint(-(1 << 31), (1 << 31) - 1) >> rng.randrange(0, 31)
    return rng.randint(-(1 << 31), (1 << 31) - 1)


def group(rng, kind):
    """One accumulation: a list of operations and the expected outcome."""
    ops = []
    if kind == "tie":
        shift = rng.randrange(1, 72)
        word = rng.randrange(1, 1 << 20) * 2 + 1
        word = -word if rng.random() < 0.5 else word
        ops.append(dict(a=0, b=0, negate=0, word=word, word_shift=shift - 1))
    elif kind == "preload":
        shift = rng.randrange(0, 72)
        ops.append(dict(a=signed32(rng), b=signed32(rng), negate=rng.randrange(2),
                        word=signed32(rng), word_shift=rng.randrange(0, 128)))
    else:
        shift = rng.randrange(0, 72) if rng.random() < 0.3 else rng.randrange(25, 40)
        for index in range(rng.randrange(1, 10)):
            ops.append(dict(a=signed32(rng), b=signed32(rng), negate=rng.randrange(2),
                            word=signed32(rng) if rng.random() < 0.3 else 0,
                            word_shift=rng.randrange(0, 72)))
    terms = []
    for op in ops:
        product = op["a"] * op["b"]
        terms.append(-product if op["negate"] else product)
        terms.append(tm.preload(op["word"], min(op["word_shift"], 127)))
    alpha = kind == "alpha"
    if alpha:
        alpha_value = max(tm.accumulate(terms), tm.ALPHA_FLOOR)
        position = alpha_value.bit_length() - 1
        expected = tm.result([alpha_value], position - 30)
    else:
        position = 0
        expected = tm.result(terms, shift)
    return ops, shift, alpha, expected, position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    for _ in range(args.groups):
        kind = rng.choice(["random", "random", "tie", "preload", "alpha"])
        ops, shift, alpha, expected, position = group(rng, kind)
        for index, op in enumerate(ops):
            first = int(index == 0)
            last = int(index == len(ops) - 1)
            fields = [(1, 1), (op["a"], 32), (op["b"], 32), (op["negate"], 1), (first, 1), (last, 1),
                      (int(alpha and last), 1), (op["word"], 32), (op["word_shift"], 7), (shift, 7),
                      (expected, 32), (position, 7)]
            value = 0
            for field_value, width in fields:
                value = (value << width) | (field_value & ((1 << width) - 1))
            lines.append(value)
        if alpha:
            lines.extend([0] * 9)
    with open(args.output, "w") as handle:
        for value in lines:
            handle.write(format(value, "043x") + "\n")
    print("%d lines" % len(lines))


if __name__ == "__main__":
    main()
