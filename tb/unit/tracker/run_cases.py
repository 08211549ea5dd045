#!/usr/bin/env python3
"""Run tracker cases through the simulated tracker_port and compare every reply."""

import argparse
import os
import random
import subprocess
import sys

import yaml

from tracker_ref import (DEFAULT_EDGES, FIELDS, M32, PLANTS, RECORD_BITS, Tracker,
                         pack_record, unpack_bins, unpack_record)

HOST_OPS = ("snapshot", "read_clear", "clear_all")


def build(case, upgrade, plant=None):
    """Turn a case into stimulus lines and the replies the reference expects."""
    edges = case.get("edges", DEFAULT_EDGES)
    tracker = Tracker(edges, plant)
    lines = ["edges " + " ".join(str(edge) for edge in edges)]
    replies = []
    problems = []
    touched = set()

    for number, step in enumerate(case["steps"]):
        op = step["op"]
        gap = int(step.get("gap", 0))
        stream = int(step.get("stream", 0))
        label = f"step {number} ({op})"
        if op == "event":
            seq = int(step["seq"]) & M32
            latency = int(step["latency"]) & M32
            length = int(step["length"])
            epoch = int(step["epoch"])
            count = int(step.get("repeat", 1))
            # without a bad key the event follows the version 1 rule
            bad = int(step["bad"]) if "bad" in step else latency >> 31
            if bad not in (0, 1):
                raise ValueError(f"{label}: bad must be 0 or 1")
            for index in range(count):
                tracker.event(stream, (seq + index) & M32, latency, length, epoch, bad)
                lines.append(f"event {gap if index == 0 else 0} {stream} {(seq + index) & M32} {latency} {bad} "
                             f"{length} {epoch}")
            touched.add(stream)
            continue
        if op == "preload":
            tracker.preload(stream, step["record"])
            lines.append(f"preload {gap} {stream} {pack_record(tracker.records[stream]):x}")
            touched.add(stream)
            continue
        if op == "reset":
            tracker.reset()
            lines.append(f"reset {gap} 0 0 0 0 0 0")
            continue
        if op not in HOST_OPS:
            raise ValueError(f"{label}: unknown op {op}")
        if op == "snapshot":
            reply = tracker.read(stream)
        elif op == "read_clear":
            reply = tracker.read_clear(stream)
        else:
            tracker.clear_all()
            reply = None
        lines.append(f"{op} {gap} {stream} 0 0 0 0 0")
        replies.append((label, reply))
        if reply is not None and "expect" in step:
            problems += check_expect(f"reference {label}", reply, step["expect"])

    # read back every stream the case touched or names
    final = sorted(touched | {int(stream) for stream in case.get("expect", {})})
    for stream in final:
        reply = tracker.read(stream)
        lines.append(f"snapshot 0 {stream} 0 0 0 0 0")
        replies.append((f"final read of stream {stream}", reply))
        if stream in case.get("expect", {}):
            problems += check_expect(f"reference final stream {stream}", reply, case["expect"][stream])
    return lines, replies, problems


def check_expect(label, reply, expect):
    record, pending, empty, bins = reply
    seen = dict(record, pending=pending, empty=empty)
    problems = []
    for name, value in expect.items():
        if name == "bins":
            if bins != [int(value) for value in expect["bins"]]:
                problems.append(f"{label}: bins are {bins}, case expects {expect['bins']}")
        elif name not in seen:
            problems.append(f"{label}: no field {name}")
        elif seen[name] != int(value):
            problems.append(f"{label}: {name} is {seen[name]}, case expects {value}")
    return problems


def compare(out_lines, replies, upgrade, case):
    problems = []
    got = []
    accepted = []
    done = False
    for line in out_lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "R" and len(parts) == 5:
            got.append((int(parts[1], 16), int(parts[2]), int(parts[3]), int(parts[4], 16)))
        elif parts[0] == "A" and len(parts) == 2:
            accepted.append(int(parts[1]))
        elif parts[0] == "D":
            done = True
        else:
            problems.append(f"unparsed output line: {line.strip()}")
    if not done:
        problems.append("simulation did not finish")
    if len(got) != len(replies):
        problems.append(f"{len(got)} replies, reference has {len(replies)}")

    for (label, reply), (record_bits, pending, empty, bins_bits) in zip(replies, got):
        if reply is None:
            continue
        record, want_pending, want_empty, want_bins = reply
        have = unpack_record(record_bits)
        for name, _ in FIELDS:
            if have[name] != record[name]:
                problems.append(f"{label}: {name} is {have[name]:#x}, reference {record[name]:#x}")
        if pending != want_pending:
            problems.append(f"{label}: pending is {pending}, reference {want_pending}")
        if empty != want_empty:
            problems.append(f"{label}: empty is {empty}, reference {want_empty}")
        have_bins = unpack_bins(bins_bits)
        if have_bins != (want_bins if upgrade else [0] * 8):
            problems.append(f"{label}: bins are {have_bins}, reference {want_bins if upgrade else [0] * 8}")

    spacing = case.get("max_event_spacing")
    if spacing is not None:
        steps = [b - a for a, b in zip(accepted, accepted[1:])]
        if not steps:
            problems.append("no accepted events to measure")
        elif max(steps) > spacing:
            problems.append(f"events accepted {max(steps)} cycles apart, at most {spacing} allowed")
    return problems


def version2_latency(rng):
    """A version 2 difference near an edge of its range, as latency and latency_bad."""
    difference = rng.choice([
        rng.randrange(0, 5000),
        rng.randrange((1 << 31) - 50, (1 << 31) + 50),
        rng.randrange((1 << 32) - 50, (1 << 32) + 50),
        rng.randrange(1 << 36),
    ])
    bad = int(difference >> 35 == 1 or difference >= M32)
    return difference & M32, bad


def random_case(seed, versions=False):
    """Streams that collide in the pipeline, with every sequence case.

    With versions, half the events take a version 2 latency from a second
    generator, so the version 1 draws stay those of the plain case."""
    rng = random.Random(seed)
    version_rng = random.Random(seed + 1000)
    streams = [0, 1, 2, 2047]
    highest = {stream: rng.randrange(1 << 32) for stream in streams}
    epoch = {stream: 0 for stream in streams}
    steps = []
    for _ in range(400):
        stream = rng.choice(streams)
        roll = rng.random()
        gap = rng.choice([0, 0, 0, 1, 2, 3])
        if roll < 0.04:
            op = rng.choice(["snapshot", "snapshot", "read_clear", "clear_all"])
            steps.append({"op": op, "stream": stream, "gap": gap})
            continue
        move = rng.random()
        if move < 0.55:
            seq = highest[stream] + 1
        elif move < 0.70:
            seq = highest[stream] - rng.randrange(1, 40)
        elif move < 0.78:
            seq = highest[stream] + rng.randrange(2, 40)
        elif move < 0.82:
            seq = highest[stream] + rng.randrange(1 << 31)
        elif move < 0.88:
            seq = highest[stream] - rng.randrange(32, 1 << 31)
        elif move < 0.92:
            seq = highest[stream]
        else:
            seq = rng.randrange(1 << 32)
        if rng.random() < 0.03:
            epoch[stream] = (epoch[stream] + rng.randrange(1, 3)) % 65536
        seq &= M32
        if ((seq - highest[stream]) & M32) < (1 << 31):
            highest[stream] = seq
        latency = rng.choice([rng.randrange(0, 5000), rng.randrange(1 << 32), rng.randrange(0, 200)])
        event = {"op": "event", "stream": stream, "seq": seq, "epoch": epoch[stream],
                 "latency": latency, "length": rng.randrange(64, 9601), "gap": gap}
        if versions and version_rng.random() < 0.5:
            event["latency"], event["bad"] = version2_latency(version_rng)
        steps.append(event)
    edges = sorted(rng.sample(range(0, 5000), 7))
    if versions:
        edges = sorted(version_rng.sample(range(0, 5000), 3) +
                       version_rng.sample(range((1 << 31) - 50, 1 << 32), 4))
    return {"description": f"random traffic, seed {seed}", "steps": steps, "edges": edges}


def run_case(name, case, simulator, work, upgrade, plant=None):
    os.makedirs(work, exist_ok=True)
    lines, replies, problems = build(case, upgrade, plant)
    stim = os.path.join(work, f"{name}.stim")
    out = os.path.join(work, f"{name}.out")
    with open(stim, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(out):
        os.remove(out)
    try:
        result = subprocess.run([simulator, f"+stim={stim}", f"+out={out}"], capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return problems + ["simulation timed out"]
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        return problems + [f"simulator exit {result.returncode}: {' | '.join(tail)}"]
    if not os.path.exists(out):
        return problems + ["simulator wrote no output"]
    with open(out) as handle:
        problems += compare(handle.readlines(), replies, upgrade, case)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--upgrade", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--random", type=int, default=0, help="number of random cases")
    parser.add_argument("--random-versions", type=int, default=0,
                        help="number of random cases with version 2 latencies")
    parser.add_argument("--plant", choices=PLANTS, help="plant a fault in the reference rules")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    passed = failed = 0
    jobs = [(os.path.splitext(os.path.basename(path))[0], path) for path in args.cases]
    jobs += [(f"random_{seed}", (seed, False)) for seed in range(1, args.random + 1)]
    jobs += [(f"random_versions_{seed}", (seed, True)) for seed in range(1, args.random_versions + 1)]
    for name, source in jobs:
        try:
            if isinstance(source, tuple):
                case = random_case(*source)
            else:
                with open(source) as handle:
                    case = yaml.safe_load(handle)
            problems = run_case(name, case, args.simulator, args.work, args.upgrade, args.plant)
        except Exception as error:  # a case that cannot be built is a failure
            problems = [f"{type(error).__name__}: {error}"]
        if problems:
            failed += 1
            print(f"FAIL {args.label}{name}")
            for problem in problems[:8]:
                print(f"     {problem}")
            if len(problems) > 8:
                print(f"     ... {len(problems) - 8} more")
        else:
            passed += 1
            print(f"pass {args.label}{name}")
        sys.stdout.flush()
    print(f"counts {passed} {failed}")


if __name__ == "__main__":
    main()
