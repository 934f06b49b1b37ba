#!/usr/bin/env python3
"""Vectors for the engine unit testbench: tables, phases and pixels with the model's t_b."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import gmc_model as gmc  # noqa: E402
from tables import make_table  # noqa: E402

# Stall patterns, as the testbench numbers them
STALL_NONE = 0
STALL_SINGLE = 1
STALL_RANDOM = 2
STALL_BURST = 3


def extreme_table(seed):
    # saturating fields and degenerate cusps, to reach the clamps of the search
    rng = random.Random(seed)
    choices = (0, 1, 4094, 4095)

    def value():
        return rng.choice(choices) if rng.random() < 0.5 else rng.randrange(4096)

    boundary = [[0] + [value() for _ in range(31)] + [0] for _ in range(gmc.HUES)]
    cusp_l = [value() for _ in range(gmc.HUES)]
    cusp_c = [value() for _ in range(gmc.HUES)]
    return gmc.Table.from_grid(boundary, cusp_l, cusp_c)


def random_pixel(rng):
    i = rng.choice((0, 4095, rng.randrange(4096), rng.randrange(4096)))
    ct = rng.randrange(4096)
    cp = rng.randrange(4096)
    if rng.random() < 0.7:
        hue, chroma = gmc.cordic(ct, cp)
    else:
        # hue and chroma apart from Ct and Cp reach corners the CORDIC rarely gives
        hue = rng.randrange(4096)
        chroma = rng.choice((0, 4095, rng.randrange(128), rng.randrange(4096)))
    return i, ct, cp, hue, chroma


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pixels", type=int, default=2000, help="pixels per phase")
    parser.add_argument("--wrong", type=int, default=-1,
                        help="make the expected t_b of this pixel wrong, to see the bench fail")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    tables = [
        make_table("smooth", arguments.seed),
        make_table("random", arguments.seed + 1),
        extreme_table(arguments.seed + 2),
    ]
    focus_choices = (2048, 0, 4095, 1024, 3000)
    stall_patterns = (STALL_NONE, STALL_SINGLE, STALL_RANDOM, STALL_BURST)

    phases = []
    for t in range(len(tables)):
        for s, stall in enumerate(stall_patterns):
            focus = focus_choices[(t + s) % len(focus_choices)]
            if s == len(stall_patterns) - 1:
                focus = rng.randrange(4096)
            phases.append((t, focus, stall))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "tables.hex"), "w") as f:
        for table in tables:
            for bank in (0, 1):
                for address, word in enumerate(table.rows(bank)):
                    f.write("%018x\n" % ((bank << 68) | (address << 60) | (word & (2**60 - 1))))

    pixel_count = 0
    with open(os.path.join(arguments.out, "phases.hex"), "w") as phase_file, \
            open(os.path.join(arguments.out, "pixels.hex"), "w") as pixel_file:
        for t, focus, stall in phases:
            phase_file.write("%08x\n" % ((t << 28) | (focus << 16) | (stall << 12)))
            for n in range(arguments.pixels):
                i, ct, cp, hue, chroma = random_pixel(rng)
                tuser = int(n == 0)
                tlast = int(rng.random() < 0.05)
                boundary_t = gmc.search(i, hue, chroma, focus, tables[t])
                if pixel_count == arguments.wrong:
                    boundary_t ^= 4
                word = tuser
                for value, width in ((tlast, 1), (i, 12), (ct, 12), (cp, 12), (hue, 12),
                                     (chroma, 12), (boundary_t, 10)):
                    word = (word << width) | value
                pixel_file.write("%018x\n" % word)
                pixel_count += 1

    with open(os.path.join(arguments.out, "counts.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (len(tables), len(phases), arguments.pixels))
    print("engine vectors: %d tables, %d phases, %d pixels" % (len(tables), len(phases), pixel_count))


if __name__ == "__main__":
    main()
