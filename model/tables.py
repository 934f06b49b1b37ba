# Synthetic target gamut tables in ICtCp code space

import math
import random
import sys

from gmc_model import HUES, MAX12, POINTS, Table


def clamp12(value):
    return max(0, min(MAX12, int(round(value))))


def boundary_curve(lightness, cusp_l, cusp_c, lower_power, upper_power):
    # both sides bulge outward of the cusp triangle, as real gamuts do
    if lightness <= 0 or lightness >= 4096:
        return 0.0
    if lightness <= cusp_l:
        u = 1.0 - lightness / cusp_l
        return cusp_c * (1.0 - u ** lower_power)
    u = (lightness - cusp_l) / (4096 - cusp_l)
    return cusp_c * (1.0 - u ** upper_power)


def smooth_gamut(seed):
    rng = random.Random(seed)
    phase = [rng.uniform(-0.3, 0.3) for _ in range(4)]
    hues = []
    for h in range(HUES):
        angle = 2 * math.pi * h / HUES
        cusp_l = 2000 + 700 * math.cos(angle - 0.8 + phase[0]) + 250 * math.sin(2 * angle + 0.3 + phase[1])
        cusp_c = 1200 + 450 * math.cos(angle + 1.9 + phase[2]) + 140 * math.cos(3 * angle + phase[3])
        lower_power = 1.6 + 0.3 * math.sin(angle)
        upper_power = 1.8 + 0.3 * math.cos(angle)
        points = [boundary_curve(128 * p, cusp_l, cusp_c, lower_power, upper_power) for p in range(POINTS)]
        hues.append((cusp_l, cusp_c, points))
    return hues


def random_gamut(seed):
    rng = random.Random(seed)
    hues = []
    for h in range(HUES):
        cusp_l = rng.uniform(900, 3200)
        cusp_c = rng.uniform(300, 3000)
        lower_power = rng.uniform(0.7, 2.5)
        upper_power = rng.uniform(0.7, 2.5)
        points = [boundary_curve(128 * p, cusp_l, cusp_c, lower_power, upper_power) for p in range(POINTS)]

        # bumps in and out along the lightness axis
        for _ in range(rng.randint(0, 3)):
            centre = rng.uniform(2, 30)
            width = rng.uniform(0.7, 3.0)
            height = rng.uniform(-0.35, 0.35) * cusp_c
            for p in range(1, POINTS - 1):
                points[p] += height * math.exp(-((p - centre) / width) ** 2)
        hues.append((cusp_l, cusp_c, points))
    return hues


def make_table(kind="smooth", seed=0):
    if kind == "smooth":
        hues = smooth_gamut(seed)
    elif kind == "random":
        hues = random_gamut(seed)
    else:
        raise ValueError("unknown table kind: %r" % kind)

    boundary = []
    for _, _, points in hues:
        row = [clamp12(value) for value in points]
        row[0] = 0
        row[-1] = 0
        boundary.append(row)
    cusp_l = [clamp12(cusp_l) for cusp_l, _, _ in hues]
    cusp_c = [clamp12(cusp_c) for _, cusp_c, _ in hues]
    return Table.from_grid(boundary, cusp_l, cusp_c)


def main(arguments):
    kind = arguments[0] if arguments else "smooth"
    seed = int(arguments[1]) if len(arguments) > 1 else 0
    table = make_table(kind, seed)
    for bank in (0, 1):
        for address, word in enumerate(table.rows(bank)):
            print("%d %02x %016x" % (bank, address, word))


if __name__ == "__main__":
    main(sys.argv[1:])
