#!/usr/bin/env python3
"""Planted-fault check.

draw: pick lines at random and a fault for each from a fixed list of operators,
      and append them to the table (rows are never rewritten).
run:  apply each row to a copy of the tree, run the check of its area, and
      require that the check fails.
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.tsv")
RETIRED = os.path.join(ROOT, "tests", "mutants", "retired.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]

# checks by area
CHECKS = {
    "rtl/link/": "bash tb/unit/link/run.sh",
    "rtl/core/": "bash tb/unit/core/run.sh",
    "rtl/tracker/": "bash tb/unit/tracker/run.sh",
    "rtl/host/": "bash tb/unit/host/run.sh",
    "rtl/capture/": "bash tb/unit/capture/run.sh",
    "constraints/": "python3 flow/pinplan.py --check constraints/tpa.lpf",
    # Regenerate first, so that the LPF and the document match the planted
    # generator and only the rules can catch the fault.
    "flow/pinplan.py": "python3 flow/pinplan.py && python3 flow/pinplan.py --check constraints/tpa.lpf",
}

# fixed operator list: name, pattern, replacement
RTL_OPERATORS = [
    ("eq-to-ne", r"(?<![=!<>])==(?!=)", "!="),
    ("ne-to-eq", r"!=(?!=)", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-to-minus", r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    ("minus-to-plus", r"(?<=\w|\)|\]) - (?=\w|\()", " + "),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("lt-to-ge", r"(?<=\s)<(?=\s)", ">="),
    ("gt-to-le", r"(?<=\s)>(?=\s)", "<="),
]
LPF_OPERATORS = [
    ("lvds-to-lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos33-to-25", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    ("drop-termination", r"DIFFRESISTOR=100", "DIFFRESISTOR=OFF"),
    ("halve-frequency", r"FREQUENCY (PORT|NET) (\"?[\w\[\]]+\"?) ([0-9.]+) MHZ",
     None),
]
# pin-plan settings and pin choices of the generator
FLOW_OPERATORS = [
    ("lvcmos33-to-25", r'\("IO_TYPE", "LVCMOS33"\)', '("IO_TYPE", "LVCMOS25")'),
    ("lvds-to-lvcmos25", r'\("IO_TYPE", "LVDS"\)', '("IO_TYPE", "LVCMOS25")'),
    ("drop-termination", r'\("DIFFRESISTOR", "100"\)', '("DIFFRESISTOR", "OFF")'),
    ("pclk-pin-0-to-1", r'f"PCLKT\{bank\}_0"', 'f"PCLKT{bank}_1"'),
    ("pll-input-ulc-to-urc", r'"ULC_GPLL1T_IN"', '"URC_GPLL1T_IN"'),
    ("bank0-vccio-to-25", r'\b0: "3\.3"', '0: "2.5"'),
]


def area_of(path):
    for prefix, check in CHECKS.items():
        if path.startswith(prefix):
            return check
    return None


def operators_of(path):
    if path.endswith(".lpf"):
        return LPF_OPERATORS, "//"
    if path.endswith(".py"):
        return FLOW_OPERATORS, "  #"
    return RTL_OPERATORS, "//"


def candidate_lines(path):
    lines = open(os.path.join(ROOT, path)).read().split("\n")
    operators, marker = operators_of(path)
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        code = text.split(marker)[0]
        for name, pattern, _ in operators:
            if re.search(pattern, code):
                yield number, text, name


def mutate(text, operator, path):
    operators, marker = operators_of(path)
    for name, pattern, replacement in operators:
        if name != operator:
            continue
        code, sep, comment = text.partition(marker)
        if name == "halve-frequency":
            def halve(match):
                value = float(match.group(3)) / 2
                return f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHZ"
            new = re.sub(pattern, halve, code, count=1)
        else:
            new = re.sub(pattern, replacement, code, count=1)
        return new + sep + comment
    raise SystemExit(f"mutants: unknown operator {operator}")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")),
            delimiter="\t")]
    for row in rows:
        missing = [field for field in FIELDS if row.get(field) in (None, "")]
        if missing:
            raise SystemExit(f"mutants: row {row.get('id')} lacks {missing}")
    return rows


def read_retired():
    # A row whose line was rewritten is retired with its reason, never deleted
    if not os.path.exists(RETIRED):
        return {}
    retired = {}
    with open(RETIRED) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            ident, _, reason = line.rstrip("\n").partition("\t")
            if not reason:
                raise SystemExit(f"mutants: retired row {ident} gives no reason")
            retired[ident] = reason
    return retired


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = []
    for area in args.areas:
        for folder, _, names in os.walk(os.path.join(ROOT, area)):
            for name in sorted(names):
                path = os.path.relpath(os.path.join(folder, name), ROOT)
                if name.endswith((".sv", ".lpf", ".py")) and area_of(path):
                    files.append(path)
    files.sort()
    if not files:
        raise SystemExit("mutants: no files to draw from")
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    drawn = []
    attempts = 0
    while len(drawn) < args.count:
        attempts += 1
        if attempts > 10000:
            raise SystemExit("mutants: could not draw enough lines")
        path = rng.choice(files)
        choices = list(candidate_lines(path))
        if not choices:
            continue
        number, text, operator = rng.choice(choices)
        if any(row["file"] == path and int(row["line"]) == number
               for row in rows + drawn):
            continue
        drawn.append({
            "id": str(next_id), "file": path, "line": str(number),
            "operator": operator, "original": text.strip(),
            "mutated": mutate(text, operator, path).strip(), "check": area_of(path),
        })
        next_id += 1
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a", newline="") as handle:
        if new_file:
            handle.write("# Generated by tools/mutants.py draw; rows are only ever added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        if new_file:
            writer.writeheader()
        for row in drawn:
            writer.writerow(row)
            print(f"mutants: drew {row['id']} {row['file']}:{row['line']} "
                  f"{row['operator']}")


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def run(args):
    rows = read_table()
    if len(rows) < 3:
        print(f"mutants: the table holds {len(rows)} rows, at least 3 are needed")
        return 1
    if not any(row["file"].startswith("constraints/") for row in rows):
        print("mutants: no row plants a fault in the constraints")
        return 1
    work = os.path.join(ROOT, "build", "mutants")
    retired = read_retired()
    for row in rows:
        if row["id"] in retired:
            print(f"mutants: {row['id']} retired: {retired[row['id']]}")
    chosen = [row for row in rows if row["id"] not in retired
              and (not args.only or row["id"] in args.only)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda row: run_one(row, work, args), chosen))
    caught = verdicts.count(True)
    missed = len(verdicts) - caught
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def run_one(row, work, args):
    path = os.path.join(ROOT, row["file"])
    lines = open(path).read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        print(f"mutants: {row['id']} FAILED: {row['file']}:{number} no longer "
              f"holds its line; retire the row and draw another", flush=True)
        return False

    # plant the fault in a copy of the tree
    destination = os.path.join(work, row["id"])
    copy_tree(destination)
    lines[number - 1] = mutate(lines[number - 1], row["operator"], row["file"])
    with open(os.path.join(destination, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutants: {row['id']} {row['file']}:{number} {row['operator']}: "
          f"running {row['check']}", flush=True)

    # run the check of its area
    start = time.time()
    try:
        result = subprocess.run(row["check"], shell=True, cwd=destination,
                                capture_output=True, text=True,
                                timeout=args.timeout)
        code = result.returncode
        tail = (result.stdout + result.stderr).strip().split("\n")[-1:]
    except subprocess.TimeoutExpired:
        code, tail = None, ["timed out"]
    seconds = time.time() - start
    if not args.keep:
        shutil.rmtree(destination, ignore_errors=True)
    if code is None:
        print(f"mutants: {row['id']} FAILED: check timed out after "
              f"{seconds:.0f} s", flush=True)
        return False
    if code != 0:
        print(f"mutants: {row['id']} caught in {seconds:.0f} s ({tail[0]})",
              flush=True)
        return True
    print(f"mutants: {row['id']} MISSED: the check passed with the fault "
          f"planted ({tail[0]})", flush=True)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("areas", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--keep", action="store_true")
    running.add_argument("--timeout", type=int, default=600)
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
