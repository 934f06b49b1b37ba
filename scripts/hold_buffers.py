#!/usr/bin/env python3
"""Hold buffers of a routed database by the mode that added them and by the
class of endpoint that they delay, with the clock skew of those paths."""

import argparse
import re
import statistics
import sys
from pathlib import Path

from scan_chains import read_netlist

# Stages in flow order, and the mode whose hold each one repairs
STAGES = (("cts", "func"), ("route", "func"), ("eco", "func"), ("hold_shift", "shift"), ("hold_capture", "capture"))
MODES = ("func", "shift", "capture")

SRAM_PINS = (("addr_in", "SRAM address"), ("wd_in", "SRAM data"), ("we_in", "SRAM enable"), ("ce_in", "SRAM enable"))
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")


def fail(message):
    raise SystemExit(f"error: {message}")


def read_tsv(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: unexpected header")
    if lines[-1] != f"end\t{len(lines) - 2}":
        fail(f"{path}: no closing row count, so the table may be cut short")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def hold_instances(def_path):
    """Names of the hold buffers in a stage's DEF."""
    if not def_path.is_file():
        fail(f"{def_path} is missing")
    names = set()
    inside = False
    ended = False
    with def_path.open() as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("hold"):
                    names.add(match.group(1).replace("\\", ""))
    if not ended:
        fail(f"{def_path}: no complete COMPONENTS section")
    return names


def flop_count(netlist):
    """Flip-flops of a final netlist, spares left out."""
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    _, cells, _ = read_netlist(netlist)
    flops = sum(1 for name, (master, _) in cells.items()
                if REGISTER.match(master) and not name.startswith("spare_"))
    if not flops:
        fail(f"{netlist} has no flip-flops")
    return flops


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("u_lane[") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def endpoint_class(pin, worst):
    """Class of an endpoint, from its pin and the start of its worst path."""
    if "/" not in pin or "/" not in worst["startpoint"]:
        return "port"
    instance, pin_name = pin.rsplit("/", 1)
    for prefix, name in SRAM_PINS:
        if pin_name.startswith(prefix):
            return name
    if pin_name == "SI":
        return "scan input"
    if pin_name == "D":
        return f"register D, {unit_of(instance)}"
    return None


def worst_by_endpoint(rows):
    worst = {}
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
            row["skew"] = float(row["capture_ps"]) - float(row["launch_ps"])
            row["crpr"] = 0.0 - float(row["crpr_ps"])
        except ValueError:
            fail(f"unparsed figures for {row['endpoint']}")
        if row["endpoint"] not in worst or row["slack"] < worst[row["endpoint"]]["slack"]:
            worst[row["endpoint"]] = row
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", help="folder of hold_buffers_MODE.tsv and hold_endpoints_MODE.tsv")
    parser.add_argument("build_dir", help="build folder with the stage DEFs")
    parser.add_argument("--cell-limit", type=float, help="fail if there are more hold cells than this")
    parser.add_argument("--area-limit", type=float, help="fail if the hold cells take more um2 than this")
    parser.add_argument("--limit-flops", type=int,
                        help="the limits hold for this many flops and scale with the flops of build_dir/final.v")
    arguments = parser.parse_args()
    report_dir = Path(arguments.report_dir)
    build_dir = Path(arguments.build_dir)

    buffers = {}
    endpoints = {}
    for mode in MODES:
        buffers[mode] = {row["buffer"]: row for row in read_tsv(
            report_dir / f"hold_buffers_{mode}.tsv", ["buffer", "master", "area_um2", "loads", "endpoints"])}
        endpoints[mode] = worst_by_endpoint(read_tsv(
            report_dir / f"hold_endpoints_{mode}.tsv",
            ["endpoint", "role", "port", "slack_ps", "startpoint", "launch_clock", "capture_clock", "launch_ps",
             "capture_ps", "crpr_ps"]))
    final = buffers["func"]
    for mode in MODES[1:]:
        if buffers[mode].keys() != final.keys():
            fail(f"hold_buffers_{mode}.tsv lists other buffers than hold_buffers_func.tsv")

    # Mode of each buffer: the first stage that holds it
    added_by = {}
    added_per_stage = {}
    present_before = set()
    removed = 0
    for stage, mode in STAGES:
        names = hold_instances(build_dir / f"{stage}.def")
        removed += len(present_before - names)
        added_per_stage[stage] = len(names - present_before)
        for name in names - present_before:
            added_by.setdefault(name, mode)
        present_before = names
    if final.keys() - present_before:
        fail(f"{len(final.keys() - present_before)} hold buffers of the final layout are not in hold_capture.def")
    if final.keys() != hold_instances(build_dir / "final.def"):
        fail("the hold buffers of final.def are not those of the tables")

    # Class of each buffer: the endpoint of the worst path among those it reaches
    table = {}
    masters = {}
    skews = {}
    mixed = 0
    for name, row in sorted(final.items()):
        mode = added_by.get(name)
        if mode is None:
            fail(f"{name} is in no stage database")
        row = buffers[mode][name]
        reached = row["endpoints"].split()
        if not reached:
            fail(f"{name} reaches no endpoint")
        timed = [endpoints[mode][pin] for pin in reached if pin in endpoints[mode]]
        if not timed:
            fail(f"{name}: none of {' '.join(reached)} has a hold path in {mode}")
        worst = min(timed, key=lambda entry: entry["slack"])
        kind = endpoint_class(worst["endpoint"], worst)
        if kind is None:
            fail(f"{name}: no class for endpoint {worst['endpoint']}")
        if len({endpoint_class(entry["endpoint"], entry) for entry in timed}) > 1:
            mixed += 1
        area = float(row["area_um2"])
        master = re.sub(r"_ASAP7_75t_\w+$", "", row["master"])
        for key, store in ((kind, table), (master, masters)):
            entry = store.setdefault(key, {mode: [0, 0.0] for mode in MODES})
            entry[mode][0] += 1
            entry[mode][1] += area
        skews.setdefault(kind, {})[(mode, worst["endpoint"])] = (worst["skew"], worst["crpr"])

    def print_counts(title, store, order):
        print(f"{title:<32}" + "".join(f"{mode:>16}" for mode in MODES) + f"{'all':>16}")
        totals = {mode: [0, 0.0] for mode in MODES}
        for key in order:
            entry = store[key]
            cells = []
            for mode in MODES:
                totals[mode][0] += entry[mode][0]
                totals[mode][1] += entry[mode][1]
                cells.append(f"{entry[mode][0]:>7} {entry[mode][1]:>8.1f}")
            count = sum(entry[mode][0] for mode in MODES)
            area = sum(entry[mode][1] for mode in MODES)
            print(f"{key:<32}" + "".join(cells) + f"{count:>7} {area:>8.1f}")
        print(f"{'all':<32}" + "".join(f"{totals[mode][0]:>7} {totals[mode][1]:>8.1f}" for mode in MODES)
              + f"{sum(total[0] for total in totals.values()):>7} {sum(total[1] for total in totals.values()):>8.1f}")
        print()

    order = sorted(table, key=lambda key: (-sum(table[key][mode][0] for mode in MODES), key))
    print(f"hold buffers of {build_dir}: cells and um2 by class and mode")
    print_counts("class", table, order)
    print_counts("master", masters, sorted(masters))
    print("added per stage: " + ", ".join(f"{stage} {count}" for stage, count in added_per_stage.items()))
    print(f"{mixed} buffers reach endpoints of more than one class and are counted by the worst; "
          f"{removed} hold buffers left the layout after the stage that added them")
    print()

    # Launch arrivals are early and capture arrivals late, each with its
    # derate, so the skew holds the derate of the clock path; the common
    # path's share of it comes back as the CRPR credit beside it.
    print("clock skew of the repaired paths at FF (capture minus launch arrival, ps), one per endpoint and mode")
    print(f"{'class':<32} {'paths':>6} {'median':>8} {'min':>8} {'max':>8} {'CRPR credit':>12}")
    for key in order:
        values = [skew for skew, _ in skews[key].values()]
        credits = [crpr for _, crpr in skews[key].values()]
        print(f"{key:<32} {len(values):>6} {statistics.median(values):>8.1f} {min(values):>8.1f} {max(values):>8.1f} "
              f"{statistics.median(credits):>12.1f}")

    cells = sum(entry[mode][0] for entry in table.values() for mode in MODES)
    area = sum(entry[mode][1] for entry in table.values() for mode in MODES)
    cell_limit = arguments.cell_limit
    area_limit = arguments.area_limit
    scaling = ""
    if arguments.limit_flops is not None:
        flops = flop_count(build_dir / "final.v")
        scale = flops / arguments.limit_flops
        scaling = f" ({flops} flops, the limits scaled by {flops} / {arguments.limit_flops})"
        cell_limit = None if cell_limit is None else cell_limit * scale
        area_limit = None if area_limit is None else area_limit * scale
    failed = False
    if cell_limit is not None:
        verdict = "PASS" if cells <= cell_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {cells} hold cells, limit {cell_limit:.0f}{scaling}")
    if area_limit is not None:
        verdict = "PASS" if area <= area_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {area:.1f} um2 of hold cells, limit {area_limit:.1f} um2{scaling}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
