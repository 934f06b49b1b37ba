#!/usr/bin/env python3
# Writes the configuration reset testbench's command and pixel files into tests/cases/cfg_reset/ from the reference model

import argparse
import concurrent.futures
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from gmc_model import MAX12, REGISTER_DEFAULTS, Block, cordic, join, pixel, search, strength_update  # noqa: E402
from gen_cases import FRAME_LINES, STATUS, STRENGTH, TABLES, table_rows  # noqa: E402

OUT = "tests/cases/cfg_reset"

# command codes, as tb/cfg_reset_tb.sv decodes them
END = 0
TABLE = 1
WRITE = 2
READ = 3
QUEUE = 4
POINT = 5
WAIT_IN = 6
WAIT_OUT = 7
CLK_RESET = 8

NO_PIXEL = 0xFFFFFFFF

# Pulse lengths in cfg_clk cycles: the minimum and a longer one. The runs around the first edge
# place the target frame by R1 - F, with and without a write just before, and those around the
# last edge by Rk - F.
PULSES = {"minimum": 4, "long": 9}
FIRST_OFFSETS = range(-4, 5)
LAST_OFFSETS = range(-2, 3)
RUNS = [("minimum_write", "minimum", "first", True), ("minimum_alone", "minimum", "first", False),
        ("long_write", "long", "first", True), ("long_alone", "long", "first", False),
        ("minimum_end", "minimum", "last", False), ("long_end", "long", "last", False)]

# Three line counts that tell the sampled value apart: the one before the points, the one
# written just before the reset, and the reset value
OLD_LINES = 6
WRITTEN_LINES = 10
RESET_LINES = REGISTER_DEFAULTS["FRAME_LINES"]

# Frame widths. The lead frame carries a large excess, so that the strengths it leaves differ
# from both a filtered and a cut update of a target frame with almost none. A 2160-line frame
# has lines of one or two pixels, so that it takes little time.
LEAD_WIDTH = 480
TARGET_WIDTH = {OLD_LINES: 360, WRITTEN_LINES: 216, RESET_LINES: 1}

# The frame after the target completes. Its first lines show the target's update, and the rest
# carry a strong excess, so that its own cut and filtered updates leave strengths that the
# closing frame's pixels tell apart. Its lines hold two pixels because 2160 pixels never add up
# to that excess. The closing frame is never completed.
AFTER_WIDTH = 2
AFTER_PROBE_LINES = 64
STRONG_EXCESS = 450  # per pixel
CLOSING_LINES = 4
CLOSING_WIDTH = 64

# every pixel in one hue sector, so that the excess adds up there
SECTOR = 5
FOCUS = REGISTER_DEFAULTS["FOCUS"]

# rst_n between points, of its minimum length in clk cycles
CLK_RESET_LENGTH = 8

# STATUS reads fall inside a frame, between its start and its last line
STATUS_DELAY = 8

# the model's cycle numbers of one point stay clear of the next point's
POINT_SPACING = 1_000_000


class Pixels:

    # Probes are rare among random pixels, so each kind is drawn once into a pool that every
    # frame picks from.
    POOL = 4000

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.table = TABLES[0]
        self.excess_pool = [self._excess() for _ in range(self.POOL)]
        self.probe_pool = [self._probe() for _ in range(self.POOL)]
        self.strong_pool = [word for word in self.excess_pool
                            if pixel(word, [0] * 16, FOCUS, self.table)[2] >= STRONG_EXCESS]

    def _draw(self, low_chroma, high_chroma, low_i, high_i):
        rng = self.rng
        while True:
            angle = rng.uniform(256 * SECTOR + 20, 256 * SECTOR + 236) / 4096 * 2 * math.pi
            chroma = rng.uniform(low_chroma, high_chroma)
            i = rng.randrange(low_i, high_i)
            ct = max(0, min(MAX12, round(2048 + chroma * math.cos(angle))))
            cp = max(0, min(MAX12, round(2048 + chroma * math.sin(angle))))
            hue, c = cordic(ct, cp)
            if hue >> 8 == SECTOR:
                return i, ct, cp, hue, c

    def _excess(self):
        # far outside the gamut near white
        i, ct, cp, _, _ = self._draw(1800, 2400, 3700, 4000)
        return join(i, ct, cp)

    def _probe(self):
        # Close to the boundary (t_b of 252 to 260), where the knee of a low strength
        # changes the output pixel.
        while True:
            i, ct, cp, hue, c = self._draw(0, 1500, 600, 3500)
            if 252 <= search(i, hue, c, FOCUS, self.table) <= 260:
                return join(i, ct, cp)

    def excess(self):
        return self.rng.choice(self.excess_pool)

    def probe(self):
        return self.rng.choice(self.probe_pool)

    def strong(self):
        return self.rng.choice(self.strong_pool)


class Run:

    def __init__(self, name, pulse, edge, write, shift, shift_last, seed):
        self.name = name
        self.pulse = pulse
        self.edge = edge
        self.write_before = write
        self.shift = shift
        self.shift_last = shift_last
        self.pixels = Pixels(seed)
        self.model = Block(TABLES[0])
        self.commands = []
        self.stimulus = []
        self.expected = []
        self.points = []
        self.clock = None
        self.count_base = 0
        self.status_states = {}

    def command(self, code, *words, flags=0):
        words = list(words) + [0] * (5 - len(words))
        self.commands.append([(flags << 8) | code] + words)

    @property
    def position(self):
        return len(self.stimulus)

    def push(self, tdata, tuser, tlast):
        # From the target frame on, each pixel is given the earliest cycle at which it can be
        # admitted, one a cycle from the frame start. That is exact for the target frame's first
        # pixel and places any later frame start after Rk.
        cycle = None
        if self.clock is not None:
            cycle = self.clock[1] + self.position - self.clock[0]
        out, out_user, out_last = self.model.push(tdata, tuser, tlast, cycle)
        word_in = tuser << 37 | tlast << 36 | tdata
        word_out = out_user << 37 | out_last << 36 | out
        self.stimulus.append(word_in)
        self.expected.append(word_in << 38 | word_out)

    def frame(self, lines, width, make):
        first = self.position
        for y in range(lines):
            for x in range(width):
                self.push(make(), int(x == 0 and y == 0), int(x == width - 1))
        self.command(QUEUE, first, self.position - first)

    def write(self, address, value, name):
        self.command(WRITE, address, value)
        self.model.set_register(name, value)

    def read(self, address, value, window=(NO_PIXEL, NO_PIXEL)):
        self.command(READ, address, value, 0xFFFFFFFF, *window)

    def status(self, first, last_line):
        # Read once the frame's first pixels are in, against the model after the same pixel.
        # The bench checks that rvalid rises two cycles or more after the frame starts and
        # before its last line, where every bit is defined.
        state = self.expected_status(first + STATUS_DELAY)
        self.command(WAIT_IN, first + STATUS_DELAY)
        self.read(STATUS, state, window=(first, last_line))

    def expected_status(self, position):
        # the model after the pixel at position, which has been pushed already
        return int(self.status_states[position][0]) | (self.status_states[position][1] & 0xFFFF) << 16

    def strength_read(self, first, last_line):
        # the set in use by the frame just pushed, which is active from its start to its end
        group = SECTOR // 4
        strengths = self.model.strengths_used[4 * group:4 * group + 4]
        packed = sum(value << (8 * number) for number, value in enumerate(strengths))
        self.read(STRENGTH + 4 * group, packed, window=(first, last_line))

    def shown(self, record, first, count):
        # Pixels from first on whose output would change if the update of record had gone the
        # other way, filtered for a cut and cut for a filtered one.
        if not record["complete"]:
            return 0
        other, _ = strength_update(record["strengths_used"], record["excess"], record["block_diff"] or 0,
                                   record["cut"], self.model.registers)
        changed = 0
        for position in range(first, first + count):
            word = self.stimulus[position] & (1 << 36) - 1
            out = self.expected[position] & (1 << 36) - 1
            changed += pixel(word, other, record["focus_next"], self.model.table)[0] != out
        return changed

    def point(self, index, offset):
        model = self.model
        base = POINT_SPACING * (index + 1)
        frame_start = base
        if self.edge == "first":
            first_edge = base + offset
        else:
            first_edge = base + offset - 2 * (self.pulse - 1)
        last_edge = first_edge + 2 * (self.pulse - 1)

        # Each point starts from rst_n with the pixel path empty, so that a mismatch in one
        # point does not carry into the next.
        if index > 0:
            self.command(WAIT_OUT, self.position - 1)
            self.command(CLK_RESET, CLK_RESET_LENGTH)
            model.reset()
            self.count_base = model.complete_count

        # the lead frame sets previous-frame-valid, with the line count before the points
        self.clock = None
        self.write(FRAME_LINES, OLD_LINES, "FRAME_LINES")
        self.frame(OLD_LINES, LEAD_WIDTH, self.pixels.excess)

        # the reset, with or without a write just before it, against the target frame start
        before = OLD_LINES
        if self.write_before:
            before = WRITTEN_LINES
            model.set_register("FRAME_LINES", WRITTEN_LINES)
        model.configuration_reset(first_edge + self.shift, last_edge + self.shift + self.shift_last)
        sampled = before if frame_start <= first_edge else RESET_LINES
        cut = self.write_before or frame_start >= first_edge - 1
        after_cut = frame_start < last_edge

        records = len(model.frames)
        self.clock = (self.position, frame_start)
        target, target_last = self.collect(sampled, TARGET_WIDTH[sampled], hold=True)
        self.command(POINT, target, (first_edge - frame_start) & 0xFF, self.pulse, WRITTEN_LINES, before,
                     flags=int(self.write_before))
        self.read(FRAME_LINES, RESET_LINES)
        self.status(target, target_last)

        # The next frame starts long after Rk. It is the first one after the reset unless the
        # target was, and the bench checks that no other frame starts near it.
        def after_pixel(line):
            return self.pixels.probe() if line < AFTER_PROBE_LINES else self.pixels.strong()

        after, after_last = self.collect(RESET_LINES, AFTER_WIDTH, after_pixel)
        self.status(after, after_last)
        self.strength_read(after, after_last)

        closing, closing_last = self.collect(CLOSING_LINES, CLOSING_WIDTH)
        self.status(closing, closing_last)
        self.strength_read(closing, closing_last)

        target_record, after_record = model.frames[records:records + 2]
        self.points.append({
            "offset": offset,
            "sampled": sampled,
            "cut": cut,
            "after_cut": after_cut,
            "target": target_record,
            "after": after_record,
            "after_valid": self.status_states[after + STATUS_DELAY][0],
            "target_shown": self.shown(target_record, after, AFTER_PROBE_LINES * AFTER_WIDTH),
            "after_shown": self.shown(after_record, closing, CLOSING_LINES * CLOSING_WIDTH),
        })

    def collect(self, lines, width, make=None, hold=False):
        # a frame, with the model state after each pixel for the STATUS reads
        make = make or (lambda line: self.pixels.probe())
        first = self.position
        states = []
        for y in range(lines):
            for x in range(width):
                self.push(make(y), int(x == 0 and y == 0), int(x == width - 1))
                states.append((self.model.prev_valid, self.model.complete_count - self.count_base))
        for number, state in enumerate(states):
            self.status_states[first + number] = state
        self.command(QUEUE, first, self.position - first, flags=int(hold))
        return first, first + (lines - 1) * width

    def build(self):
        self.command(TABLE, len(table_rows(0)) // 2)
        offsets = FIRST_OFFSETS if self.edge == "first" else LAST_OFFSETS
        for index, offset in enumerate(offsets):
            self.point(index, offset)
        self.command(WAIT_OUT, self.position - 1)
        self.command(END)

    def check(self):
        # The target frame and the one after must complete, sample the planned count and take the
        # planned cut, and each update must change pixels of the next frame, or the point shows
        # nothing. A moved rule breaks this on purpose.
        problems = []
        for point in self.points:
            label = "%s %+d" % ("R1 - F" if self.edge == "first" else "Rk - F", point["offset"])
            for name, record, lines, cut in (("target", point["target"], point["sampled"], point["cut"]),
                                             ("frame after", point["after"], RESET_LINES, point["after_cut"])):
                if (record["frame_lines"], record["cut"], record["complete"]) != (lines, cut, True):
                    problems.append("%s: %s sampled %d lines, cut %s, complete %s; planned %d, %s"
                                    % (label, name, record["frame_lines"], record["cut"], record["complete"],
                                       lines, cut))
            if point["after_valid"] == point["after_cut"]:
                problems.append("%s: STATUS[0] in the frame after reads %d" % (label, point["after_valid"]))
            for name in ("target", "after"):
                if not point[name + "_shown"]:
                    problems.append("%s: the %s update changes no pixel of the next frame" % (label, name))
        return problems

    def save(self, folder, header):
        with open(folder / f"{self.name}.cmd", "w") as file:
            file.write(header)
            for words in self.commands:
                file.write(" ".join("%08x" % (word & 0xFFFFFFFF) for word in words) + "\n")
        with open(folder / f"{self.name}.pix", "w") as file:
            file.write(header)
            for word in self.expected:
                file.write("%020x\n" % word)


def save_table(folder, header):
    with open(folder / "tables.hex", "w") as file:
        file.write(header)
        for word in table_rows(0):
            file.write("%016x\n" % word)


def make_run(name, pulse, edge, write, shift, shift_last, seed, folder, header):
    run = Run(name, pulse, edge, write, shift, shift_last, seed)
    run.build()
    run.save(folder, header)
    strengths = " ".join("%+d:%d/%d" % (point["offset"], point["target"]["strengths_next"][SECTOR],
                                        point["after"]["strengths_next"][SECTOR]) for point in run.points)
    summary = ("%-13s %5d commands %6d pixels, strength after the target and the frame after, by %s - F: %s"
               % (name, len(run.commands), len(run.stimulus), "R1" if edge == "first" else "Rk", strengths))
    return summary, run.check()


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=OUT, help="case folder, from the root")
    parser.add_argument("--shift", type=int, default=0,
                        help="clk cycles by which R1 and Rk are moved in the model, to see the bench fail")
    parser.add_argument("--shift-last", type=int, default=0,
                        help="clk cycles by which Rk alone is moved in the model, to see the bench fail")
    return parser.parse_args()


def main():
    arguments = options()
    folder = ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    settings = ""
    if arguments.out != OUT or arguments.shift or arguments.shift_last:
        settings = " --out %s --shift %d" % (Path(arguments.out).as_posix(), arguments.shift)
    if arguments.shift_last:
        settings += " --shift-last %d" % arguments.shift_last
    header = "// generated by tests/gen_reset_cases.py%s from model/gmc_model.py; do not edit\n" % settings

    save_table(folder, header)
    failed = False
    with concurrent.futures.ProcessPoolExecutor(len(RUNS)) as pool:
        jobs = [pool.submit(make_run, name, PULSES[pulse], edge, write, arguments.shift, arguments.shift_last,
                            31 + number, folder, header)
                for number, (name, pulse, edge, write) in enumerate(RUNS)]
        for (name, _, _, _), job in zip(RUNS, jobs):
            summary, problems = job.result()
            print(summary)
            if problems and not (arguments.shift or arguments.shift_last):
                failed = True
                for problem in problems:
                    print("%s: %s" % (name, problem))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
