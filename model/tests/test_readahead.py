# Register bursts

import copy
import os

import pytest

from tpa import case as cases
from tpa.__main__ import compare

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


def expected_of(name):
    return cases.run(cases.build(cases.load(os.path.join(ROOT, "tests", "cases", name + ".yaml"))))[0]


def observed_as(expected):
    # Observed results that meet every plain value of the expected ones
    observed = copy.deepcopy(expected)
    for entry in observed["reads"].values():
        if isinstance(entry, dict) and isinstance(entry.get("value"), dict):
            entry["value"] = 0
    for name, entry in list(observed["reads"].items()):
        if isinstance(entry, dict) and "any_of" in entry:
            observed["reads"][name] = entry["any_of"][0]
    observed.pop("same_reads", None)
    for link in (observed.get("links") or {}).get("end", {}).values():
        for key, value in list(link.items()):
            if isinstance(value, dict) and "min" in value:
                link[key] = value["min"]
    return observed


@pytest.mark.parametrize("name", ["readahead_snapshot", "readahead_snapshot_upgrade"])
def test_every_fetched_ahead_word_moves_between_snapshots(name):
    reads = expected_of(name)["reads"]
    # Counters 3 to 10 and 12 of port A change from one snapshot to the next
    for count, offset in enumerate(range(0x1018, 0x103C, 4), 2):
        label = "following_%x" % offset
        for index in list(range((offset - 0x1000 + 7) // 8, 11)) + [12]:
            assert reads["%s@0x%04x" % (label, 0x1000 + 8 * index)]["value"] == count, (label, index)


def test_torn_counter_fails():
    expected = expected_of("readahead_snapshot")
    observed = observed_as(expected)
    assert compare(expected, observed) == []

    # Low word of link_error from the first snapshot, high word from the second
    observed["reads"]["following_1018@0x1018"]["value"] = 1
    misses = compare(expected, observed)
    assert misses == ["/reads/following_1018@0x1018/value: 1 (0x1), expected 2 (0x2)"]


def test_held_core_expects_the_reset_response():
    expected = expected_of("readahead_reset")
    reads = expected["reads"]
    for offset in range(0x1018, 0x103C, 4):
        assert reads["held_%x@0x%04x" % (offset, offset)]["value"] == {"any_of": [0, 0xFFFFFFFF]}
        assert {"underrun": 0, "error": 0} not in reads["held_%x.status" % offset]["any_of"]
        assert reads["after_%x@0x%04x" % (offset, offset)]["value"] == 0
        assert reads["partial_%x@0x1000" % offset]["value"] > 0
        assert expected["resets"]["hold_%x" % offset] == expected["resets"]["release_%x" % offset] == "ok"

    # Old counts in the held burst fail
    observed = observed_as(expected)
    observed["reads"]["held_1018@0x1018"]["value"] = 1
    assert compare(expected, observed)


def test_burst_words_equal_single_reads():
    expected = expected_of("readahead_windows")
    pairs = expected["same_reads"]
    assert ["link_b_eye_a@0x0170", "link_b_eye_a.single@0x0170"] in pairs
    observed = observed_as(expected)
    observed["reads"]["link_b_eye_a@0x0170"]["value"] = 0x01020304
    observed["reads"]["link_b_eye_a.single@0x0170"]["value"] = 0x01020304
    assert compare(expected, observed) == []

    observed["reads"]["link_b_eye_a.single@0x0170"]["value"] = 0x01020305
    assert compare(expected, observed) == [
        "/same_reads/link_b_eye_a@0x0170: 0x01020304, read singly 0x01020305"]
    del observed["reads"]["link_b_eye_a.single@0x0170"]
    assert compare(expected, observed) == [
        "/reads/link_b_eye_a.single@0x0170: missing",
        "/same_reads/link_b_eye_a@0x0170: link_b_eye_a.single@0x0170 missing"]


def test_held_window_only():
    reads = expected_of("readahead_windows")["reads"]
    assert reads["capture_held@0x2ffc"]["value"] == 0
    assert reads["capture_held@0x3000"]["value"] == {"any_of": [0, 0xFFFFFFFF]}
    assert reads["capture_held@0x30fc"]["value"] == {"any_of": [0, 0xFFFFFFFF]}
    assert reads["capture_held@0x3100"]["value"] == 0
    assert reads["capture_released@0x3000"]["value"] == 0


def test_link_burst_needs_quiet_links(tmp_path):
    path = tmp_path / "case.yaml"
    path.write_text("steps:\n"
                    "  - traffic:\n"
                    "      A:\n"
                    "        - {bad_blocks: 1, at: 10}\n"
                    "        - {frames: 1, size: 256, stream: 1}\n"
                    "  - host:\n"
                    "      - {op: burst, address: 0x0130, words: 8}\n")
    with pytest.raises(cases.CaseError, match="without link events"):
        cases.run(cases.build(cases.load(str(path))))


def test_singles_refused_with_a_domain_held(tmp_path):
    path = tmp_path / "case.yaml"
    path.write_text("steps:\n"
                    "  - host:\n"
                    "      - {op: reset_hold, domain: sdram}\n"
                    "      - {op: burst, address: 0x2ff0, words: 8, singles: true}\n")
    with pytest.raises(cases.CaseError, match="single reads"):
        cases.run(cases.build(cases.load(str(path))))
