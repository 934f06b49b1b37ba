#!/usr/bin/env python3
"""Synthesized area by unit and by kind of cell, against a reference netlist."""

import argparse
import re
import sys
from collections import defaultdict

# Kinds by cell family, the name without its drive and threshold suffix.
# Macros are counted apart and stay out of the logic area.
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("adders", re.compile(r"^(FA|HA|MAJI?|XOR2|XNOR2)")),
    ("selects", re.compile(r"^(AOI?|OAI?)\d+x")),
    ("buffers", re.compile(r"^(BUF|INV|HB\d)")),
    ("other", re.compile(r"^(AND|OR|NAND|NOR)\d+x|^TIE(HI|LO)x")),
    ("macros", re.compile(r"^fakeram")),
]
KIND_NAMES = [name for name, _ in KINDS if name != "macros"]

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
LANE = re.compile(r"^u_lane\[\d+\]$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class NetlistError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise NetlistError("no cell sizes in the LEF files")
    return sizes


def kind_of(cell):
    family = CELL_SUFFIX.sub("", cell)
    for name, pattern in KINDS:
        if pattern.search(family):
            return name
    raise NetlistError(f"cell {cell} has no kind")


def unit_of(instance):
    # The first level, and the lane's own instance below a lane
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top)"
    if LANE.match(parts[0]) and len(parts) > 2:
        return "u_lane[*]." + parts[1]
    return parts[0]


def register_of(instance):
    # Register name without the bit index and the cell's own suffix
    name = REGISTER_SUFFIX.sub("", instance)
    name = re.sub(r"^u_lane\[\d+\]", "u_lane[*]", name)
    head, _, last = name.rpartition(".")
    last = BIT_INDEX.sub("", last)
    return f"{head}.{last}" if head else last


def read_netlist(path, sizes):
    """Cells of a flat netlist: a list of (instance, cell, kind, area)."""
    try:
        with open(path) as netlist_file:
            text = netlist_file.read()
    except OSError as error:
        raise NetlistError(f"can't read netlist {path}: {error.strerror}")

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    body = text.split("endmodule")
    if len(body) != 2 or body[1].strip():
        raise NetlistError(f"{path}: text outside the module")

    instance_statement = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
    cells = []
    for number, statement in enumerate(body[0].split(";")):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if number == 0 and first == "module":
            continue
        if first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = instance_statement.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        cell, instance = match.group(1), match.group(2).lstrip("\\").strip()
        if cell not in sizes:
            raise NetlistError(f"{path}: cell {cell} of {instance} is in no LEF")
        try:
            kind = kind_of(cell)
        except NetlistError as error:
            raise NetlistError(f"{path}: {error} ({instance})")
        cells.append((instance, cell, kind, sizes[cell]))
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return cells


def tally(cells):
    area = defaultdict(float)
    count = defaultdict(int)
    registers = set()
    macros = 0.0
    for instance, _, kind, cell_area in cells:
        if kind == "macros":
            macros += cell_area
            continue
        unit = unit_of(instance)
        area[unit, kind] += cell_area
        count[unit, kind] += 1
        if kind == "flops":
            registers.add(register_of(instance))
    return {"area": area, "count": count, "registers": registers, "macros": macros}


def unit_order(units):
    def key(unit):
        return (unit == "(top)", unit)
    return sorted(units, key=key)


def area_table(title, tallies, names):
    lines = [title]
    header = f"{'unit':<22}" + "".join(f"{kind:>12}" for kind in KIND_NAMES) + f"{'total':>12}"
    lines.append(header)
    units = unit_order({unit for t in tallies for unit, _ in t["area"]})

    def row(label, values):
        return f"{label:<22}" + "".join(f"{value:>12.1f}" for value in values)

    for unit in units:
        for name, entry in zip(names, tallies):
            values = [entry["area"].get((unit, kind), 0.0) for kind in KIND_NAMES]
            label = unit if name == names[0] else f"  {name}"
            lines.append(row(label, values + [sum(values)]))
        if len(tallies) == 2:
            values = [tallies[1]["area"].get((unit, kind), 0.0) - tallies[0]["area"].get((unit, kind), 0.0)
                      for kind in KIND_NAMES]
            lines.append(row("  difference", values + [sum(values)]))
    lines.append("")
    for name, entry in zip(names, tallies):
        values = [sum(a for (_, k), a in entry["area"].items() if k == kind) for kind in KIND_NAMES]
        lines.append(row(f"logic {name}", values + [sum(values)]))
    if len(tallies) == 2:
        values = [sum(a for (_, k), a in tallies[1]["area"].items() if k == kind)
                  - sum(a for (_, k), a in tallies[0]["area"].items() if k == kind) for kind in KIND_NAMES]
        lines.append(row("logic difference", values + [sum(values)]))
    return lines


def flop_table(tallies, names):
    lines = ["Flops by unit"]
    lines.append(f"{'unit':<22}" + "".join(f"{name:>12}" for name in names)
                 + (f"{'difference':>12}" if len(names) == 2 else ""))
    units = unit_order({unit for t in tallies for unit, kind in t["count"] if kind == "flops"})
    totals = [0] * len(tallies)
    for unit in units:
        values = [t["count"].get((unit, "flops"), 0) for t in tallies]
        totals = [a + b for a, b in zip(totals, values)]
        extra = f"{values[1] - values[0]:>+12d}" if len(values) == 2 else ""
        lines.append(f"{unit:<22}" + "".join(f"{value:>12d}" for value in values) + extra)
    extra = f"{totals[1] - totals[0]:>+12d}" if len(totals) == 2 else ""
    lines.append(f"{'total':<22}" + "".join(f"{value:>12d}" for value in totals) + extra)
    return lines


def register_changes(tallies, names, flop_bits):
    lines = [f"Registers of {names[1]} that {names[0]} does not have (bits)"]
    added = sorted(tallies[1]["registers"] - tallies[0]["registers"])
    for register in added:
        lines.append(f"  {flop_bits[1][register]:>5}  {register}")
    lines.append(f"  {sum(flop_bits[1][r] for r in added):>5}  in {len(added)} registers")
    lines.append("")
    lines.append(f"Registers of {names[0]} that {names[1]} does not have (bits)")
    removed = sorted(tallies[0]["registers"] - tallies[1]["registers"])
    for register in removed:
        lines.append(f"  {flop_bits[0][register]:>5}  {register}")
    lines.append(f"  {sum(flop_bits[0][r] for r in removed):>5}  in {len(removed)} registers")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells and macros")
    parser.add_argument("--reference", help="netlist to compare with, for example release 1.0's")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--name", default="this build")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        paths = ([args.reference] if args.reference else []) + [args.netlist]
        names = ([args.reference_name] if args.reference else []) + [args.name]
        netlists = [read_netlist(path, sizes) for path in paths]
    except NetlistError as error:
        print(f"FAIL  {error}")
        return 1

    tallies = [tally(cells) for cells in netlists]
    flop_bits = []
    for cells in netlists:
        bits = defaultdict(int)
        for instance, _, kind, _ in cells:
            if kind == "flops":
                bits[register_of(instance)] += 1
        flop_bits.append(bits)

    lines = []
    for name, path, cells, entry in zip(names, paths, netlists, tallies):
        logic = sum(entry["area"].values())
        count = sum(entry["count"].values())
        lines.append(f"{name}: {path}")
        lines.append(f"  logic {logic:.1f} um2 in {count} cells, macros {entry['macros']:.1f} um2")
    lines.append("")
    lines += area_table("Area by unit and kind (um2, four lanes together)", tallies, names)
    lines.append("")
    lines += flop_table(tallies, names)
    if len(tallies) == 2:
        lines.append("")
        lines += register_changes(tallies, names, flop_bits)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
