# Link eye measurement, expected outcomes and their judgement

TAPS = 128
LANES = 18
MAX_DWELL = 1 << 20
UI_PS = 1e6 / 600.0
RETURN_US = 1000
EVENTS = ("none", "abort", "abort_next", "retrain", "clock_stop", "regbus", "core", "tracker")
# Events after which the measurement runs to its end
FULL_EVENTS = ("none", "core", "tracker")
EYE_KEYS = {"lane", "dwell", "us", "at", "event", "after_us", "stop_us", "quiet_us", "label",
            "narrower", "ui_taps", "floor", "hold_us", "tap"}
DWELL_RESET = 0x0001_0000

# EYE_STATUS and EYE_EDGES fields
RUNNING, DONE, ABORTED, FOUND = 0x1, 0x2, 0x4, 0x8
EDGES_CLOSING = 1 << 24


class EyeError(Exception):
    pass


def start_refused(lane, dwell):
    return not 0 <= lane < LANES or not 1 <= dwell <= MAX_DWELL


def check(eye):
    """Refuse an eye item that the testbench cannot run as written."""
    unknown = set(eye) - EYE_KEYS
    if unknown:
        raise EyeError("unknown eye keys %s" % sorted(unknown))
    if eye.get("event", "none") not in EVENTS:
        raise EyeError("eye event must be one of %s" % ", ".join(EVENTS))
    if "lane" not in eye or "dwell" not in eye:
        raise EyeError("an eye item needs lane and dwell")
    if start_refused(eye["lane"], eye["dwell"]):
        raise EyeError("an eye item must start a measurement; refused starts go in a host step (eye_start)")
    if "us" not in eye:
        raise EyeError("an eye item needs us, the time the port stays out of service")
    if eye.get("event", "none") not in ("none", "abort_next") and "after_us" not in eye:
        raise EyeError("an eye event needs after_us")
    tap = eye.get("tap")
    if tap is not None and (not isinstance(tap, list) or len(tap) != 2 or not 0 <= tap[0] <= tap[1] < TAPS):
        raise EyeError("tap gives the trained tap's range as [low, high] within 0 to 127")


def rules(eye):
    """What the testbench must find for one measurement started by a port item."""
    event = eye.get("event", "none")
    # The testbench times a clock stop's return from the clock's return. A
    # register-bus reset leaves the measurement to run to its end, which the
    # host no longer sees, so its return is bounded by the item's time alone.
    result = {"event": event, "lane": eye["lane"], "dwell": eye["dwell"], "return_us": RETURN_US}
    if event == "regbus":
        result["return_us"] = eye["us"]
    if event in FULL_EVENTS:
        result["narrower"] = bool(eye.get("narrower", False))
        result["ui_taps"] = list(eye.get("ui_taps", [60, 74]))
        result["floor"] = eye.get("floor", 0)
    if "tap" in eye:
        result["tap"] = list(eye["tap"])
    # Measurements of both links at once check each other's port instead of
    # the other link being up throughout
    if eye.get("paired"):
        result["paired"] = True
    return result


def refused(lane, dwell):
    return {"eye_refused": {"lane": lane, "dwell": dwell}}


def longest_run(counts):
    """First and last tap of the longest run of error-free taps, or None; ties give every run."""
    runs = []
    start = None
    for tap, count in enumerate(list(counts) + [1]):
        if count == 0 and start is None:
            start = tap
        elif count != 0 and start is not None:
            runs.append((start, tap - 1))
            start = None
    if not runs:
        return []
    width = max(last - first for first, last in runs)
    return [run for run in runs if run[1] - run[0] == width]


def edge_choices(counts):
    """Every EYE_EDGES value that the counts allow, as (opening, closing, copy, closing_chosen, found)."""
    trained, second = counts[:TAPS], counts[TAPS:]
    choices = []
    for opening, closing in longest_run(trained):
        windows = longest_run(second) or [None]
        found_any = False
        for window in windows:
            if window is None:
                continue
            copies = []
            if opening > 0 and window[0] > 0:
                copies.append((window[0], 0))
            if closing < TAPS - 1 and window[1] < TAPS - 1:
                copies.append((window[1], 1))
            for copy, closing_chosen in copies:
                choices.append((opening, closing, copy, closing_chosen, 1))
                found_any = True
        if not found_any:
            choices.append((opening, closing, None, None, 0))
    return choices


def fields(edges):
    return (edges & 0x7F, edges >> 8 & 0x7F, edges >> 16 & 0x7F, edges >> 24 & 1, edges >> 31 & 1)


def judge_measurement(path, rule, seen):
    misses = []

    def need(condition, text):
        if not condition:
            misses.append("%s: %s" % (path, text))

    event = rule["event"]
    try:
        after = seen["after"]
        status_end = seen["status_end"]
    except (KeyError, TypeError):
        return ["%s: missing or incomplete" % path]

    # Start accepted, port out of service, other port up
    if event == "abort_next":
        # The abort follows in the next transaction, so the link may already retrain
        need(seen.get("state_during") in (0, 1, 2, 3, 4, 6), "LINK_STATE %s after the start and the abort"
             % seen.get("state_during"))
    else:
        need(seen.get("status_start", 0) & RUNNING, "EYE_STATUS %#x after the start, not running"
             % seen.get("status_start", 0))
        need(seen.get("state_during") == 6, "LINK_STATE %s during the measurement, expected 6" % seen.get("state_during"))
    need(seen.get("up_during") == 0, "link-up status set during the measurement")
    if not rule.get("paired"):
        need(seen.get("other_up") == 1, "the other link left the up state")
    if "tap" in rule:
        low, high = rule["tap"]
        need(isinstance(seen.get("lane_tap"), int) and low <= seen["lane_tap"] <= high,
             "trained tap %s, the case needs %d to %d" % (seen.get("lane_tap"), low, high))
    need(seen.get("state_after") == 5, "LINK_STATE %s after the return, expected 5" % seen.get("state_after"))
    need(0 <= seen.get("return_us", 10**9) <= rule["return_us"],
         "back in service %s us after the %s, limit %d us" % (seen.get("return_us"), "end" if event == "none" else event,
                                                               rule["return_us"]))

    if event == "regbus":
        reset = seen.get("after_regbus", {})
        for name in ("lane", "status", "edges", "floor"):
            need(reset.get(name) == 0, "%s reads %s after the register-bus reset, expected 0" % (name, reset.get(name)))
        need(reset.get("dwell") == DWELL_RESET, "EYE_DWELL reads %s after the register-bus reset, expected %d"
             % (reset.get("dwell"), DWELL_RESET))
        need(after.get("status") == 0, "EYE_STATUS %s after the return, the lost measurement must not report"
             % after.get("status"))
        return misses

    need(after.get("lane") == rule["lane"], "EYE_LANE %s, expected %d" % (after.get("lane"), rule["lane"]))
    need(after.get("dwell") == rule["dwell"], "EYE_DWELL %s, expected %d" % (after.get("dwell"), rule["dwell"]))
    # A refused start during the retrain replaces the status of the end
    kept = seen.get("status_refused", status_end)
    need(after.get("status") == kept, "EYE_STATUS %s after the return, %s before it" % (after.get("status"), kept))
    if event == "clock_stop":
        stopped = seen.get("status_stopped")
        need(stopped is not None and stopped & (RUNNING | DONE | ABORTED) == ABORTED,
             "EYE_STATUS %s with the clock stopped, expected aborted" % stopped)
        restart = seen.get("status_restart")
        need(restart is not None and restart & (RUNNING | DONE | ABORTED) == ABORTED,
             "EYE_STATUS %s after a start with the clock stopped, expected aborted at once" % restart)
    if "status_refused" in seen:
        need(seen["status_refused"] & (RUNNING | DONE | ABORTED) == ABORTED,
             "EYE_STATUS %s after a start with the link retraining, expected aborted at once" % seen["status_refused"])
    if event not in FULL_EVENTS:
        need(status_end & (RUNNING | DONE | ABORTED) == ABORTED, "EYE_STATUS %#x at the end, expected aborted"
             % status_end)
        return misses

    # A measurement that ran to its end
    need(status_end & (RUNNING | DONE | ABORTED) == DONE, "EYE_STATUS %#x at the end, expected done" % status_end)
    need(seen.get("counters_still") == 1, "port counters changed during the measurement")
    counts = after.get("counts")
    if not isinstance(counts, list) or len(counts) != 2 * TAPS:
        misses.append("%s: %s counts read, expected %d" % (path, "no" if counts is None else len(counts), 2 * TAPS))
        return misses
    need(max(counts) <= rule["dwell"], "a tap counts %d errored blocks, more than the dwell of %d"
         % (max(counts), rule["dwell"]))
    edges = after.get("edges", 0)
    opening, closing, copy, closing_chosen, found = fields(edges)
    need(bool(status_end & FOUND) == bool(found), "EYE_STATUS bit 3 %d, EYE_EDGES bit 31 %d"
         % (bool(status_end & FOUND), found))
    need(edges & ~(0x807F7F7F | EDGES_CLOSING) == 0, "EYE_EDGES %#x sets undefined bits" % edges)
    choices = edge_choices(counts)
    allowed = [c for c in choices if c[:2] == (opening, closing)
               and (c[4] == 0 and not found or c[4] == 1 and found and c[2:4] == (copy, closing_chosen))]
    need(allowed, "EYE_EDGES %#x (opening %d, closing %d, copy %d, closing chosen %d, found %d) is not what the "
         "counts give: %s" % (edges, opening, closing, copy, closing_chosen, found,
                              "; ".join("opening %d, closing %d, copy %s, closing chosen %s, found %d" % c
                                        for c in choices) or "no error-free tap"))
    need(found, "no edge found")
    need(after.get("floor") == rule["floor"], "EYE_FLOOR %s, expected %d" % (after.get("floor"), rule["floor"]))
    lane_tap = seen.get("lane_tap")
    need(isinstance(lane_tap, int) and counts[lane_tap] == 0,
         "the trained tap %s has %s errored blocks" % (lane_tap, counts[lane_tap] if isinstance(lane_tap, int) else "?"))
    if found:
        width = closing - opening + 1
        ui = abs(copy - (closing if closing_chosen else opening))
        train = after.get("train_width", [0] * 5)
        train_width = train[rule["lane"] // 4] >> 8 * (rule["lane"] % 4) & 0x7F
        low, high = rule["ui_taps"]
        need(low <= ui <= high, "one UI is %d taps (%.1f ps a tap), expected %d to %d" % (
            ui, UI_PS / ui if ui else 0.0, low, high))
        if rule["narrower"]:
            need(width < train_width, "measured width %d taps, training width %d, expected narrower"
                 % (width, train_width))
    return misses


def judge_refused(path, rule, seen):
    if not isinstance(seen, dict) or "status" not in seen:
        return ["%s: missing" % path]
    misses = []
    if seen["status"] & (RUNNING | DONE | ABORTED) != ABORTED:
        misses.append("%s: EYE_STATUS %#x after a start with lane %d and dwell %d, expected aborted at once"
                      % (path, seen["status"], rule["lane"], rule["dwell"]))
    if seen.get("state") != 5:
        misses.append("%s: LINK_STATE %s after a refused start, expected 5" % (path, seen.get("state")))
    return misses
