#!/usr/bin/env python3
# Case files of every testbench run: present, not empty, and in the folder that the testbench reads

import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def descriptions():
    # design descriptions, then the extra runs of each sign-off configuration on its design's folders
    benches = []
    for path in [ROOT / "design.json"] + sorted((ROOT / "designs").glob("*.json")):
        bench = json.loads(path.read_text())["bench"]
        benches.append((path.relative_to(ROOT).as_posix(), bench))
    for path in sorted((ROOT / "signoff").glob("*.toml")):
        configuration = tomllib.loads(path.read_text())
        if "design" not in configuration:
            continue
        data = json.loads((ROOT / configuration["design"]).read_text())["bench"]["data"]
        for extra in configuration.get("extra_bench", []):
            label = "%s extra_bench %s" % (path.relative_to(ROOT).as_posix(), extra["top"])
            benches.append((label, dict(extra, data=data)))
    return benches


def source_text(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def testbench(bench, problems, label):
    pattern = re.compile(r"^\s*module\s+%s\b" % re.escape(bench["top"]), re.M)
    for name in bench["files"]:
        path = ROOT / name
        if not path.is_file():
            problems.append(f"{label}: {name} is missing")
            continue
        text = source_text(path)
        if pattern.search(text):
            return name, text
    problems.append(f"{label}: no file of the bench holds module {bench['top']}")
    return None, None


def memory_files(name, text, problems, label):
    # Each $readmemh names its file by a string, or by $sformatf of one string with the run's name.
    # Anything else can't be followed, so it fails.
    test = re.search(r'\$value\$plusargs\s*\(\s*"test=%s"\s*,\s*(\w+)\s*\)', text)
    if not test:
        problems.append(f"{label}: {name} reads no +test")
        return None, None, []
    variable = test.group(1)
    default = re.search(r'\$value\$plusargs\s*\(\s*"test=%s"\s*,\s*%s\s*\)\s*\)\s*begin\s*%s\s*=\s*"([^"]+)"'
                        % (variable, variable, variable), text)
    files = []
    for call in re.finditer(r"\$readmem[hb]\s*\(", text):
        line = text.count("\n", 0, call.start()) + 1
        rest = text[call.end():]
        plain = re.match(r'\s*"([^"]+)"\s*,', rest)
        formatted = re.match(r'\s*\$sformatf\s*\(\s*"([^"]+)"\s*,\s*(\w+)\s*\)\s*,', rest)
        if plain:
            files.append((line, plain.group(1)))
        elif formatted and formatted.group(2) == variable and formatted.group(1).count("%s") == 1:
            files.append((line, formatted.group(1)))
        else:
            problems.append(f"{label}: {name} line {line}: can't tell which file $readmem reads")
    if not any("%s" in path for _, path in files):
        problems.append(f"{label}: {name} reads no file named after the run")
    return variable, default.group(1) if default else None, files


def data_words(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    return len(re.findall(r"(?<![@\w])[0-9a-fA-FxXzZ_]+\b", text))


def check_file(path_text, where, problems):
    path = ROOT / path_text
    if not path.is_file():
        problems.append(f"{where}: {path_text} is missing")
        return
    if path.stat().st_size == 0:
        problems.append(f"{where}: {path_text} is empty")
        return

    # An empty command memory reads as the end command, so the run would pass. A pixel file
    # may hold no pixels (a register run sends none).
    if path.suffix != ".pix" and data_words(path) == 0:
        problems.append(f"{where}: {path_text} holds no data")


def check_folders(label, name, files, data, problems):
    # A folder that the bench description does not name, or that is not there, fails once.
    good = True
    for line, path_text in files:
        folder = path_text.rsplit("/", 1)[0] if "/" in path_text else "."
        if not any((folder + "/").startswith(entry.rstrip("/") + "/") for entry in data or []):
            problems.append(f"{label}: {name} line {line} reads from {folder}/, outside the bench's data "
                            f"folders ({', '.join(data or [])})")
            good = False
        if not (ROOT / folder).is_dir():
            problems.append(f"{label}: {name} line {line} reads from {folder}/, which is missing")
            good = False
    return good


def main():
    problems = []
    runs = 0
    seen = set()
    benches = descriptions()
    for label, bench in benches:
        name, text = testbench(bench, problems, label)
        if text is None:
            continue
        variable, default, files = memory_files(name, text, problems, label)
        if variable is None or not check_folders(label, name, files, bench["data"], problems):
            continue
        for plusargs in bench["plusargs"]:
            runs += 1
            given = re.search(r"\+test=(\S+)", plusargs)
            run = given.group(1) if given else default
            if run is None:
                problems.append(f"{label}: run '{plusargs}' names no test and {name} has no default")
                continue
            for _, path_text in files:
                path_text = path_text.replace("%s", run)
                if (label, path_text) not in seen:
                    seen.add((label, path_text))
                    check_file(path_text, f"{label} +test={run}", problems)

    for problem in problems:
        print("case-files: " + problem)
    if problems:
        print(f"case-files: FAIL ({len(problems)} wrong)")
        return 1
    print(f"case-files: PASS ({runs} runs of {len(benches)} benches, {len({path for _, path in seen})} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
