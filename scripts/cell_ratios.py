#!/usr/bin/env python3
"""Delay of the cells beside the SRAM pins at SS and FF against TT, from the
kit's Liberty tables, at one table point near the middle (make cell-ratios)."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Cell, output pin, input pin, Liberty file (with {vt} and {corner}). The scan
# flop launches and captures every SRAM path, the hold cell pads the SRAM
# inputs, and the AND-OR gate selects the read data.
CELLS = (
    ("SDFHx1_ASAP7_75t_{v}", "QN", "CLK", "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"),
    ("INVx2_ASAP7_75t_{v}", "Y", "A", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"),
    ("BUFx2_ASAP7_75t_{v}", "Y", "A", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"),
    ("NAND2x1_ASAP7_75t_{v}", "Y", "A", "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"),
    ("AO32x1_ASAP7_75t_{v}", "Y", "A1", "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz"),
    ("HB1xp67_ASAP7_75t_{v}", "Y", "A", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"),
)
FLAVOURS = (("RVT", "R"), ("LVT", "L"))
CORNERS = ("TT", "SS", "FF")
TABLES = ("cell_rise", "cell_fall")


def fail(message):
    raise SystemExit(f"FAIL  {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text between the brace that follows start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(text, cell, output, related, kind, row, column):
    """Delay in ps at (row, column) of one arc's table, with its indices."""
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not match:
        fail(f"cell {cell} not found")
    body = block(text, match.end())
    match = re.search(r"\bpin\s*\(\s*\"?" + re.escape(output) + r"\"?\s*\)", body)
    if not match:
        fail(f"{cell}: pin {output} not found")
    pin = block(body, match.end())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
        arc = block(pin, timing.end())
        if not re.search(r"related_pin\s*:\s*\"?" + re.escape(related) + r"\"?\s*;", arc):
            continue
        found = re.search(r"\b" + kind + r"\s*\([^)]*\)", arc)
        if not found:
            fail(f"{cell} {related} to {output}: no {kind} table")
        values = block(arc, found.end())
        index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", values).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", values).group(1))
        grid = numbers(re.search(r"values\s*\((.*)\)", values, re.S).group(1))
        if len(grid) != len(index_1) * len(index_2):
            fail(f"{cell} {kind}: {len(grid)} values for a {len(index_1)} x {len(index_2)} table")
        return grid[row * len(index_2) + column], index_1[row], index_2[column]
    fail(f"{cell}: no arc from {related} to {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib_dir", type=Path, help="the kit's NLDM folder")
    parser.add_argument("--row", type=int, default=3, help="input slew index (0-based)")
    parser.add_argument("--column", type=int, default=3, help="load index (0-based)")
    arguments = parser.parse_args()

    texts = {}
    rows = []
    for flavour, suffix in FLAVOURS:
        for cell_pattern, output, related, file_pattern in CELLS:
            cell = cell_pattern.format(v=suffix)
            delays = {}
            for corner in CORNERS:
                name = file_pattern.format(vt=flavour, corner=corner)
                if name not in texts:
                    texts[name] = read_text(arguments.lib_dir / name)
                for kind in TABLES:
                    delays[corner, kind] = table(texts[name], cell, output, related, kind,
                                                 arguments.row, arguments.column)
            for kind in TABLES:
                tt, slew, load = delays["TT", kind]
                ss = delays["SS", kind][0]
                ff = delays["FF", kind][0]
                if tt <= 0:
                    fail(f"{cell} {kind}: TT delay {tt}")
                rows.append((flavour, cell, f"{related}->{output}", kind, slew, load, tt, ss, ff))

    print(f"{'Vt':<4} {'cell':<22} {'arc':<8} {'table':<9} {'slew_ps':>7} {'load_fF':>7} "
          f"{'TT_ps':>7} {'SS_ps':>7} {'FF_ps':>7} {'SS/TT':>6} {'FF/TT':>6}")
    for flavour, cell, arc, kind, slew, load, tt, ss, ff in rows:
        print(f"{flavour:<4} {cell:<22} {arc:<8} {kind:<9} {slew:>7.4g} {load:>7.4g} "
              f"{tt:>7.2f} {ss:>7.2f} {ff:>7.2f} {ss / tt:>6.3f} {ff / tt:>6.3f}")
    slow = [ss / tt for *_, tt, ss, ff in rows]
    fast = [ff / tt for *_, tt, ss, ff in rows]
    print(f"SS/TT from {min(slow):.3f} to {max(slow):.3f}, FF/TT from {min(fast):.3f} to {max(fast):.3f} "
          f"over {len(rows)} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
