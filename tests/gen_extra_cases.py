#!/usr/bin/env python3
# Writes further command and pixel files for the top-level testbench into tests/cases/ from the reference model

import random

import gen_cases
from gen_cases import (ALPHA, ARRIVE_CONTINUOUS, CLK_RESET, CUT_LEVEL, DIFF_GATE, EXCESS_SHIFT, FOCUS,
                       FRAME_LINES, LATENCY_ON, QUEUE, READY_HIGH, RESET_MINIMUM, STRENGTH_INIT, TABLES, Case,
                       Scene, boundary_t, frame_results, setup)
from gmc_model import MAX12, compress, cordic, join, strength_update

MASK32 = 2**32 - 1


def queue_lines(case, scene, widths, tuser=True):
    first = case.position
    for y, width in enumerate(widths):
        for x in range(width):
            case.pixel(scene.pixel(x, y, max(widths), len(widths)), tuser and case.position == first,
                       x == width - 1)
    case.command(QUEUE, first, case.position - first, 0)
    return first, case.position - first


# Lines of one pixel

def short_lines():
    # The first pixel of a frame loads the line count, and when it also ends its line the count
    # starts from FRAME_LINES - 1. Odd heights make that value even.
    case = Case("short_lines", 21)
    case.mode(READY_HIGH, ARRIVE_CONTINUOUS, LATENCY_ON)
    setup(case, [(EXCESS_SHIFT, 3), (DIFF_GATE, 40), (CUT_LEVEL, 400), (FOCUS, 1950)])
    plan = [
        (3, [[1, 1, 1]] * 4, True),
        (3, [[1, 1, 1]] * 3, False),
        (5, [[1, 6, 1, 3, 1], [1, 1, 1, 1, 1], [1, 40, 40, 40, 2]], True),
        (5, [[1, 1, 1, 1, 1]] * 2 + [[1, 9, 1, 9, 1]], False),
        (7, [[1] * 7] * 3, True),
        (3, [[1, 33, 33], [1, 1, 1]], False),
        (1, [[1]] * 4, True),
        (2, [[1, 1]] * 2 + [[1, 5]], True),
        (9, [[1] * 9] * 2, False),
    ]
    seed = 2100
    for number, (lines, frames, tagged) in enumerate(plan):
        case.write(FRAME_LINES, lines)
        for index, widths in enumerate(frames):
            scene = Scene(seed, 1500 + 97 * (seed % 11), noise=40.0)
            first, count = queue_lines(case, scene, widths, tagged or index == 0)
            seed += 1
        frame_results(case, ("lines", number), first + count - 1)
    return case


# Block difference against CUT_LEVEL

def frame_of_level(rng, level, chroma_scale, width=16, lines=4):
    # Lightness sums to exactly 1024 level, so the block mean is level. Chroma sets the excess.
    count = width * lines
    total = 1024 * level
    words = []
    for index in range(count):
        left = count - index
        if left == 1:
            i = total
        else:
            mean = total // left
            i = max(0, min(MAX12, mean + rng.randrange(-300, 301)))
            i = max(total - MAX12 * (left - 1), min(i, total))
        total -= i
        ct = 2048 + round(chroma_scale * rng.uniform(-1, 1))
        cp = 2048 + round(chroma_scale * rng.uniform(-1, 1))
        words.append(join(i, max(0, min(MAX12, ct)), max(0, min(MAX12, cp))))
    return words


def cut_level():
    # Frames whose block difference D is CUT_LEVEL + 1, CUT_LEVEL and CUT_LEVEL - 1. Only
    # D > CUT_LEVEL is a scene cut, and the strengths that follow tell which way it went.
    case = Case("cut_level", 22)
    case.mode(READY_HIGH, ARRIVE_CONTINUOUS, LATENCY_ON)
    gate, still, motion, shift = 4, 0x30, 0xA0, 2
    filters = {"DIFF_GATE": gate, "ALPHA_STILL": still, "ALPHA_MOTION": motion, "EXCESS_SHIFT": shift}
    setup(case, [(FRAME_LINES, 4), (EXCESS_SHIFT, shift), (DIFF_GATE, gate), (ALPHA, motion << 8 | still)])
    rng = random.Random(2200)

    # difference to the frame before, and the level it is compared with
    plan = [(33, 32), (32, 32), (31, 32), (41, 40), (40, 40), (39, 40), (34, 33), (33, 33), (21, 20),
            (20, 20), (3, 2), (2, 2), (65, 64), (64, 64), (63, 64), (1, 0), (0, 0)]
    level = 100
    scales = [2600, 900, 2000, 1300, 2900, 600]
    first, count = case.pixels(frame_of_level(rng, level, scales[0]), 16, gap=40)
    frame_results(case, ("level", 0), first + count - 1)
    for number, (difference, cut_at) in enumerate(plan, 1):
        level = level + difference if level + difference <= 220 else level - difference
        case.write(CUT_LEVEL, cut_at)
        first, count = case.pixels(frame_of_level(rng, level, scales[number % len(scales)]), 16)
        frame_results(case, ("level", number), first + count - 1)

    # a check on the model run, with no commands: every step must show which way it went
    def check(case):
        for number, (difference, cut_at) in enumerate(plan, 1):
            record = case.states[("level", number)]["last"]
            if record["block_diff"] != difference or record["cut"] != (difference > cut_at):
                raise ValueError("frame %d: difference %r" % (number, record["block_diff"]))
            other, _ = strength_update(record["strengths_used"], record["excess"], difference, True,
                                       dict(filters, CUT_LEVEL=difference - 1 if difference <= cut_at
                                            else difference))
            if other == record["strengths_next"]:
                raise ValueError("frame %d: strengths do not tell a cut" % number)
        return []

    case.later(check)
    return case


# Carry into the sign of the cusp-triangle tests

def add3(a, b, c):
    return a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) & MASK32


def sign_of_sum(a, b, flip=None):
    # the generate and propagate tree of the compare, with one leaf generate inverted if asked
    generate = [(a >> k) & (b >> k) & 1 for k in range(31)] + [0]
    propagate = [((a | b) >> k) & 1 for k in range(31)] + [1]
    if flip is not None:
        generate[flip] ^= 1
    width = 16
    while width >= 1:
        for k in range(width):
            generate[k] = generate[2 * k + 1] | (propagate[2 * k + 1] & generate[2 * k])
            propagate[k] = propagate[2 * k + 1] & propagate[2 * k]
        width //= 2
    return ((a >> 31) ^ (b >> 31) ^ generate[0]) & 1


def limit_terms(d, n, scale):
    # 4 N - j D as the limit and one or two shifted copies of D, inverted but for j = 7
    d = d & MASK32
    if scale in (3, 5, 6):
        shifts = {3: (1, 0), 5: (2, 0), 6: (2, 1)}[scale]
        return (n << 2) | 2, ~(d << shifts[0]) & MASK32, ~(d << shifts[1]) & MASK32
    shift = {1: 0, 2: 1, 4: 2, 7: 3, 8: 3}[scale]
    return (n << 2) | 1, ~(d << shift) & MASK32, d if scale == 7 else 0


def within_side(d, n, scale, flip=None):
    total, carry = add3(*limit_terms(d, n, scale))
    return not sign_of_sum(total, carry, flip)


def cusp_sides(i, chroma, focus, cusp_l, cusp_c):
    d1 = chroma * cusp_l - (i - focus) * cusp_c
    n1 = focus * cusp_c
    return (d1, n1), (4096 * chroma - d1, 4096 * cusp_c - n1)


def cusp_count(tests):
    # first failing test, or None where the tests are not monotone in j
    count = tests.index(False)
    return count if not any(tests[count:]) else None


def carry_edges(table, focus, strength, seed, per_kind=2):
    # Pixels for which inverting the generate of bit 7 in test j of one side changes the cusp
    # count and the output pixel, for every j and side, in both directions where they occur
    rng = random.Random(seed)
    found = {(j, side, value): [] for j in range(1, 9) for side in (0, 1) for value in (0, 1)}
    for _ in range(300000):
        ct = rng.randrange(4096)
        cp = rng.randrange(4096)
        hue, chroma = cordic(ct, cp)
        cusp_l, cusp_c = table.cusp(hue >> 6)
        if cusp_c == 0:
            continue
        j = rng.randrange(1, 9)
        side = rng.randrange(2)

        # 4 N - j D is linear in I, with slope j Cc on side 0 and -j Cc on side 1
        (d1, n1), (d2, n2) = cusp_sides(0, chroma, focus, cusp_l, cusp_c)
        tie = (j * d1 - 4 * n1) / (j * cusp_c) if side == 0 else (4 * n2 - j * d2) / (j * cusp_c)
        for i in range(max(0, round(tie) - 1), min(MAX12, round(tie) + 1) + 1):
            sides = cusp_sides(i, chroma, focus, cusp_l, cusp_c)
            d, n = sides[side]
            passed = j * d <= 4 * n
            if within_side(d, n, j, 7) == passed:
                continue
            # the leaf generate of bit 7, before inversion
            total, carry = add3(*limit_terms(d, n, j))
            key = (j, side, (total >> 7) & (carry >> 7) & 1)
            if len(found[key]) >= per_kind:
                continue

            tests = [True] + [all(k * d <= 4 * n for d, n in sides) for k in range(1, 9)] + [False]
            flipped = list(tests)
            other_d, other_n = sides[1 - side]
            flipped[j] = not passed and j * other_d <= 4 * other_n
            counts = (cusp_count(tests), cusp_count(flipped))
            if counts[1] is None or counts[0] == counts[1]:
                continue
            outputs = {compress(i, ct, cp, boundary_t(i, hue, chroma, focus, table, m - 1), strength,
                                focus)[:3] for m in counts}
            if len(outputs) == 2:
                found[key].append(join(i, ct, cp))
    missing = [(j, side) for j in range(1, 9) for side in (0, 1)
               if not (found[(j, side, 0)] or found[(j, side, 1)])]
    if missing:
        raise ValueError("no pixels for tests %r" % missing)
    return [tdata for key in sorted(found) for tdata in found[key]]


def cusp_carry():
    # each pixel fills a line as wide as the engine count, so that every lane sees it
    engines = gen_cases.ENGINES
    case = Case("cusp_carry", 23)
    case.mode(READY_HIGH, ARRIVE_CONTINUOUS, LATENCY_ON)
    focus = 1200
    setup(case, [(FOCUS, focus), (STRENGTH_INIT, 255), (EXCESS_SHIFT, 6)], table_id=1)
    case.pulse(CLK_RESET, RESET_MINIMUM)
    case.model_reset()
    edges = [tdata for tdata in carry_edges(TABLES[1], focus, 255, 2300) for _ in range(engines)]
    case.write(FRAME_LINES, len(edges) // engines)
    first, count = case.pixels(edges, engines, gap=40)
    frame_results(case, "edges", first + count - 1)
    return case


RUNS = [short_lines, cut_level, cusp_carry]


def main(names):
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        case = run()
        case.save()
        print("%-11s %6d commands %6d pixels" % (case.name, case.command_count, len(case.stimulus)))


if __name__ == "__main__":
    # engine count, ID and case folder as for tests/gen_cases.py, and this file's own header
    arguments = gen_cases.options()
    gen_cases.configure(arguments, "tests/gen_extra_cases.py")
    main(arguments.names)
