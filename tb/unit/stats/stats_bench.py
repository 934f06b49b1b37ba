#!/usr/bin/env python3
"""Stimulus and result check of the statistics and controller unit bench, from the stream model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gmc_model  # noqa: E402

REGISTER_INDEX = {
    "FOCUS": 0,
    "STRENGTH_INIT": 1,
    "ALPHA_STILL": 2,
    "ALPHA_MOTION": 3,
    "DIFF_GATE": 4,
    "CUT_LEVEL": 5,
    "EXCESS_SHIFT": 6,
    "FRAME_LINES": 7,
}

BCAST_STRENGTH = 0
BCAST_FOCUS = 1
BCAST_ACTIVATE = 2
BCAST_TABLE = 3


# The bench feeds lane results directly, so the model's pixel arithmetic is replaced by one
# that reads the sector and the excess back from the Ct and Cp fields.
def lane_result(tdata, strengths, focus, table):
    return tdata, (tdata >> 12) & 15, tdata & 1023


gmc_model.pixel = lane_result


def pack(level, sector, excess):
    return (level << 24) | (sector << 12) | excess


# Stimulus


class Scenario:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.commands = []

    def register(self, name, value):
        self.commands.append(("G", REGISTER_INDEX[name], value))

    def pixel(self, level, sector, excess, tuser, tlast):
        self.commands.append(("P", level, sector, excess, int(tuser), int(tlast)))

    def line(self, width, level, sector, excess, tuser):
        self.commands.append(("L", width, level, sector, excess, int(tuser)))

    def frame(self, lines, width, base, spread=0, cut_after=None, tuser=True, excess_scale=767,
              widths=None):
        """A frame of block-wise levels base(bx, by) plus noise; cut_after = (line, pixel)."""
        rand = self.random
        for y in range(lines):
            line_width = widths[y % len(widths)] if widths else width
            for x in range(line_width):
                if cut_after is not None and (y, x) == cut_after:
                    return
                level = base(x // 128, y // 128) + rand.randint(-spread, spread)
                level = max(0, min(4095, level))
                sector = rand.randrange(16)
                excess = rand.randint(0, excess_scale) if rand.random() < 0.7 else 0
                self.pixel(level, sector, excess, tuser and x == 0 and y == 0, x == line_width - 1)

    def uniform_frame(self, lines, width, level, sector, excess, tuser=True):
        for y in range(lines):
            self.line(width, level, sector, excess, tuser and y == 0)

    def reset(self):
        self.commands.append(("R",))

    def window(self, rows, mode):
        self.commands.append(("W", rows, mode))

    def stray_row(self):
        self.commands.append(("X",))

    def delay(self, cycles):
        self.commands.append(("D", cycles))

    def write(self, path):
        with open(path, "w") as handle:
            for command in self.commands:
                handle.write(" ".join(str(field) for field in command) + "\n")


def build_scenario(seed, long_run):
    scenario = Scenario(seed)
    rand = scenario.random

    def levels(offset):
        table = [[rand.randint(500, 3500) for _ in range(32)] for _ in range(18)]
        return lambda bx, by: max(0, min(4095, table[by % 18][bx % 32] + offset))

    scenario.register("DIFF_GATE", 5000)
    scenario.register("CUT_LEVEL", 100000)
    scenario.register("EXCESS_SHIFT", 8)
    scenario.register("ALPHA_STILL", 0x20)
    scenario.register("ALPHA_MOTION", 0xC0)

    # Two frames over every block row, so that both banks hold all 255 words
    scenario.register("FRAME_LINES", 2200)
    scenario.uniform_frame(2200, 2, 1000, 3, 100)
    scenario.uniform_frame(2200, 2, 1010, 4, 200)

    # Small frames: still, motion and cut, with a partial block row
    scenario.register("FRAME_LINES", 300)
    scenario.register("EXCESS_SHIFT", 12)
    base = levels(0)
    scenario.frame(300, 260, base, spread=20)
    scenario.frame(300, 260, base, spread=20)
    scenario.register("ALPHA_STILL", 0x50)
    scenario.frame(300, 260, lambda bx, by: base(bx, by) + 150, spread=20)
    scenario.window(3, 0)
    scenario.frame(300, 260, levels(0), spread=20)
    scenario.stray_row()
    scenario.frame(300, 260, base, spread=400)

    # Cut short, then a complete frame that follows it without a valid predecessor
    scenario.frame(300, 260, base, spread=20, cut_after=(170, 33))
    scenario.frame(300, 260, base, spread=20)
    scenario.frame(300, 260, base, spread=20, tuser=False)

    # A window asked for between frames, with the ingress idle
    scenario.delay(600)
    scenario.window(2, 0)
    scenario.delay(400)
    scenario.register("EXCESS_SHIFT", 10)
    scenario.frame(300, 260, base, spread=20)

    # One-pixel lines: a block row ends and the next starts on the following pixel
    scenario.register("FRAME_LINES", 300)
    scenario.frame(300, 1, base, spread=5)
    scenario.frame(300, 1, base, spread=5)

    # Uneven lines, widths past 3840 and rows past 2176
    scenario.register("FRAME_LINES", 260)
    scenario.frame(260, 0, base, spread=30, widths=[1, 129, 300, 7, 256, 385])
    scenario.frame(260, 0, base, spread=30, widths=[1, 129, 300, 7, 256, 385])
    scenario.register("FRAME_LINES", 3)
    scenario.frame(3, 4000, levels(0), spread=30)
    scenario.frame(3, 4000, levels(0), spread=30)
    scenario.register("FRAME_LINES", 2200)
    scenario.uniform_frame(2200, 3, 2000, 9, 767)
    # The configuration reset closes the window, returns FRAME_LINES to 2160 and makes the
    # next frame a scene cut
    scenario.window(1, 1)
    scenario.uniform_frame(2160, 3, 2003, 9, 5)

    # Exactly one block row, then one-line frames
    scenario.register("FRAME_LINES", 128)
    scenario.register("CUT_LEVEL", 0xFFFFFFFF)
    scenario.register("DIFF_GATE", 0)
    scenario.frame(128, 300, base, spread=10)
    scenario.frame(128, 300, base, spread=10)
    scenario.register("CUT_LEVEL", 0)
    scenario.uniform_frame(128, 300, 1234, 7, 300)
    scenario.uniform_frame(128, 300, 1234, 7, 300)
    scenario.uniform_frame(128, 300, 1235, 7, 300)
    scenario.register("FRAME_LINES", 1)
    scenario.frame(1, 50, base, spread=10)
    scenario.frame(1, 50, base, spread=10)
    scenario.frame(1, 50, base, spread=10, cut_after=(0, 20))
    scenario.frame(1, 50, base, spread=10)

    if long_run:
        # Excess sum past 2^32 in one sector
        scenario.register("FRAME_LINES", 2100)
        scenario.register("EXCESS_SHIFT", 24)
        scenario.uniform_frame(2100, 2048, 3000, 5, 1023)
        scenario.uniform_frame(2100, 2048, 3000, 5, 1023)

    # Reset in mid-frame with new reset values, then three frames
    scenario.register("STRENGTH_INIT", 77)
    scenario.register("FOCUS", 1500)
    scenario.register("FRAME_LINES", 200)
    scenario.register("CUT_LEVEL", 100000)
    scenario.register("DIFF_GATE", 5000)
    scenario.frame(200, 140, base, spread=10, cut_after=(90, 3))
    scenario.reset()
    scenario.frame(200, 140, base, spread=10)
    scenario.frame(200, 140, base, spread=10)
    scenario.register("FOCUS", 3000)
    scenario.frame(200, 140, base, spread=10)

    return scenario


# Model


def run_model(scenario):
    """Expected boundary groups, in order: reset, complete and abort."""
    block = gmc_model.Block(gmc_model.Table())
    groups = [reset_group(block)]
    complete_count = 0
    seen = 0
    last_diff = 0
    last_excess = [0] * 16
    for command in scenario.commands:
        kind = command[0]
        if kind == "G":
            name = [key for key, value in REGISTER_INDEX.items() if value == command[1]][0]
            block.set_register(name, command[2])
        elif kind == "P":
            _, level, sector, excess, tuser, tlast = command
            block.push(pack(level, sector, excess), tuser, tlast)
        elif kind == "L":
            _, width, level, sector, excess, tuser = command
            for x in range(width):
                block.push(pack(level, sector, excess), tuser and x == 0, x == width - 1)
        elif kind == "R":
            block.reset()
            complete_count = 0
            last_diff = 0
            last_excess = [0] * 16
            groups.append(reset_group(block))
            seen = len(block.frames)
        elif kind == "W" and command[2] == 1:
            block.configuration_reset()
        while seen < len(block.frames):
            record = block.frames[seen]
            seen += 1
            if record["complete"]:
                complete_count += 1
                last_diff = record["frame_diff"]
                last_excess = record["excess"]
                groups.append({
                    "kind": "complete",
                    "mode": filter_mode(record, block.registers),
                    "prev_valid": int(record["prev_valid_before"]),
                    "block_diff": record["block_diff"],
                    "excess": record["excess"],
                    "strengths": record["strengths_next"],
                    "focus": record["focus_next"],
                    "frame_count": complete_count & 0xFFFF,
                    "frame_diff": last_diff,
                    "readback_excess": list(last_excess),
                })
            else:
                groups.append({
                    "kind": "abort",
                    "strengths": record["strengths_next"],
                    "frame_count": complete_count & 0xFFFF,
                    "frame_diff": last_diff,
                    "readback_excess": list(last_excess),
                })
    return groups, block


def filter_mode(record, registers):
    if record["cut"]:
        return "cut"
    if record["block_diff"] <= registers["DIFF_GATE"]:
        return "still"
    return "motion"


def reset_group(block):
    return {
        "kind": "reset",
        "strengths": list(block.strengths),
        "focus": block.focus,
        "frame_count": 0,
        "frame_diff": 0,
        "readback_excess": [0] * 16,
    }


# Simulation log


def number(field):
    # A four-state simulator prints an unknown value as x or X
    return None if field.lower().strip("0123456789") else int(field)


def parse_log(path):
    groups = []
    current = {"reset": False, "done": None, "sample": None, "words": [], "tables": []}
    rows = []
    errors = []
    ended = False
    initial = True
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "RESET":
            current["reset"] = True
        elif tag == "DONE":
            current["done"] = int(fields[1])
        elif tag == "SAMPLE":
            values = [number(field) for field in fields[1:]]
            current["sample"] = {"prev_valid": values[0], "block_diff": values[1],
                                 "excess": values[2:18]}
        elif tag == "B":
            kind, index, data = int(fields[1]), int(fields[2]), int(fields[3], 16)
            if kind == BCAST_TABLE:
                rows.append(("bus", index, data))
            elif kind == BCAST_ACTIVATE:
                current["activate"] = True
            else:
                current["words"].append((kind, index, data))
        elif tag == "RB":
            values = [number(field) for field in fields[1:]]
            current["readback"] = {"prev_valid": values[0], "frame_count": values[1],
                                   "frame_diff": values[2], "strengths": values[3:19],
                                   "excess": values[19:35]}
            if initial:
                current["reset"] = True
                initial = False
            groups.append(current)
            current = {"reset": False, "done": None, "sample": None, "words": [], "tables": []}
        elif tag == "OPEN":
            current["window"] = True
        elif tag == "ROW":
            rows.append(("ack", int(fields[1]), int(fields[2], 16), int(fields[3]), int(fields[4])))
        elif tag == "ERROR":
            errors.append(line.strip())
        elif tag == "END":
            ended = True
    return groups, rows, errors, ended


def classify(group):
    if group["reset"]:
        return "reset"
    if group["done"] == 1:
        return "complete"
    if group["done"] == 0:
        return "abort"
    return "empty"


def compare(expected, observed, rows, errors, ended):
    failures = list(errors)
    if not ended:
        failures.append("the run did not reach its end")

    idle_windows = 0
    for group in observed:
        if classify(group) == "empty":
            if group["words"]:
                failures.append("boundary without a frame broadcast strengths")
            if not group.get("window"):
                failures.append("boundary with neither a frame nor a window")
            idle_windows += 1
    if idle_windows == 0:
        failures.append("no window was opened between frames")
    observed = [group for group in observed if classify(group) != "empty"]
    if len(observed) != len(expected):
        failures.append("%d boundaries seen, %d expected" % (len(observed), len(expected)))

    checked = {"complete": 0, "abort": 0, "reset": 0, "block_diff": 0}
    for number, (want, got) in enumerate(zip(expected, observed)):
        where = "boundary %d (%s)" % (number, want["kind"])
        if classify(got) != want["kind"]:
            failures.append("%s: seen as %s" % (where, classify(got)))
            break
        checked[want["kind"]] += 1
        readback = got["readback"]
        if want["kind"] in ("complete", "reset"):
            words = [(BCAST_STRENGTH, s, want["strengths"][s]) for s in range(16)]
            words.append((BCAST_FOCUS, 0, want["focus"]))
            if got["words"] != words:
                failures.append("%s: broadcast %s, expected %s" % (where, got["words"], words))
        elif got["words"]:
            failures.append("%s: broadcast after an abort" % where)
        if want["kind"] == "complete":
            sample = got["sample"]
            if sample is None:
                failures.append("%s: no sample" % where)
                continue
            if sample["prev_valid"] != want["prev_valid"]:
                failures.append("%s: prev_valid %d, expected %d"
                                % (where, sample["prev_valid"], want["prev_valid"]))
            if sample["excess"] != want["excess"]:
                failures.append("%s: excess %s, expected %s" % (where, sample["excess"], want["excess"]))
            if want["block_diff"] is not None:
                checked["block_diff"] += 1
                if sample["block_diff"] != want["block_diff"]:
                    failures.append("%s: D %d, expected %d"
                                    % (where, sample["block_diff"], want["block_diff"]))
        if readback["strengths"] != want["strengths"]:
            failures.append("%s: active strengths %s, expected %s"
                            % (where, readback["strengths"], want["strengths"]))
        if readback["frame_count"] != want["frame_count"]:
            failures.append("%s: frame count %d, expected %d"
                            % (where, readback["frame_count"], want["frame_count"]))
        if want["frame_diff"] is not None and readback["frame_diff"] != want["frame_diff"]:
            failures.append("%s: FRAME_DIFF %d, expected %d"
                            % (where, readback["frame_diff"], want["frame_diff"]))
        if readback["excess"] != want["readback_excess"]:
            failures.append("%s: EXCESS readback differs" % where)
        expected_valid = 1 if want["kind"] == "complete" else 0
        if readback["prev_valid"] != expected_valid:
            failures.append("%s: STATUS prev_valid %d" % (where, readback["prev_valid"]))

    # Every row written in a window appears once on the bus before its OKAY; stray rows get SLVERR
    pending = []
    row_counts = {"written": 0, "refused": 0}
    for entry in rows:
        if entry[0] == "bus":
            pending.append(entry[1:])
            continue
        _, address, data, error, in_window = entry
        if in_window:
            row_counts["written"] += 1
            if error:
                failures.append("row %d in a window answered SLVERR" % address)
            elif pending != [(address, data)]:
                failures.append("row %d: bus words %s" % (address, pending))
        else:
            row_counts["refused"] += 1
            if not error or pending:
                failures.append("row %d with no window: error %d, bus %s" % (address, error, pending))
        pending = []
    if pending:
        failures.append("table words with no acknowledge: %s" % pending)

    return failures, checked, row_counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("stimulus", "check"))
    parser.add_argument("folder", help="folder of the stimulus and the simulation log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long", action="store_true", help="add two 4.3-Mpixel frames")
    parser.add_argument("--wrong", type=int, default=-1,
                        help="make the expected strengths of this boundary (modulo their count) wrong, "
                        "to see the bench fail")
    args = parser.parse_args()

    folder = Path(args.folder)
    scenario = build_scenario(args.seed, args.long)
    if args.step == "stimulus":
        folder.mkdir(parents=True, exist_ok=True)
        scenario.write(folder / "stimulus.txt")
        print("stimulus: %d commands" % len(scenario.commands))
        return 0

    expected, _ = run_model(scenario)
    if args.wrong >= 0:
        wrong = expected[args.wrong % len(expected)]
        wrong["strengths"] = [wrong["strengths"][0] ^ 1] + wrong["strengths"][1:]
    modes = [group["mode"] for group in expected if group["kind"] == "complete"]
    print("model: %d cut, %d still, %d motion"
          % (modes.count("cut"), modes.count("still"), modes.count("motion")))

    log = folder / "results.log"
    if not log.exists():
        print("FAIL: no simulation log %s" % log)
        return 1
    observed, rows, errors, ended = parse_log(log)
    failures, checked, row_counts = compare(expected, observed, rows, errors, ended)
    print("boundaries: %d reset, %d complete, %d cut short; D compared on %d frames"
          % (checked["reset"], checked["complete"], checked["abort"], checked["block_diff"]))
    print("table rows: %d written in windows, %d refused" % (row_counts["written"], row_counts["refused"]))
    if failures:
        for failure in failures[:20]:
            print(failure)
        print("FAIL: %d mismatches" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
