#!/usr/bin/env python3
"""Power at the workload by group of instances, from sign-off's power table."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from scan_chains import read_netlist

CLOCK_PORTS = ("clk", "cfg_clk")
CLOCK_SINK_PINS = {"CLK", "clk"}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "rd_out"}

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LOGIC = re.compile(r"^(INV|CKINV|BUF|HB|AND|NAND|OR|NOR|XOR|XNOR|AO|AOI|OA|OAI|MAJ|FA|HA|TIE)")

GROUPS = ("clock network", "registers", "combinational", "hold buffers", "SRAMs", "spare cells", "fill and taps")


def bare(pin_name):
    """Pin name without the bus index, such as rd_out for rd_out[3]."""
    return pin_name.split("[")[0]


def clock_network(netlist):
    """Instances that carry a clock: buffers, inverters, gates and the test
    mux between the clock ports and the clock pins of registers and macros."""
    inputs, cells, aliases = read_netlist(netlist)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if bare(pin) not in OUTPUT_PINS:
                loads.setdefault(aliases.get(net, net), []).append((name, pin))
    missing = [port for port in CLOCK_PORTS if port not in inputs]
    if missing:
        raise SystemExit(f"error: {netlist} has no clock port {' '.join(missing)}")

    found = set()
    waiting = list(CLOCK_PORTS)
    seen = set(waiting)
    while waiting:
        net = waiting.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if REGISTER.match(master) or MACRO.match(master):
                if pin not in CLOCK_SINK_PINS:
                    raise SystemExit(f"error: clock net {net} reaches {name}/{pin}, not a clock pin")
                continue
            if CLOCK_GATE.match(master) and pin != "CLK":
                raise SystemExit(f"error: clock net {net} reaches the enable {name}/{pin}")
            found.add(name)
            for out_pin, out_net in pins.items():
                if bare(out_pin) in OUTPUT_PINS and out_net not in seen:
                    seen.add(out_net)
                    waiting.append(out_net)
    return found, set(cells)


def stated_macro_power(root, config):
    """Each macro's stated power in mW, which sign-off adds to the table's."""
    stated = {}
    pending = [root / config]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        stated.update(data.get("power", {}).get("macro_mw", {}))
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(root / include)
    return stated


def group_of(name, cell, clocks):
    if MACRO.match(cell):
        return "SRAMs"
    if PHYSICAL.match(cell):
        return "fill and taps"
    if name.startswith("spare_"):
        return "spare cells"
    if name in clocks:
        return "clock network"
    if name.startswith("hold"):
        if not cell.startswith(("BUF", "HB")):
            raise SystemExit(f"error: hold instance {name} is a {cell}, not a buffer or delay cell")
        return "hold buffers"
    if REGISTER.match(cell):
        return "registers"
    if LOGIC.match(cell):
        return "combinational"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="output folder of signoff run --only power")
    parser.add_argument("netlist", help="final netlist of the same database")
    parser.add_argument("root", help="the project's root, where sign-off ran")
    parser.add_argument("config", help="the sign-off configuration that was run, from the root")
    parser.add_argument("--label", default="")
    parser.add_argument("--logic-limit-mw", type=float, help="fail if the logic power is above this")
    arguments = parser.parse_args()

    out = Path(arguments.signoff_out)
    table_path = out / "power" / "instances.tsv"
    report_path = out / "report.json"
    root = Path(arguments.root)
    for path in (table_path, report_path, Path(arguments.netlist), root / arguments.config):
        if not path.is_file():
            raise SystemExit(f"error: {path} is missing")

    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise SystemExit(f"error: {report_path}: the power check did not pass")
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    stated = stated_macro_power(root, arguments.config)
    clocks, netlist_cells = clock_network(arguments.netlist)

    # Sum the table by group, in mW
    power = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "stated": 0.0, "cells": 0} for group in GROUPS}
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise SystemExit(f"error: {table_path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"error: {table_path}:{number}: {len(fields)} fields")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise SystemExit(f"error: {table_path}:{number}: unparsed power in: {line}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            raise SystemExit(f"error: {table_path}:{number}: parts do not add up to the total")
        if name not in netlist_cells and not PHYSICAL.match(cell):
            raise SystemExit(f"error: {table_path}:{number}: {name} is not in {arguments.netlist}")
        group = group_of(name, cell, clocks)
        if group is None:
            raise SystemExit(f"error: {table_path}:{number}: no group for {name} ({cell})")
        entry = power[group]
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["cells"] += 1
        if MACRO.match(cell):
            if cell not in stated:
                raise SystemExit(f"error: no stated power for macro {cell} in {arguments.config}")
            entry["stated"] += stated[cell]

    for entry in power.values():
        entry["total"] = entry["internal"] + entry["switching"] + entry["leakage"] + entry["stated"]
    total = sum(entry["total"] for entry in power.values())
    leakage = sum(entry["leakage"] for entry in power.values())

    title = f"power at the workload, TT{', ' + arguments.label if arguments.label else ''} ({out})"
    print(title)
    print(f"{'group':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'stated':>8} {'total':>9}  (mW)")
    for group in GROUPS:
        entry = power[group]
        print(f"{group:<16} {entry['cells']:>7} {entry['internal']:>9.3f} {entry['switching']:>9.3f} "
              f"{entry['leakage']:>9.4f} {entry['stated']:>8.3f} {entry['total']:>9.3f}")
    print(f"{'sum':<16} {sum(entry['cells'] for entry in power.values()):>7} "
          f"{sum(entry['internal'] for entry in power.values()):>9.3f} "
          f"{sum(entry['switching'] for entry in power.values()):>9.3f} {leakage:>9.4f} "
          f"{sum(entry['stated'] for entry in power.values()):>8.3f} {total:>9.3f}")
    print()
    dynamic = {group: entry["total"] - entry["leakage"] for group, entry in power.items()}
    print("groups with leakage apart (mW)")
    for group in GROUPS:
        print(f"  {group:<16} {dynamic[group]:>9.3f}")
    print(f"  {'leakage':<16} {leakage:>9.3f}")
    print()

    # Sign-off's own figures beside ours. Its clock group holds every cell
    # with a clock on an output; only the total must agree exactly.
    print(f"{'sign-off figure':<24} {'sign-off':>9} {'groups':>9}")
    comparison = [
        ("power_mw", total),
        ("leakage_power_mw", leakage),
        ("macro_power_mw", power["SRAMs"]["total"]),
        ("clock_power_mw", power["clock network"]["total"]),
        ("sequential_power_mw", power["registers"]["total"]),
        ("combinational_power_mw", sum(power[group]["total"] for group in
                                       ("combinational", "hold buffers", "spare cells", "fill and taps"))),
    ]
    for name, ours in comparison:
        if name not in figures:
            raise SystemExit(f"error: {report_path}: no figure {name}")
        print(f"{name:<24} {figures[name]:>9.3f} {ours:>9.3f}")
    print()

    logic = total - power["SRAMs"]["total"]
    print(f"logic power (total less SRAMs) {logic:.3f} mW of {total:.3f} mW")
    if abs(total - figures["power_mw"]) > 1e-6 * figures["power_mw"]:
        print(f"FAIL  groups add up to {total:.6f} mW, sign-off gives {figures['power_mw']:.6f} mW")
        return 1
    print(f"groups add up to sign-off's total of {figures['power_mw']:.3f} mW")
    if arguments.logic_limit_mw is not None:
        verdict = "PASS" if logic <= arguments.logic_limit_mw else "FAIL"
        print(f"{verdict}  logic power {logic:.3f} mW, limit {arguments.logic_limit_mw:.3f} mW")
        if verdict == "FAIL":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
