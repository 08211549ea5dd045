# Back-to-back host transactions, bursts at a clock stop and rate writes

import copy
import os

import pytest

from tpa import case as cases
from tpa import readahead
from tpa.analyzer import Analyzer, Limiter
from tpa.__main__ import compare

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


def load(name):
    return cases.load(os.path.join(ROOT, "tests", "cases", name + ".yaml"))


def expected_of(name):
    return cases.run(cases.build(load(name)))[0]


def observed_as(expected):
    # Observed results that meet every plain value of the expected ones
    observed = copy.deepcopy(expected)
    for entry in observed["reads"].values():
        if isinstance(entry, dict) and isinstance(entry.get("value"), dict):
            entry["value"] = 0
    observed.pop("same_reads", None)
    for link in (observed.get("links") or {}).get("end", {}).values():
        for key, value in list(link.items()):
            if isinstance(value, dict) and "min" in value:
                link[key] = value["min"]
    return observed


def test_read_after_write_expects_the_register():
    reads = expected_of("host_write_read")["reads"]
    assert reads["eye_a_link_a.1@0x0100"]["value"] == 1 << 16 | 5
    assert reads["eye_a_link_a.2.status"] == {"underrun": 0, "error": 0}
    assert reads["capture_counter.1@0x1000"]["value"] == 14
    assert reads["eye_7_eye_a.1@0x0184"]["value"] == 7


def test_underrun_after_write_fails():
    expected = expected_of("host_write_read")
    observed = observed_as(expected)
    assert compare(expected, observed) == []
    observed["reads"]["eye_a_link_a.1@0x0100"]["value"] = 0xFFFFFFFF
    observed["reads"]["eye_a_link_a.2.status"]["underrun"] = 1
    assert compare(expected, observed) == [
        "/reads/eye_a_link_a.1@0x0100/value: 4294967295 (0xffffffff), expected 65541 (0x10005)",
        "/reads/eye_a_link_a.2.status/underrun: 1 (0x1), expected 0 (0x0)"]


def test_last_transaction_wins_and_a_lost_word_fails():
    expected = expected_of("host_write_queue")
    reads = expected["reads"]
    assert reads["four_by_eight.check@0x0194"]["value"] == 104
    assert reads["eighteen.check@0x01c8"]["value"] == 2000
    assert reads["eighteen.check@0x01c0"]["value"] == 0
    assert reads["eye_b_capture.check@0x3040"]["value"] == 12
    assert reads["eye_general.check@0x001c"]["value"] == 1
    observed = observed_as(expected)
    observed["reads"]["four_by_eight.check@0x0194"]["value"] = 103
    observed["reads"]["four_by_eight.4.status"]["error"] = 1
    assert len(compare(expected, observed)) == 2


def test_script_line_of_transactions():
    built = cases.build(load("host_write_read"))
    lines = cases.script(built, [0, 0], [0, 0], False).split("\n")
    assert "transactions eye_a_link_a 52 0 w 00000184 2 00000003 000000c8 r 00000100 1 s" in lines


class Receiver:
    epoch = lost_frames = crc_errors = framing_errors = 0


@pytest.mark.parametrize("address, value", [(0x0180, 1), (0x0184, 18), (0x0188, 0), (0x2000, 0x10000001),
                                            (0x0010, 0x08), (0x0040, 1), (0x0018, 1)])
def test_writes_of_unknown_effect_are_refused(address, value):
    host = readahead.Host(Analyzer(), [Receiver(), Receiver()], "shipping", True)
    with pytest.raises(readahead.BurstError):
        host.write(address, value, 0)


def test_ignored_and_kept_writes():
    host = readahead.Host(Analyzer(), [Receiver(), Receiver()], "shipping", True)
    for address, value in ((0x0180, 0), (0x018C, 0x55), (0x01B4, 7), (0x0194, 0x85), (0x3040, 3), (0x0010, 0)):
        host.write(address, value, 0)
    assert host.word(0x018C) == 0 and host.word(0x01B4) == 0
    assert host.word(0x0194) == 0x85 and host.word(0x3040) == 3


def test_gap_below_fifty_ns_is_refused():
    case = load("host_write_read")
    case["steps"][1]["host"][1]["gap_ns"] = 40
    with pytest.raises(cases.CaseError):
        cases.build(case)


def test_bursts_at_a_clock_stop():
    expected = expected_of("readahead_stopped_clocks")
    reads = expected["reads"]
    assert reads["link_a_link_b@0x0140"]["value"] == readahead.STOPPED_STATE
    assert ["link_b_eye_a@0x0180", "link_b_eye_a.single@0x0180"] in expected["same_reads"]
    observed = observed_as(expected)
    observed["reads"]["link_a_link_b@0x0140"]["value"] = 0x00010000
    observed["reads"]["link_a_link_b.single@0x0140"]["value"] = 0x00010000
    assert compare(expected, observed) == []
    observed["reads"]["link_a_link_b@0x0140"]["value"] = 0xFFFFFFFF
    assert len(compare(expected, observed)) == 2


def test_step_at_a_clock_stop_needs_both_links_stopped():
    case = load("readahead_stopped_clocks")
    del case["steps"][0]["traffic"]["B"][1]
    with pytest.raises(cases.CaseError):
        cases.build(case)


def test_step_at_a_clock_stop_must_end_before_the_clock_returns():
    case = load("readahead_stopped_clocks")
    case["steps"][1]["host"][0]["us"] = 45
    with pytest.raises(cases.CaseError):
        cases.build(case)


def test_rate_write_empties_the_bucket():
    counters = expected_of("capture_rate_write")["counters"]
    assert counters["after_25439"]["A"]["capture_rate_drops"] == 4
    assert counters["after_interval"]["A"]["capture_rate_drops"] == 4
    assert counters["after_0"]["A"]["capture_rate_drops"] == 9
    assert counters["after_0"]["A"]["capture_requests"] == 10


def test_first_record_one_interval_after_the_write():
    limiter = Limiter(1_000_000)
    limiter.set_rate(25_439, 100_000_000)
    interval_ps = 10**12 // 25_439
    assert not limiter.take(100_000_000 + interval_ps - 3_000_000)
    assert limiter.take(100_000_000 + interval_ps + 3_000_000)
    limiter.set_rate(0, 200_000_000)
    assert not limiter.take(10**12)
