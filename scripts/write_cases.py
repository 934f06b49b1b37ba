#!/usr/bin/env python3
# Writes the case sets from the reference model, or regenerates them aside and compares them with the committed ones

import argparse
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

GENERATORS = ["tests/gen_cases.py", "tests/gen_extra_cases.py"]

# The configuration reset bench's cases serve both levels, so that generator runs once.
SINGLE_GENERATORS = ["tests/gen_reset_cases.py"]

# The part's set keeps the generators' defaults, so its files carry the plain header.
CASE_SETS = [
    [],
    ["--engines", "3", "--id", "0x474D4333", "--out", "tests/cases/vence_gmc_e3"],
]

CASES = "tests/cases"
TIMEOUT = 300


def generate(root):
    # The runs write separate files, so they go side by side.
    jobs = [(generator, options) for options in CASE_SETS for generator in GENERATORS]
    jobs += [(generator, []) for generator in SINGLE_GENERATORS]
    runs = []
    for generator, options in jobs:
        command = [sys.executable, str(root / generator)] + options
        runs.append((" ".join([generator] + options),
                     subprocess.Popen(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                      text=True)))
    failures = []
    outputs = []
    deadline = time.monotonic() + TIMEOUT
    for name, process in runs:
        try:
            output, _ = process.communicate(timeout=max(1, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.communicate()
            failures.append(f"{name}: stopped after {TIMEOUT} s")
            continue
        if process.returncode != 0:
            excerpt = "\n".join(output.strip().splitlines()[-10:])
            failures.append(f"{name}: exit {process.returncode}\n{excerpt}")
        outputs.append(output)
    return failures, outputs


def scratch_copy(scratch):
    # The generators find the model and their case folder from their own place, so a copy of the
    # sources writes into the copy and keeps the committed header lines.
    ignore = shutil.ignore_patterns("__pycache__", "*.pyc")
    shutil.copytree(ROOT / "model", scratch / "model", ignore=ignore)
    shutil.copytree(ROOT / "tests", scratch / "tests",
                    ignore=lambda folder, names: ignore(folder, names)
                    | ({"cases"} if Path(folder) == ROOT / "tests" else set()))


def files_under(folder):
    return {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file()}


def first_difference(committed, generated):
    old = committed.read_bytes().splitlines()
    new = generated.read_bytes().splitlines()
    for number, (line, fresh) in enumerate(zip(old, new), 1):
        if line != fresh:
            return f"line {number}: {line[:60].decode(errors='replace')!r}, generated " \
                   f"{fresh[:60].decode(errors='replace')!r}"
    if len(old) != len(new):
        return f"{len(old)} lines, generated {len(new)}"
    return "line endings"


def compare(committed, generated):
    problems = []
    old = files_under(committed)
    new = files_under(generated)
    for name in sorted(new - old):
        problems.append(f"{CASES}/{name}: generated but not committed")
    for name in sorted(old - new):
        problems.append(f"{CASES}/{name}: committed but not generated")
    for name in sorted(old & new):
        if (committed / name).read_bytes() != (generated / name).read_bytes():
            problems.append(f"{CASES}/{name}: differs, " + first_difference(committed / name, generated / name))
    return problems, len(old & new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a scratch folder and compare with the committed cases, writing nothing")
    options = parser.parse_args()

    start = time.monotonic()
    if not options.check:
        failures, outputs = generate(ROOT)
        print("".join(outputs), end="")
        for failure in failures:
            print("cases: " + failure)
        return 1 if failures else 0

    with tempfile.TemporaryDirectory(prefix="cases-check.") as folder:
        scratch = Path(folder)
        scratch_copy(scratch)
        problems, _ = generate(scratch)
        compared = 0
        if not problems:
            problems, compared = compare(ROOT / CASES, scratch / CASES)
    seconds = time.monotonic() - start
    for problem in problems:
        print("cases-check: " + problem)
    if problems:
        print(f"cases-check: FAIL ({len(problems)} wrong, {seconds:.0f} s)")
        return 1
    sets = len(CASE_SETS) + len(SINGLE_GENERATORS)
    print(f"cases-check: PASS ({compared} files of {sets} case sets regenerate byte for byte, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
