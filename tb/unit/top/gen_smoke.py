#!/usr/bin/env python3
"""Vectors for the top-level smoke run: table rows, pixel stream, expected output and readback."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from gmc_model import Block, SECTORS  # noqa: E402
from tables import make_table  # noqa: E402

REGISTERS = {
    "FOCUS": 1800,
    "FRAME_LINES": 4,
    "STRENGTH_INIT": 100,
    "EXCESS_SHIFT": 4,
}

WIDTH = 64


def random_pixel(rng):
    i = rng.randrange(4096)
    reach = rng.choice((200, 600, 1200, 2047))
    ct = max(0, min(4095, 2048 + rng.randint(-reach, reach)))
    cp = max(0, min(4095, 2048 + rng.randint(-reach, reach)))
    return (i << 24) | (ct << 12) | cp


def stream(rng):
    # four complete frames and one cut short after 100 pixels, which is the third
    lengths = [4 * WIDTH, 4 * WIDTH, 100, 4 * WIDTH, 4 * WIDTH]
    beats = []
    for length in lengths:
        for n in range(length):
            tuser = int(n == 0)
            tlast = int(n % WIDTH == WIDTH - 1)
            beats.append((random_pixel(rng), tuser, tlast))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", type=int, default=-1,
                        help="make the expected output of this pixel wrong, to see the bench fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    table = make_table("random", args.seed)
    block = Block(table, REGISTERS)
    beats = stream(rng)
    expected = [block.push(*beat) for beat in beats]
    if 0 <= args.wrong < len(expected):
        tdata, tuser, tlast = expected[args.wrong]
        expected[args.wrong] = (tdata ^ 1, tuser, tlast)

    with open(os.path.join(args.out, "table.hex"), "w") as f:
        for bank in (0, 1):
            for word in table.rows(bank):
                f.write("%015x\n" % (word & (2**60 - 1)))

    with open(os.path.join(args.out, "pixels.hex"), "w") as f:
        for tdata, tuser, tlast in beats:
            f.write("%010x\n" % ((tuser << 37) | (tlast << 36) | tdata))

    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for tdata, tuser, tlast in expected:
            f.write("%010x\n" % ((tuser << 37) | (tlast << 36) | tdata))

    # readback after the last frame: EXCESS[0..15], FRAME_DIFF, complete frames, STRENGTH[0..3]
    last = block.frames[-1]
    if not last["complete"]:
        raise SystemExit("the last frame must be complete")
    strengths = last["strengths_next"]
    words = list(last["excess"])
    words.append(last["block_diff"] or 0)
    words.append(block.complete_count)
    for n in range(SECTORS // 4):
        words.append(sum(strengths[4 * n + b] << (8 * b) for b in range(4)))
    with open(os.path.join(args.out, "readback.hex"), "w") as f:
        for word in words:
            f.write("%08x\n" % word)

    with open(os.path.join(args.out, "registers.hex"), "w") as f:
        for name in ("FOCUS", "FRAME_LINES", "STRENGTH_INIT", "EXCESS_SHIFT"):
            f.write("%08x\n" % REGISTERS[name])
        f.write("%08x\n" % len(beats))
        f.write("%08x\n" % (4 * WIDTH))

    print("%d pixels, %d frames, %d complete" % (len(beats), len(block.frames), block.complete_count))


if __name__ == "__main__":
    main()
