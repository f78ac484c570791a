#!/usr/bin/env python3
"""Monotonic-bound constants M[k] of the gain conversion, found by an exhaustive grey-ramp sweep."""

import argparse
import sys

import numpy as np

NODES = 16
FRACTIONS = np.arange(256, dtype=np.int64)


def start_table():
    return {k: (65536 * (k + 2)) // (k + 1) for k in range(1, NODES)}


def pixel_out(luma, gain):
    return np.minimum(4095, (luma * gain + (1 << 19)) >> 20)


def sweep(k, limit, block=1024):
    """Return (g_next, luma, kind) of the first fall of a grey ramp through segment k, or None."""
    for first in range(0, 65536, block):
        case = sweep_block(k, limit, np.arange(first, first + block, dtype=np.int64))
        if case is not None:
            return case
    return None


def sweep_block(k, limit, g_next):
    g_this = np.minimum(65535, (g_next * limit) >> 16)

    # Entry of segment k, as the bank stores it
    step = g_next - g_this
    if step.min() < -32768 or step.max() > 32767:
        bad = int(np.argmax((step < -32768) | (step > 32767)))
        return int(g_next[bad]), 256 * k, "step out of range"
    start = g_this

    # Tile gain in Q4.20, all four tiles equal so the blend passes it through
    gain = (start[:, None] << 8) + step[:, None] * FRACTIONS[None, :]
    luma = 256 * k + FRACTIONS[None, :]
    out = pixel_out(luma, gain)

    # The next segment starts at gain g[k+1] exactly
    if k < NODES - 1:
        out_next = pixel_out(256 * (k + 1), g_next << 8)
        out = np.concatenate([out, out_next[:, None]], axis=1)
    falls = np.diff(out, axis=1) < 0
    if not falls.any():
        return None
    row, column = np.argwhere(falls)[0]
    return int(g_next[row]), 256 * k + int(column), "falls"


def describe(k, limit, case):
    g_next, luma, kind = case
    g_this = min(65535, (g_next * limit) >> 16)
    return f"k={k} M={limit} g[k+1]={g_next} g[k]={g_this} luma {luma}->{luma + 1} {kind}"


def find_limits():
    """Largest passing M[k] by bisection: lowering M only lowers g[k], which never adds a fall."""
    table = {}
    worst = {}
    for k, start in start_table().items():
        case = sweep(k, start)
        if case is None:
            table[k] = start
            worst[k] = None
            continue
        failing, passing = start, 0
        last_fail = (start, case)
        while failing - passing > 1:
            middle = (failing + passing) // 2
            case = sweep(k, middle)
            if case is None:
                passing = middle
            else:
                failing = middle
                last_fail = (middle, case)
        table[k] = passing
        worst[k] = last_fail
    return table, worst


def sampled_check(table, samples, seed):
    """Random g[k] below the bound, to see that the largest one is the worst."""
    rng = np.random.default_rng(seed)
    for k, limit in table.items():
        g_next = rng.integers(0, 65536, samples, dtype=np.int64)
        bound = np.minimum(65535, (g_next * limit) >> 16)
        g_this = (rng.random(samples) * (bound + 1)).astype(np.int64)
        step = g_next - g_this
        gain = (g_this[:, None] << 8) + step[:, None] * FRACTIONS[None, :]
        out = pixel_out(256 * k + FRACTIONS[None, :], gain)
        if k < NODES - 1:
            out = np.concatenate([out, pixel_out(256 * (k + 1), g_next << 8)[:, None]], axis=1)
        if (np.diff(out, axis=1) < 0).any():
            row = int(np.argwhere(np.diff(out, axis=1) < 0)[0][0])
            return f"k={k} g[k+1]={g_next[row]} g[k]={g_this[row]}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unlowered", action="store_true",
                        help="check the starting table floor(65536*(k+2)/(k+1)) as it is")
    parser.add_argument("--loose", action="store_true",
                        help="check a table a quarter too loose, which must fail")
    parser.add_argument("--samples", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.unlowered or args.loose:
        failed = 0
        for k, limit in start_table().items():
            if args.loose:
                limit = (65536 * (4 * k + 9)) // (4 * (k + 1))
            case = sweep(k, limit)
            if case is not None:
                print("FAIL", describe(k, limit, case))
                failed += 1
        print(f"{'loose' if args.loose else 'unlowered'} table: {failed} of {NODES - 1} segments fall")
        return 1 if failed else 0

    table, worst = find_limits()
    print(" k   start       M   lowered by   case that forced the last step")
    for k, limit in table.items():
        start = start_table()[k]
        case = describe(k, *worst[k]) if worst[k] else "none"
        print(f"{k:2d} {start:7d} {limit:7d} {start - limit:8d}     {case}")

    # Final check of the table itself
    for k, limit in table.items():
        case = sweep(k, limit)
        if case is not None:
            print("FAIL", describe(k, limit, case))
            return 1
    sampled = sampled_check(table, args.samples, args.seed)
    if sampled:
        print("FAIL below the bound:", sampled)
        return 1

    print()
    print("  localparam logic [16:0] MONO_LIMIT [1:15] = '{")
    lines = [f"    17'd{table[k]}" for k in range(1, NODES)]
    print(",\n".join(lines))
    print("  };")
    print("PASS every grey ramp is non-decreasing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
