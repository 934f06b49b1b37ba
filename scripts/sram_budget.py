#!/usr/bin/env python3
"""SRAM budget of a level's configurations, from the slack tables of
report_sram_budget.tcl, against the figures that the integration notes
state (make sram-budget)."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
GROUPS = ("rd_out", "addr_in", "wd_in", "we_in", "ce_in")
FIELDS = {"instances": 3, "worst": 9, "view": 5, "confirm": 7, "ratio": 6}

# The four figures of a budget: the corner that times it, the kind of the
# macro's figure, whether a larger figure is worse (so the budget is a
# most) and the heading in the integration notes
FIGURES = (
    ("clock to output at SS, at most", "SS", "rd_out", "most"),
    ("setup at SS, at most", "SS", "inputs", "most"),
    ("hold at FF, at most", "FF", "inputs", "most"),
    ("clock to output at FF, at least", "FF", "rd_out", "least"),
)
NOTES_HEADER = ["configuration", "macro", "clock to output SS", "setup SS", "hold FF", "clock to output FF"]
NOTES_SECTION = "Memories"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"FAIL  {where}: unparsed number {text!r}")


def read_session(path):
    """Rows of one session's table, checked for shape and row count."""
    if not path.is_file():
        raise SystemExit(f"FAIL  {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"end\t\d+", lines[-1]) or int(lines[-1].split("\t")[1]) != len(lines) - 1:
        raise SystemExit(f"FAIL  {path}: no closing row count, or the wrong one, so the table may be cut short")
    rows = []
    for number_, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise SystemExit(f"FAIL  {path}:{number_}: unparsed line {line!r}")
        rows.append(fields)
    return rows


def session(path, corner):
    """Worst slack, macro figure, budget confirmation and ratio slacks by
    macro type and group."""
    table = {}
    where = str(path)
    for fields in read_session(path):
        kind, macro = fields[0], fields[1]
        entry = table.setdefault(macro, {"worst": {}, "view": {}, "confirm": {}, "ratio": {}})
        if kind == "instances":
            entry["instances"] = int(number(fields[2], where))
        elif kind == "worst":
            group, check = fields[2], fields[3]
            if check != ("setup" if corner == "SS" else "hold"):
                raise SystemExit(f"FAIL  {where}: {check} row in a table of {corner}")
            count = int(number(fields[6], where))
            if count == 0:
                entry["worst"][group] = None
                continue
            entry["worst"][group] = {"slack": number(fields[4], where), "view": number(fields[5], where),
                                     "count": count, "start": fields[7], "end": fields[8]}
        elif kind == "view":
            entry["view"][fields[2]] = (number(fields[3], where), number(fields[4], where))
        elif kind == "confirm":
            entry["confirm"][fields[2]] = (number(fields[4], where), number(fields[5], where),
                                           number(fields[6], where))
        elif kind == "ratio":
            entry["ratio"][fields[2], number(fields[4], where)] = number(fields[5], where)
    return table


def stated_budgets(notes):
    """The budget table of the notes' section on the memories."""
    if not notes.is_file():
        raise SystemExit(f"FAIL  {notes} is missing")
    lines = notes.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines[:-1])
                     if line.strip() == NOTES_SECTION and re.fullmatch(r"=+", lines[index + 1].strip()))
    except StopIteration:
        raise SystemExit(f"FAIL  {notes}: no section {NOTES_SECTION}")
    rules = [index for index in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    header = None
    for first, second in zip(rules, rules[1:]):
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[first])]
        cells = [lines[first + 1][begin:end if index + 1 < len(columns) else None].strip()
                 for index, (begin, end) in enumerate(columns)]
        if second == first + 2 and cells == NOTES_HEADER:
            header = (columns, second)
            break
    if header is None:
        raise SystemExit(f"FAIL  {notes}: section {NOTES_SECTION} has no table headed {' | '.join(NOTES_HEADER)}")
    columns, body = header
    stated = {}
    for index in range(body + 1, len(lines)):
        line = lines[index]
        if re.fullmatch(r"=+( +=+)+", line):
            break
        if not line.strip():
            raise SystemExit(f"FAIL  {notes}:{index + 1}: blank line inside the budget table")
        cells = [line[begin:end if position + 1 < len(columns) else None].strip()
                 for position, (begin, end) in enumerate(columns)]
        configuration, macro = cells[0].strip("`"), cells[1].strip("`")
        figures = [number(cell.removesuffix(" ps"), f"{notes}:{index + 1}") for cell in cells[2:]]
        stated[configuration, macro] = figures
    else:
        raise SystemExit(f"FAIL  {notes}: the budget table has no closing rule")
    return stated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of CONFIGURATION/MODE_CORNER.tsv tables")
    parser.add_argument("--configurations", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--notes", type=Path, required=True, help="the integration notes")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="how near zero the slack at the budget must come")
    arguments = parser.parse_args()

    # Without the stated figures the measured ones are still printed.
    try:
        stated = stated_budgets(arguments.notes)
    except SystemExit as error:
        fail(str(error).removeprefix("FAIL  "))
        stated = {}
    budgets = []
    ratios = []
    groups_seen = []
    for configuration in arguments.configurations:
        tables = {(mode, corner): session(arguments.folder / configuration / f"{mode}_{corner}.tsv", corner)
                  for mode in arguments.modes for corner in CORNERS}
        macros = sorted({macro for table in tables.values() for macro in table})
        if not macros:
            raise SystemExit(f"FAIL  {configuration}: no macro in its tables")
        for macro in macros:
            for (mode, corner), table in tables.items():
                if macro not in table or "instances" not in table[macro]:
                    fail(f"{configuration} {mode} {corner}: no rows of {macro}")
                    continue
                for group in GROUPS:
                    if group not in table[macro]["worst"]:
                        fail(f"{configuration} {mode} {corner} {macro}: no row of pin group {group}")
                    elif table[macro]["worst"][group] is None:
                        fail(f"{configuration} {mode} {corner} {macro}: no path of pin group {group}")
            for label, corner, pins, sense in FIGURES:
                candidates = []
                for mode in arguments.modes:
                    entry = tables[mode, corner].get(macro)
                    if not entry:
                        continue
                    for group, worst in entry["worst"].items():
                        if worst is None or (group == "rd_out") != (pins == "rd_out"):
                            continue
                        figure = worst["view"] - worst["slack"] if sense == "least" else worst["view"] + worst["slack"]
                        candidates.append((figure, mode, group, worst, entry["confirm"].get(group)))
                        groups_seen.append((configuration, macro, corner, mode, group, worst))
                if not candidates:
                    fail(f"{configuration} {macro}: no path for {label}")
                    continue
                figure, mode, group, worst, confirm = (max if sense == "least" else min)(candidates,
                                                                                            key=lambda item: item[0])
                budget = max(figure, 0.0) if sense == "least" else figure
                if confirm is None:
                    fail(f"{configuration} {macro} {label}: no confirmation row in {mode} {corner}")
                    confirm_slack = math.nan
                else:
                    confirm_budget, derate, confirm_slack = confirm
                    if abs(confirm_budget - figure) > 0.01:
                        fail(f"{configuration} {macro} {label}: {mode} {corner} confirmed {confirm_budget:.3f} ps, "
                             f"not the budget {figure:.3f} ps")
                    near = confirm_slack >= -arguments.tolerance_ps if figure < 0 else \
                        abs(confirm_slack) <= arguments.tolerance_ps
                    if not near:
                        fail(f"{configuration} {macro} {label}: slack {confirm_slack:+.3f} ps at the budget "
                             f"({mode} {corner} {group}), not within {arguments.tolerance_ps} ps of zero")
                key = (configuration, macro)
                promise = stated.get(key)
                index = [item[0] for item in FIGURES].index(label)
                if promise is None:
                    fail(f"{configuration} {macro}: no stated budget in {arguments.notes}")
                    verdict = "none stated"
                else:
                    value = promise[index]
                    short = budget < value if sense == "most" else budget > value
                    verdict = "FAIL" if short else "PASS"
                    if short:
                        fail(f"{configuration} {macro} {label}: {budget:.1f} ps, the notes state {value:g} ps")
                budgets.append((configuration, macro, label, worst["view"], budget, promise[index] if promise else None,
                                verdict, mode, group, worst, confirm_slack))
            for mode in arguments.modes:
                for corner in CORNERS:
                    entry = tables[mode, corner].get(macro)
                    if not entry:
                        continue
                    for (group, derate), slack in entry["ratio"].items():
                        ratios.append((configuration, macro, corner, derate, mode, group, slack))

    print(f"SRAM budget in ps, {', '.join(arguments.configurations)} (modes {', '.join(arguments.modes)}); "
          "the view is the macro's figure as the constraints derate it")
    print(f"{'configuration':<15} {'macro':<16} {'figure':<32} {'view':>7} {'budget':>8} {'stated':>7} "
          f"{'':<5} {'mode':<8} {'group':<8} {'at zero':>8}  worst path")
    for configuration, macro, label, view, budget, value, verdict, mode, group, worst, confirm_slack in budgets:
        stated_text = f"{value:g}" if value is not None else "-"
        print(f"{configuration:<15} {macro:<16} {label:<32} {view:>7.1f} {budget:>8.2f} {stated_text:>7} "
              f"{verdict:<5} {mode:<8} {group:<8} {confirm_slack:>+8.3f}  {worst['start']} -> {worst['end']}")
    print()
    print("Worst slack in ps by pin group, over the modes")
    print(f"{'configuration':<15} {'macro':<16} {'corner':<6} {'group':<8} {'slack':>8} {'paths':>6} {'mode':<8}  path")
    worst_groups = {}
    for configuration, macro, corner, mode, group, worst in groups_seen:
        key = (configuration, macro, corner, group)
        if key not in worst_groups or worst["slack"] < worst_groups[key][1]["slack"]:
            worst_groups[key] = (mode, worst)
    for (configuration, macro, corner, group), (mode, worst) in worst_groups.items():
        print(f"{configuration:<15} {macro:<16} {corner:<6} {group:<8} {worst['slack']:>8.1f} {worst['count']:>6} "
              f"{mode:<8}  {worst['start']} -> {worst['end']}")
    print()
    print("Worst slack in ps at macro derates from the cells' corner ratios (SS: clock to output and setup,"
          " late; FF: clock to output, early)")
    worst_ratio = {}
    for configuration, macro, corner, derate, mode, group, slack in ratios:
        pins = "rd_out" if group == "rd_out" else "inputs"
        key = (configuration, macro, corner, derate, pins)
        if key not in worst_ratio or slack < worst_ratio[key][0]:
            worst_ratio[key] = (slack, mode, group)
    print(f"{'configuration':<15} {'macro':<16} {'corner':<6} {'derate':>6} {'pins':<7} {'slack':>8} {'mode':<8} group")
    for (configuration, macro, corner, derate, pins), (slack, mode, group) in sorted(worst_ratio.items()):
        print(f"{configuration:<15} {macro:<16} {corner:<6} {derate:>6.2f} {pins:<7} {slack:>8.1f} {mode:<8} {group}")
        if slack < 0:
            print(f"  note: {configuration} {macro} misses at a derate of {derate:.2f} by {-slack:.1f} ps")
    print("The macros have no write mask pin, so there is no mask group.")
    print()
    if failures:
        print(f"SRAM BUDGET FAILED ({len(failures)})")
        return 1
    print("SRAM BUDGET PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
