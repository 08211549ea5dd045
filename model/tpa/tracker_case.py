# Tracker step cases

import yaml

from .tracker import BINS, FIELDS, PortTracker, empty_record, record_fields

OPERATIONS = ("event", "snapshot", "read_clear", "clear_all", "reset", "preload")


def check(fields, expect, where):
    fields = dict(fields, empty=1 - fields["not_empty"],
                  bins=[fields["bin_%d" % index] for index in range(BINS)])
    misses = []
    for name, value in expect.items():
        if name == "bins":
            if fields["bins"] != list(value):
                misses.append("%s: bins are %s, expected %s" % (where, fields["bins"], list(value)))
        elif name not in fields:
            misses.append("%s: unknown field %s" % (where, name))
        elif fields[name] != value:
            misses.append("%s: %s is %d, expected %d" % (where, name, fields[name], value))
    return misses


def preload(tracker, stream, fields):
    # Set a record as if earlier events had built it
    record = empty_record()
    unknown = set(fields) - set(FIELDS)
    if unknown:
        raise ValueError("no record field %s" % ", ".join(sorted(unknown)))
    record.update({name: int(value) for name, value in fields.items()})
    record["generation"] = tracker.generation
    if record["frames"] == 0:
        raise ValueError("a preloaded record needs frames above zero")
    tracker.records[stream] = record


def run_tracker_case(path, upgrade=False):
    """Run one step case and return its list of misses (empty when it passes).

    An expected bins list holds for the upgrade image. The shipping image must
    read every bin as zero."""
    with open(path) as handle:
        case = yaml.safe_load(handle)
    if not isinstance(case, dict) or "steps" not in case:
        return ["%s: no steps" % path]

    tracker = PortTracker(upgrade=upgrade)
    if "edges" in case:
        tracker.edges = [int(edge) for edge in case["edges"]]
    misses = []
    for number, step in enumerate(case["steps"]):
        where = "%s step %d" % (path, number)
        operation = step.get("op")
        if operation not in OPERATIONS:
            misses.append("%s: unknown op %r" % (where, operation))
            continue

        # Apply the step
        if operation == "event":
            # repeat sends consecutive sequence numbers
            for count in range(step.get("repeat", 1)):
                tracker.event(step["stream"], step["seq"] + count, step.get("latency", 0),
                              step.get("length", 64), step.get("epoch", 0), step.get("bad"))
            words = None
        elif operation == "reset":
            tracker.reset()
            words = None
        elif operation == "preload":
            try:
                preload(tracker, step["stream"], step.get("record") or {})
            except ValueError as error:
                misses.append("%s: %s" % (where, error))
            words = None
        elif operation == "snapshot":
            words = tracker.snapshot(step["stream"])
        elif operation == "read_clear":
            words = tracker.read_clear(step["stream"])
        else:
            tracker.clear_all()
            words = None

        # Check what the host saw
        if "expect" in step:
            if words is None:
                misses.append("%s: expect on an op that returns nothing" % where)
            else:
                misses += check(record_fields(words), shipping(step["expect"], upgrade), where)

    for stream, expect in (case.get("expect") or {}).items():
        misses += check(record_fields(tracker.words(int(stream))), shipping(expect, upgrade),
                        "%s final stream %s" % (path, stream))
    return misses


def shipping(expect, upgrade):
    if upgrade or "bins" not in expect:
        return expect
    return dict(expect, bins=[0] * BINS)
