# Command line of the reference model

import argparse
import cmath
import glob
import json
import math
import os
import re
import sys

from . import case as cases
from . import eye
from .tracker import RECORD_WORDS
from .tracker_case import run_tracker_case

CAPTURE_FIELDS = (("format", 0, 1), ("port", 1, 2), ("class", 2, 3), ("flags", 3, 4),
                  ("length", 4, 6), ("epoch", 6, 8), ("rx_time", 8, 16),
                  ("link_seq", 16, 20), ("stream_id", 20, 22), ("signature_offset", 22, 24),
                  ("signature_seq", 24, 28), ("capture_seq", 28, 32))
SKIPPED = ("case", "image")

# A rule that could not be resolved has its miss already
UNRESOLVED = object()


def capture_diff(path, expected, observed):
    try:
        want = bytes.fromhex(expected)
        got = bytes.fromhex(observed)
    except (TypeError, ValueError):
        return ["%s: unreadable capture %r" % (path, observed)]
    if len(got) != len(want):
        return ["%s: %d bytes, expected %d" % (path, len(got), len(want))]
    misses = []
    for name, start, end in CAPTURE_FIELDS:
        if got[start:end] != want[start:end]:
            misses.append("%s %s: %s, expected %s" % (path, name, got[start:end].hex(), want[start:end].hex()))
    for offset in range(32, len(want)):
        if got[offset] != want[offset]:
            misses.append("%s frame byte %d: %02x, expected %02x (first difference)"
                          % (path, offset - 32, got[offset], want[offset]))
            break
    return misses


def lane_phase(path, rule, observed):
    lanes = len(rule["lane_ps"])
    if not isinstance(observed, list) or len(observed) != -(-lanes // 4) or not all(
            isinstance(word, int) for word in observed):
        return ["%s: LANE_TAP words missing" % path]
    misses = []
    unused = sum(0xFF << 8 * (lane % 4) for lane in range(lanes, 4 * len(observed)))
    if observed[-1] & unused or any(word & 0x80808080 for word in observed):
        misses.append("%s: bits set outside the 7-bit taps (%s)" % (path, " ".join("%08x" % w for w in observed)))
    taps = [observed[lane // 4] >> 8 * (lane % 4) & 0x7F for lane in range(lanes)]
    ui, step, tolerance = rule["ui_ps"], rule["tap_ps"], rule["tolerance_taps"]

    # Take the link's phase from the lanes that agree most, then refine it by
    # their circular mean
    phases = [(tap * step + delay) % ui for tap, delay in zip(taps, rule["lane_ps"])]

    def offset(phase, centre):
        return (phase - centre + ui / 2) % ui - ui / 2

    best = max(phases, key=lambda centre: sum(abs(offset(p, centre)) <= tolerance * step for p in phases))
    agreeing = [p for p in phases if abs(offset(p, best)) <= tolerance * step]
    angle = cmath.phase(sum(cmath.exp(2j * math.pi * p / ui) for p in agreeing))
    centre = angle / (2 * math.pi) * ui

    # A lane may instead sit in the middle of an eye that the end of the delay
    # line cuts short, for any eye width the rule allows
    narrow, wide = rule["eye_taps"]
    last = rule["taps"] - 1
    for lane, (tap, delay) in enumerate(zip(taps, rule["lane_ps"])):
        if abs(offset(phases[lane], centre)) <= tolerance * step:
            continue
        middles = [(centre - delay) / step + k * ui / step for k in range(-1, 4)]
        cut = [((middle - wide / 2 + last) / 2, (middle - narrow / 2 + last) / 2)
               for middle in middles if middle - wide / 2 < last < middle + wide / 2]
        cut += [((middle + narrow / 2) / 2, (middle + wide / 2) / 2)
                for middle in middles if middle - wide / 2 < 0 < middle + wide / 2]
        if any(low - tolerance <= tap <= high + tolerance for low, high in cut):
            continue
        misses.append("%s/%d: tap %d with %d ps of lane delay lies %.0f ps from the link's trained phase, "
                      "and in no eye cut short by the delay line's end" % (
                          path, lane, tap, delay, offset(phases[lane], centre)))
    return misses


def walk(path, expected, observed):
    if expected is UNRESOLVED:
        return []
    # Either of some outcomes, when a race between clocks decides which
    if isinstance(expected, dict) and set(expected) == {"any_of"}:
        tried = [walk(path, option, observed) for option in expected["any_of"]]
        if any(not misses for misses in tried):
            return []
        return ["%s: %r, none of %d allowed outcomes (%s)" % (path, observed, len(tried),
                                                              "; ".join(misses[0] for misses in tried))]
    # A register whose value follows the state: bits that must read as zero, and field limits
    if isinstance(expected, dict) and set(expected) == {"clear", "limits"}:
        if not isinstance(observed, int):
            return ["%s: missing or not a number" % path]
        misses = []
        if observed & expected["clear"]:
            misses.append("%s: 0x%08x sets bits 0x%08x that must read as zero" % (
                path, observed, observed & expected["clear"]))
        for mask, shift, maximum in expected["limits"]:
            if (observed & mask) >> shift > maximum:
                misses.append("%s: 0x%08x holds %d in bits 0x%08x, at most %d allowed" % (
                    path, observed, (observed & mask) >> shift, mask, maximum))
        return misses
    # Trained taps, each lane's delay against the others of its link
    if isinstance(expected, dict) and set(expected) == {"lane_phase"}:
        return lane_phase(path, expected["lane_phase"], observed)
    # Eye measurement results, judged by the rules of the specification
    if isinstance(expected, dict) and set(expected) == {"eye_rules"}:
        return eye.judge_measurement(path, expected["eye_rules"], observed)
    if isinstance(expected, dict) and set(expected) == {"eye_refused"}:
        return eye.judge_refused(path, expected["eye_refused"], observed)
    if isinstance(expected, dict) and set(expected) == {"min", "max"}:
        if not isinstance(observed, int):
            return ["%s: missing or not a number" % path]
        if not expected["min"] <= observed <= expected["max"]:
            return ["%s: %d, expected %d to %d" % (path, observed, expected["min"], expected["max"])]
        return []
    if isinstance(expected, dict):
        if not isinstance(observed, dict):
            return ["%s: missing" % path]
        misses = []
        for key, value in expected.items():
            if key not in observed:
                misses.append("%s/%s: missing" % (path, key))
            else:
                misses += walk("%s/%s" % (path, key), value, observed[key])
        return misses
    if isinstance(expected, list):
        if not isinstance(observed, list):
            return ["%s: missing" % path]
        misses = []
        if len(observed) != len(expected):
            misses.append("%s: %d entries, expected %d" % (path, len(observed), len(expected)))
        named = path.startswith("/records/") and len(expected) == len(RECORD_WORDS)
        for index, (want, got) in enumerate(zip(expected, observed)):
            name = "%s/%s" % (path, RECORD_WORDS[index] if named else index)
            if path.startswith("/captures/"):
                misses += capture_diff(name, want, got)
            else:
                misses += walk(name, want, got)
        return misses
    if observed != expected:
        if isinstance(expected, int) and isinstance(observed, int):
            return ["%s: %d (0x%x), expected %d (0x%x)" % (path, observed, observed, expected, expected)]
        return ["%s: %r, expected %r" % (path, observed, expected)]
    return []


def counter_deltas(expected, observed):
    misses = []
    counters = observed.get("counters")
    for name, ports in expected.items():
        before, after = name.split("->")
        if not isinstance(counters, dict) or before not in counters or after not in counters:
            misses.append("/counter_deltas/%s: counters missing" % name)
            continue
        try:
            seen = {port: {key: (counters[after][port][key] - counters[before][port][key]) & (2**64 - 1)
                           for key in values} for port, values in ports.items()}
        except (KeyError, TypeError):
            misses.append("/counter_deltas/%s: counters incomplete" % name)
            continue
        misses += walk("/counter_deltas/" + name, ports, seen)
    return misses


def same_reads(pairs, observed):
    # Words of a burst against the same words read singly
    misses = []
    reads = observed.get("reads")
    for first, second in pairs:
        values = [reads.get(name, {}).get("value") if isinstance(reads, dict) else None for name in (first, second)]
        if not all(isinstance(value, int) for value in values):
            misses.append("/same_reads/%s: %s missing" % (first, second if isinstance(values[0], int) else first))
        elif values[0] != values[1]:
            misses.append("/same_reads/%s: 0x%08x, read singly 0x%08x" % (first, values[0], values[1]))
    return misses

def after_training(path, rule, observed):
    """Range of a value that follows a retrain's length, from the RETRAIN_TIME read at the end."""
    link = ((observed.get("links") or {}).get("end") or {}).get(rule["port"]) or {}
    time, retrains = link.get("retrain_time"), link.get("retrains")
    if not isinstance(time, int) or not isinstance(retrains, int):
        return UNRESOLVED, ["%s: RETRAIN_TIME and RETRAINS of link %s not read at the end" % (path, rule["port"])]
    # A restarted training leaves only its last attempt in RETRAIN_TIME
    if retrains != rule["retrains"]:
        return UNRESOLVED, ["%s: link %s retrained %d times, %d expected, so its come-up is not placed" % (
            path, rule["port"], retrains, rule["retrains"])]
    lengths = [time // 16 + extra for extra in rule["extra_blocks"]]
    if max(lengths) > rule["max_blocks"]:
        return UNRESOLVED, ["%s: link %s retrained in %d word clocks, beyond the frames sent meanwhile" % (
            path, rule["port"], time)]
    values = [value + rule["slope"] * (length - rule["blocks"])
              for value in (rule["low"], rule["high"]) for length in lengths]
    return {"min": min(values), "max": max(values)}, []


def resolve(path, expected, observed):
    # Replace every rule that follows the training by its range
    if isinstance(expected, dict) and set(expected) == {"after_training"}:
        return after_training(path, expected["after_training"], observed)
    if isinstance(expected, dict):
        resolved, misses = {}, []
        for key, value in expected.items():
            resolved[key], more = resolve("%s/%s" % (path, key), value, observed)
            misses += more
        return resolved, misses
    return expected, []


def compare(expected, observed):
    expected, misses = resolve("", expected, observed)
    for key, value in expected.items():
        if key in SKIPPED:
            continue
        if key == "counter_deltas":
            misses += counter_deltas(value, observed)
            continue
        if key == "same_reads":
            misses += same_reads(value, observed)
            continue
        if key not in observed:
            misses.append("/%s: missing" % key)
        else:
            misses += walk("/" + key, value, observed[key])
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tpa")
    commands = parser.add_subparsers(dest="command", required=True)
    gen = commands.add_parser("gen", help="write link files and expected results of a case")
    gen.add_argument("case")
    gen.add_argument("outdir")
    gen.add_argument("--versions", default="1,2",
                     help="signature versions accepted, 1 for the analyzer of release 1.0")
    cmp = commands.add_parser("compare", help="compare observed results with expected ones")
    cmp.add_argument("expected")
    cmp.add_argument("observed")
    trk = commands.add_parser("tracker", help="run tracker step cases")
    trk.add_argument("cases", nargs="*")
    arguments = parser.parse_args(argv)

    if arguments.command == "gen":
        versions = tuple(sorted({int(part) for part in arguments.versions.split(",")}))
        if versions not in ((1,), (1, 2)):
            print("tpa: --versions must be 1 or 1,2")
            return 2
        print("tpa: generating %s into %s, signature versions %s" % (
            arguments.case, arguments.outdir, ",".join(map(str, versions))))
        try:
            expected = cases.generate(arguments.case, arguments.outdir, versions)
        except cases.CaseError as error:
            print("tpa: %s" % error)
            return 2
        # Counts that are ranges or rules, or not checked at all, print as such
        def shown(value):
            if isinstance(value, int):
                return "%d" % value
            return "some" if value is None else "ruled"

        for label, ports in list(expected.get("counters", {}).items()) + list(
                expected.get("counter_deltas", {}).items()):
            for port, counters in ports.items():
                print("tpa: %s port %s: %s frames, %s good, %s link lost" % (
                    label, port, shown(counters.get("frames")), shown(counters.get("good")),
                    shown(counters.get("link_lost_frames"))))
        print("tpa: %d records, %d captures" % (len(expected["records"]),
              sum(len(v) for ports in expected["captures"].values() for v in ports.values())))
        return 0

    if arguments.command == "compare":
        documents = []
        for path in (arguments.expected, arguments.observed):
            if not os.path.isfile(path):
                print("tpa: %s: missing" % path)
                return 2
            try:
                with open(path) as handle:
                    documents.append(json.load(handle))
            except ValueError as error:
                print("tpa: %s: %s" % (path, error))
                return 2
        misses = compare(*documents)

        # Name every register that the register test did not find as expected
        wrong = sorted({match.group(1) for match in (re.match(r"/reads/([A-Z_0-9]+|unused)[\[@]", miss)
                                                     for miss in misses) if match})
        if wrong:
            print("tpa: registers not as the header gives them: %s" % ", ".join(wrong))
        for miss in misses:
            print("MISMATCH %s" % miss)
        print("tpa: %d mismatches" % len(misses))
        return 1 if misses else 0

    paths = arguments.cases or sorted(glob.glob("tests/cases/tracker/*.yaml"))
    if not paths:
        print("tpa: no tracker cases found")
        return 2
    failed = 0
    for path in paths:
        misses = run_tracker_case(path)
        failed += bool(misses)
        print("%s %s" % ("FAIL" if misses else "PASS", path))
        for miss in misses:
            print("  %s" % miss)
    print("%d passed, %d failed" % (len(paths) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
