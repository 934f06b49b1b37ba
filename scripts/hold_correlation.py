#!/usr/bin/env python3
"""Hold slack per endpoint at the fast corner, the router's own timing
against sign-off's, in one mode."""

import argparse
import statistics
import sys
from pathlib import Path

THRESHOLDS_PS = (1.0, 2.0, 4.0)
BANDS_PS = ((None, 20.0), (20.0, 50.0), (50.0, 100.0), (100.0, None))


def fail(message):
    raise SystemExit(f"error: {message}")


def flow_slacks(path):
    """Worst hold slack in ps of each register and macro endpoint."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("endpoint\trole\tport\tslack_ps\t"):
        fail(f"{path}: unexpected header")
    if lines[-1] != f"end\t{len(lines) - 2}":
        fail(f"{path}: no closing row count, so the table may be cut short")
    slacks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 10:
            fail(f"{path}:{number}: {len(fields)} fields, expected 10")
        if fields[1] != "hold":
            continue
        try:
            slack = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack {fields[3]}")
        slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    return slacks


def signoff_slacks(path):
    """The same from sign-off's timing facts, whose slacks are in ns."""
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "worst" and fields[1:2] == ["min"]:
            worst = number
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: {len(fields)} fields, expected 7")
        try:
            slack = float(fields[4]) * 1e3
        except ValueError:
            fail(f"{path}:{number}: unparsed slack {fields[4]}")
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    # The worst line follows the hold rows, so a file cut short lacks it.
    if worst is None:
        fail(f"{path}: no line 'worst min', so the hold rows may be cut short")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="hold_endpoints_MODE.tsv of report_hold_paths.tcl")
    parser.add_argument("signoff", help="timing/MODE/FF/sta.tsv of a sign-off run")
    parser.add_argument("--label", default="")
    parser.add_argument("--repair-target", type=float,
                        help="the flow's hold repair target in ps; with --keep, the check fails when it leaves less")
    parser.add_argument("--keep", type=float, help="hold in ps that sign-off must keep")
    arguments = parser.parse_args()

    flow = flow_slacks(Path(arguments.flow))
    signoff = signoff_slacks(Path(arguments.signoff))
    if not flow or not signoff:
        fail("no hold endpoints in " + (arguments.flow if not flow else arguments.signoff))
    only_flow = sorted(flow.keys() - signoff.keys())
    only_signoff = sorted(signoff.keys() - flow.keys())
    if only_flow or only_signoff:
        fail(f"endpoints differ: {len(only_flow)} only in the flow's timing (first {only_flow[:1]}), "
             f"{len(only_signoff)} only in sign-off's (first {only_signoff[:1]})")

    # Positive: the flow reads more hold than sign-off
    differences = sorted((flow[pin] - signoff[pin], pin) for pin in flow)
    values = [difference for difference, _ in differences]
    print(f"hold slack at FF, flow minus sign-off{', ' + arguments.label if arguments.label else ''}: "
          f"{len(values)} endpoints")
    print(f"  worst hold: flow {min(flow.values()):.2f} ps, sign-off {min(signoff.values()):.2f} ps")
    deciles = statistics.quantiles(values, n=100, method="inclusive")
    print("  distribution (ps): " + ", ".join(
        f"{label} {value:+.2f}" for label, value in (("min", values[0]), ("1%", deciles[0]), ("10%", deciles[9]),
                                                    ("median", statistics.median(values)), ("90%", deciles[89]),
                                                    ("99%", deciles[98]), ("max", values[-1]))))
    print(f"  mean {statistics.fmean(values):+.2f} ps")
    for threshold in THRESHOLDS_PS:
        over = sum(1 for value in values if abs(value) > threshold)
        better = sum(1 for value in values if value > threshold)
        print(f"  differ by more than {threshold:.0f} ps: {over} ({better} with the flow reading more hold)")
    difference, pin = differences[-1]
    print(f"  flow most optimistic: {difference:+.2f} ps at {pin} (flow {flow[pin]:.2f}, sign-off {signoff[pin]:.2f})")
    difference, pin = differences[0]
    print(f"  flow most pessimistic: {difference:+.2f} ps at {pin} (flow {flow[pin]:.2f}, sign-off {signoff[pin]:.2f})")

    pin = min(signoff, key=signoff.get)
    print(f"  at sign-off's worst endpoint {pin}: flow {flow[pin]:.2f}, sign-off {signoff[pin]:.2f} ps")
    print()

    # The repair acts only on endpoints near its target, so the difference
    # is also given by sign-off's slack.
    print(f"  {'sign-off hold (ps)':<20} {'endpoints':>9} {'median':>8} {'flow most optimistic':>22}  endpoint")
    near = None
    for low, high in BANDS_PS:
        band = [(flow[pin] - signoff[pin], pin) for pin in flow
                if (low is None or signoff[pin] >= low) and (high is None or signoff[pin] < high)]
        label = f"under {high:.0f}" if low is None else (f"{low:.0f} and over" if high is None else f"{low:.0f} to {high:.0f}")
        if not band:
            print(f"  {label:<20} {0:>9}")
            continue
        difference, pin = max(band)
        if low is None:
            near = (difference, pin, len(band))
        print(f"  {label:<20} {len(band):>9} {statistics.median(value for value, _ in band):>+8.2f} "
              f"{difference:>+22.2f}  {pin}")
    print(f"flow reads hold at most {max(values[-1], 0.0):.2f} ps better than sign-off")

    # The repair leaves an endpoint at its target by the flow's timing, so
    # sign-off keeps the target less the flow's most optimistic reading among
    # the endpoints within reach of the repair.
    if arguments.repair_target is None and arguments.keep is None:
        return 0
    if arguments.repair_target is None or arguments.keep is None:
        fail("--repair-target and --keep go together")
    if near is None:
        fail(f"no endpoint under {BANDS_PS[0][1]:.0f} ps at sign-off, so the repair target is not measured")
    difference, pin, count = near
    left = arguments.repair_target - max(difference, 0.0)
    verdict = "PASS" if left >= arguments.keep else "FAIL"
    print(f"{verdict}  repair target {arguments.repair_target:.2f} ps less {max(difference, 0.0):.2f} ps "
          f"(at {pin}, of {count} endpoints under {BANDS_PS[0][1]:.0f} ps) leaves {left:.2f} ps at sign-off, "
          f"against {arguments.keep:.2f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
