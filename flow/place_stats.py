#!/usr/bin/env python3
# Placement figures from a nextpnr log

import argparse
import re
import sys

ITERATION = re.compile(r"^Info: iter=(\d+) ")
OVERLAP = re.compile(r"^Info: overlap: COMB=([\d.]+)%, FF=([\d.]+)%, RAM=([\d.]+)%")
ENTER = re.compile(r"^Info: Strict legalising (\d+) cells")
LEAVE = re.compile(r"^Info: HPWL after legalise: ([\d.]+)")


def steps(lines):
    """Strict legalisation steps: cells, iteration, overlaps, finished."""
    found = []
    iteration = None
    overlap = None
    for line in lines:
        match = ITERATION.match(line)
        if match:
            iteration = int(match.group(1))
            continue
        match = OVERLAP.match(line)
        if match:
            overlap = tuple(float(value) for value in match.groups())
            continue
        match = ENTER.match(line)
        if match:
            found.append({"cells": int(match.group(1)), "iteration": iteration, "overlap": overlap,
                          "finished": False})
            continue
        if LEAVE.match(line) and found:
            found[-1]["finished"] = True
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--placer", default="static")
    parser.add_argument("--placement-time", type=int)
    parser.add_argument("--legalise-times", default="")
    parser.add_argument("--ended", type=int, default=0)
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"place: FAIL: cannot read {args.log}: {error}")
        return 1
    times = [int(value) for value in args.legalise_times.split()]
    if args.placement_time is not None:
        print(f"place: placement took {args.placement_time} s")
    if args.placer != "static":
        print(f"place: no entry overlap, placer {args.placer} has no strict legalisation step")
        return 0

    # name every step, the last one being the logic
    found = steps(lines)
    if not found:
        print("place: FAIL: no strict legalisation step in the log")
        return 1
    for number, step in enumerate(found):
        if step["overlap"] is None:
            print(f"place: FAIL: no overlap line ahead of step {number + 1}")
            return 1
        comb, ff, ram = step["overlap"]
        if number >= len(times):
            took = ""
        elif times[number] == 0:
            took = ", within one 5 s poll"
        else:
            took = f", {times[number]} s"
        state = "finished" if step["finished"] else "did not finish"
        print(f"place: strict legalisation {number + 1} of {step['cells']} cells entered at iteration "
              f"{step['iteration']} with overlap COMB={comb}%, FF={ff}%, RAM={ram}%, {state}{took}")
    comb = found[-1]["overlap"][0]
    print(f"place: entry overlap COMB={comb}%")
    if args.ended or not found[-1]["finished"]:
        print("place: FAIL: the last strict legalisation did not finish")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
