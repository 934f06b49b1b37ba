#!/usr/bin/env python3
"""Vectors for the CORDIC and compressor unit benches, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gmc_model  # noqa: E402

CODE_CORNERS = (0, 1, 2, 1023, 1024, 2047, 2048, 2049, 3072, 4094, 4095)

# The engine hands over t_b / 4, and t_b lies within 4 and 636
POSITIONS = range(1, 160)
POSITION_CORNERS = (1, 2, 15, 16, 17, 63, 64, 65, 127, 128, 158, 159)


def code(rand):
    if rand.random() < 0.2:
        return rand.choice(CODE_CORNERS)
    return rand.randrange(4096)


# CORDIC vectors


def cordic_pairs(rand, count):
    pairs = [(ct, cp) for ct in CODE_CORNERS for cp in CODE_CORNERS]
    for value in range(4096):
        # Both axes, both diagonals and the half-plane edge
        for near in (2047, 2048, 2049):
            pairs.append((near, value))
            pairs.append((value, near))
        pairs.append((value, value))
        pairs.append((value, 4095 - value))
    pairs += [(rand.randrange(4096), rand.randrange(4096)) for _ in range(count)]
    return pairs


def write_cordic_vectors(path, rand, count, wrong):
    pairs = cordic_pairs(rand, count)
    with open(path, "w") as file:
        for index, (ct, cp) in enumerate(pairs):
            hue, chroma = gmc_model.cordic(ct, cp)
            if index == wrong:
                hue ^= 1
            file.write("%x %x %x %x %x %x %x %x\n" % (rand.getrandbits(1), rand.getrandbits(1),
                                                     rand.getrandbits(2), rand.randrange(4096),
                                                     ct, cp, hue, chroma))
    return len(pairs)


def write_cordic_sweep(path, wrong):
    with open(path, "w") as file:
        for ct in range(4096):
            lines = ["%03x%03x\n" % gmc_model.cordic(ct, cp) for cp in range(4096)]
            if ct == wrong >> 12:
                hue_chroma = int(lines[wrong & 4095], 16) ^ (1 << 12)
                lines[wrong & 4095] = "%06x\n" % hue_chroma
            file.write("".join(lines))
    return 1 << 24


# Compressor records


class Records:

    def __init__(self, rand, wrong):
        self.rand = rand
        self.wrong = wrong
        self.lines = []
        self.pixels = 0
        self.strengths = None
        self.focus = None

    def parameter_set(self, strengths, focus):
        self.strengths = list(strengths)
        self.focus = focus
        self.lines.append("S " + " ".join("%x" % value for value in self.strengths + [focus]))

    def pixel(self, sector, position, i=None, ct=None, cp=None):
        rand = self.rand
        i = code(rand) if i is None else i
        ct = code(rand) if ct is None else ct
        cp = code(rand) if cp is None else cp
        result = list(gmc_model.compress(i, ct, cp, 4 * position, self.strengths[sector], self.focus))
        if self.pixels == self.wrong:
            result[1] ^= 1
        fields = [rand.getrandbits(1), rand.getrandbits(1), i, ct, cp, sector, position] + result
        self.lines.append("P " + " ".join("%x" % value for value in fields))
        self.pixels += 1

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.lines) + "\n")


def compress_records(rand, random_sets, random_pixels, wrong):
    records = Records(rand, wrong)

    # Every strength against every t_b, 16 strengths at a time
    focuses = [2048, 0, 4095, 1] + [rand.randrange(4096) for _ in range(12)]
    for group in range(16):
        sectors = list(range(16))
        rand.shuffle(sectors)
        strengths = [0] * 16
        for offset, sector in enumerate(sectors):
            strengths[sector] = 16 * group + offset
        records.parameter_set(strengths, focuses[group])
        for position in POSITIONS:
            for sector in range(16):
                records.pixel(sector, position)

    # Neutral and extreme pixels at the ends of the range of t_b
    records.parameter_set([255] * 8 + [0] * 7 + [128], 4095)
    for position in (1, 2, 15, 16, 17, 158, 159):
        for sector in (0, 8, 15):
            for i, ct, cp in ((2048, 2048, 2048), (0, 2048, 2048), (4095, 2048, 2048),
                              (0, 0, 0), (4095, 4095, 4095), (0, 4095, 0), (4095, 0, 4095)):
                records.pixel(sector, position, i, ct, cp)

    # Random sets
    for _ in range(random_sets):
        strengths = [rand.choice((0, 1, 2, 254, 255)) if rand.random() < 0.2 else rand.randrange(256)
                     for _ in range(16)]
        records.parameter_set(strengths, code(rand))
        for _ in range(random_pixels):
            if rand.random() < 0.1:
                position = rand.choice(POSITION_CORNERS)
            else:
                position = rand.choice(POSITIONS)
            records.pixel(rand.randrange(16), position)
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("cordic", "sweep", "compress"))
    parser.add_argument("out", help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cordic-random", type=int, default=200000)
    parser.add_argument("--random-sets", type=int, default=40)
    parser.add_argument("--random-pixels", type=int, default=2000)
    parser.add_argument("--wrong", type=int, default=-1,
                        help="make the expected result of this vector wrong, to see the bench fail")
    args = parser.parse_args()

    rand = random.Random(args.seed)
    if args.kind == "cordic":
        count = write_cordic_vectors(args.out, rand, args.cordic_random, args.wrong)
        print("cordic: %d vectors written" % count)
    elif args.kind == "sweep":
        count = write_cordic_sweep(args.out, args.wrong)
        print("cordic sweep: %d vectors written" % count)
    else:
        records = compress_records(rand, args.random_sets, args.random_pixels, args.wrong)
        records.write(args.out)
        print("compress: %d pixels written" % records.pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
