#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist: length and inversion parity of each chain."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16

SCAN_FLOP = re.compile(r"^SDFH")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def net_name(text):
    """Net name with escapes and spaces taken out, so that every spelling matches."""
    return re.sub(r"\s+", "", text.replace("\\", ""))


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        raise SystemExit(f"{path}: expected exactly one module (a flat netlist)")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    inputs = set()
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = DECLARATION.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if direction == "input":
                name = net_name(name)
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("wire", "module"):
            master, name, connections = match.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections) if net.strip()}
            cells[net_name(name)] = (master, pins)
    return inputs, cells, aliases


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
    return drivers


def trace(net, inputs, cells, aliases, drivers):
    """Walk back from a scan output to the port that feeds its chain."""
    flops = []
    parity = 0
    seen = set()
    while net not in inputs:
        if net in seen:
            return flops, parity, None, f"loop at net {net}"
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return flops, parity, None, f"net {net} has no driver"
        name, master, pin = drivers[net]
        pins = cells[name][1]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            parity ^= 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            parity ^= 1
            net = pins.get("A")
        else:
            return flops, parity, None, f"net {net} is driven by {master} {name}"
        if net is None:
            return flops, parity, None, f"{master} {name} has an open input"
    flops.reverse()
    return flops, parity, net, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    inputs, cells, aliases = read_netlist(arguments.netlist)
    drivers = drivers_of(cells)
    all_scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    spare_flops = {name for name in all_scan_flops if name.startswith(SPARE_PREFIX)}
    scan_flops = all_scan_flops - spare_flops
    errors = []

    # Each chain, backwards from its output
    chains = []
    membership = {}
    for chain in range(CHAIN_COUNT):
        flops, parity, start, problem = trace(f"scan_out[{chain}]", inputs, cells, aliases, drivers)
        if problem:
            errors.append(f"chain {chain}: {problem} after {len(flops)} flops from scan_out[{chain}]")
        elif start != f"scan_in[{chain}]":
            errors.append(f"chain {chain}: scan_out[{chain}] is fed from {start}")
        for flop in flops:
            membership.setdefault(flop, []).append(chain)
        chains.append((len(flops), parity, start, flops))

    # Every scan flop in exactly one chain
    outside = sorted(scan_flops - membership.keys())
    shared = sorted(flop for flop, owners in membership.items() if len(owners) > 1)
    if outside:
        errors.append(f"{len(outside)} scan flops are in no chain, the first {outside[0]}")
    spare_chained = sorted(spare_flops & membership.keys())
    if spare_chained:
        errors.append(f"{len(spare_chained)} spare flops are in a chain, the first {spare_chained[0]}")
    if shared:
        errors.append(f"{len(shared)} scan flops are in more than one chain, the first {shared[0]}")

    # Table for the testbench: {parity, length} per chain, then the flop count
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    table = [f"// scan chains of {arguments.netlist}"]
    report = [f"{'chain':>5} {'flops':>6}  {'parity':<10} {'from':<12} first and last flop"]
    for chain, (length, parity, start, flops) in enumerate(chains):
        table.append(f"{parity:01x}{length:07x}  // chain {chain}")
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        report.append(f"{chain:>5} {length:>6}  {'inverting' if parity else 'true':<10} {start or '-':<12} {ends}")
    table.append(f"{len(scan_flops):08x}  // scan flops in the netlist")
    report.append(f"total {sum(chain[0] for chain in chains):>6}  of {len(scan_flops)} scan flops")
    report.append(f"spare {len(spare_flops):>6}  scan flops of the spare cells, kept out of the chains")
    report.extend(f"error: {error}" for error in errors)
    (out_dir / "scan_chains.hex").write_text("\n".join(table) + "\n")
    (out_dir / "scan_chains.txt").write_text("\n".join(report) + "\n")

    print("\n".join(report))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
