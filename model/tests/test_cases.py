# Traffic cases and command line

import glob
import json
import os

import pytest

from tpa import case as cases
from tpa.analyzer import Analyzer
from tpa.__main__ import compare, main
from tpa.tracker import record_fields
from tpa.tracker_case import run_tracker_case

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.yaml")))
TRACKER_CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "tracker", "*.yaml")))


def expected_of(name):
    built = cases.build(cases.load(os.path.join(ROOT, "tests", "cases", name + ".yaml")))
    return cases.run(built)[0]


def record(expected, key):
    return record_fields(expected["records"][key])


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p) for p in CASES])
def test_case_builds(path):
    expected = cases.run(cases.build(cases.load(path)))[0]
    assert "end" in expected.get("counters", {}) or expected.get("counter_deltas")
    assert "end" in expected["links"]


def test_tracker_cases_present():
    assert TRACKER_CASES, "no tracker cases in tests/cases/tracker"


@pytest.mark.parametrize("path", TRACKER_CASES, ids=[os.path.basename(p) for p in TRACKER_CASES])
def test_tracker_case(path):
    assert run_tracker_case(path) == []
    assert run_tracker_case(path, upgrade=True) == []


def test_min_frames():
    expected = expected_of("min_frames")
    for port in "AB":
        counters = expected["counters"]["end"][port]
        assert counters["frames"] == counters["good"] == 300
    assert record(expected, "end A 1")["lost"] == 0 and record(expected, "end A 1")["highest"] == 299


def test_loss_cases():
    expected = expected_of("loss")
    assert record(expected, "end A 1")["lost"] == 100
    stream = record(expected, "end B 2")
    assert stream["lost"] == 0 and stream["pending"] == 4


def test_swaps():
    expected = expected_of("swaps")
    first = record(expected, "step1.0 A 1")
    assert first["reordered"] == 1 and first["lost"] == 0 and first["frames"] == 40
    after = record(expected, "end A 1")
    assert after["reordered"] == 1 and after["lost"] == 0 and after["frames"] == 20
    assert record(expected, "end B 2")["reordered"] == 1
    # 104 is 32 behind 136, so late, and 105 is a duplicate inside the window
    edge = record(expected, "step1.1 B 3")
    assert edge["duplicate"] == 1 and edge["late"] == 1
    restarted = record(expected, "end B 3")
    assert restarted["late"] == 2 and restarted["resyncs"] == 1 and restarted["lost"] == 100


def test_bad_blocks():
    expected = expected_of("bad_blocks")
    links = expected["links"]["end"]
    # epoch 1 from training, then one per bad block and one for the framing error
    assert links["A"]["epoch"] == 22 and links["A"]["crc_errors"] == 20
    assert links["B"]["epoch"] == 3 and links["B"]["crc_errors"] == 1
    assert links["A"]["framing_errors"] == links["B"]["framing_errors"] == 1
    counters = expected["counters"]["end"]
    assert counters["A"]["link_error"] == 1 and counters["A"]["link_lost_frames"] > 0
    assert counters["A"]["link_lost_frames"] == links["A"]["lost_frames"]
    assert record(expected, "end A 1")["resyncs"] == 2 and record(expected, "end A 1")["lost"] == 0


def test_clock_stop():
    expected = expected_of("clock_stop")
    links = expected["links"]["end"]
    assert links["A"]["epoch"] == 2 and links["A"]["lost_frames"] == 5 and links["B"]["epoch"] == 1
    assert expected["counters"]["end"]["A"]["link_error"] == 1
    stream = record(expected, "end A 1")
    assert stream["frames"] == 95 and stream["resyncs"] == 1 and stream["lost"] == 0
    assert record(expected, "end B 2")["frames"] == 200 and record(expected, "end B 3")["frames"] == 350


def test_retrain():
    expected = expected_of("retrain")
    links = expected["links"]["end"]
    assert links["A"]["epoch"] == 1 and links["B"]["epoch"] == 2 and links["B"]["lost_frames"] == 0
    assert record(expected, "end B 2")["frames"] == 70 and record(expected, "end B 2")["resyncs"] == 1
    assert record(expected, "end A 4")["frames"] == 350
    assert expected["resets"] == {"retrain_b": "ok"}


def test_framing_error():
    expected = expected_of("framing_error")
    links = expected["links"]["end"]
    assert links["A"]["framing_errors"] == 1 and links["B"]["framing_errors"] == 1
    assert links["A"]["epoch"] == 2 and links["B"]["epoch"] == 2
    assert record(expected, "end A 1")["resyncs"] == 1 and record(expected, "end A 1")["lost"] == 0


def test_bad_signature_leaves_record():
    expected = expected_of("bad_signature")
    counters = expected["counters"]["end"]["A"]
    assert (counters["fill_error"], counters["checksum_error"], counters["no_signature"]) == (2, 1, 1)
    stream = record(expected, "end A 1")
    # the four damaged frames are never tracked, so their sequences stay pending
    assert stream["frames"] == 20 and stream["lost"] == 0 and stream["pending"] == 4
    b = record(expected, "end B 9")
    assert b["frames"] == 10 and b["latency_min"] == 800


def test_capture_rate():
    expected = expected_of("capture_rate")
    counters = expected["counters"]["burst"]
    # A has 3.6 tokens when its burst starts, B a full bucket of 8
    assert counters["A"]["capture_requests"] == 40 and counters["A"]["capture_rate_drops"] == 37
    assert counters["B"]["capture_requests"] == 30 and counters["B"]["capture_rate_drops"] == 22
    assert expected["config"]["clamped"][1:] == [700_000, 300_000]
    assert [len(expected["captures"]["end"][port]) for port in "AB"] == [11, 16]
    assert expected["ring"]["end"] == {"count": 27, "drops": 0, "overwrites": 0}


def test_resets_keep_only_exact_results():
    expected = expected_of("resets")

    # Check the snapshot ahead of the resets in full
    before = expected["counters"].pop("before_resets")
    for port in "AB":
        assert before[port]["frames"] == before[port]["good"] == 200 and before[port]["bytes"] == 12_800
        assert before[port]["event_drops"] == 0 and sum(before[port].values()) == 13_200
    seen = {"counters": {"before_resets": {port: dict(before[port]) for port in "AB"}}}
    assert compare({"counters": {"before_resets": before}}, seen) == []
    seen["counters"]["before_resets"]["B"]["good"] = 199
    assert compare({"counters": {"before_resets": before}}, seen) == [
        "/counters/before_resets/B/good: 199 (0xc7), expected 200 (0xc8)"]

    # Only the events dropped in the tracker wipe stay absolute after them, as a range
    for label, ports in expected["counters"].items():
        for port in "AB":
            drops = ports[port]["event_drops"]
            assert set(ports[port]) == {"event_drops"}
            assert 400 < drops["min"] <= 449 and 450 <= drops["max"] < 500
    assert set(expected["resets"]) == {"core", "tracker", "sdram", "regbus", "regbus_read"}
    delta = expected["counter_deltas"]["before->after"]
    assert delta["A"]["good"] == 150 and delta["A"]["fcs_error"] == 2
    assert delta["B"]["good"] == 350 and delta["B"]["fcs_error"] == 2
    assert sorted(expected["records"]) == ["end A 3", "end B 4"]
    assert record(expected, "end A 3")["epoch"] == 1
    assert len(expected["captures"]["end"]["A"]) == 2
    config = [1 << 4 | 1 << 20, 200_000, 200_000]
    assert expected["config"]["config_after_sdram"] == expected["config"]["after"] == config


@pytest.mark.parametrize("name, overwrite", [("ring_stop", 0), ("ring_overwrite", 1)])
def test_ring_release(name, overwrite):
    expected = expected_of(name)
    ring = expected["ring"]
    assert expected["config"]["mode"][0] >> 31 == overwrite
    assert ring["written"]["count"] == 5 and ring["released"]["count"] == 3
    assert ring["emptied"]["count"] == ring["after_empty_release"]["count"] == 0
    assert ring["second_burst"]["count"] == 3
    assert all(entry["drops"] == entry["overwrites"] == 0 for entry in ring.values())
    assert sum(len(records) for records in expected["captures"]["end"].values()) == 3


def test_irq_follows_enable_and_clear():
    irq = expected_of("ring_overwrite")["irq"]
    assert irq["disabled"] == {"capture": 1, "irq_n": 1}
    assert irq["enabled"] == irq["second_burst"] == {"capture": 1, "irq_n": 0}
    assert irq["cleared"] == {"capture": 0, "irq_n": 1}


def test_release_with_no_record_does_nothing():
    analyzer = Analyzer()
    analyzer.release_capture()
    analyzer.ring.write(bytes(160))
    analyzer.release_capture()
    assert analyzer.ring.records == []


def test_tracker_case_repeat_and_reset(tmp_path):
    path = tmp_path / "case.yaml"
    path.write_text("steps:\n"
                    "  - {op: event, stream: 1, seq: 10, repeat: 5}\n"
                    "  - {op: snapshot, stream: 1, expect: {frames: 5, highest: 14, empty: 0}}\n"
                    "  - {op: reset}\n"
                    "expect: {1: {empty: 1}}\n")
    assert run_tracker_case(str(path)) == []
    path.write_text("steps:\n  - {op: event, stream: 1, seq: 10, repeat: 5}\nexpect: {1: {highest: 10}}\n")
    assert run_tracker_case(str(path)) == ["%s final stream 1: highest is 14, expected 10" % path]


def test_quiet_line():
    expected = expected_of("quiet_line")
    assert all(value == 0 for port in "AB" for value in expected["counters"]["end"][port].values())
    assert expected["records"] == {}
    for port in "AB":
        links = expected["links"]["end"][port]
        assert links.pop("retrain_time") == {"min": 12_901, "max": 40_000}
        assert links.pop("retrains") == {"min": 0, "max": 1}
        assert links.pop("epoch") == 1 and all(value == 0 for value in links.values())


def test_compare_reports_mismatch_and_missing(tmp_path, capsys):
    expected = {"counters": {"end": {"A": {"frames": 3, "good": 3}}},
                "records": {"end A 1": [0] * 32}, "captures": {"end": {"A": ["ca" + "00" * 159]}}}
    observed = json.loads(json.dumps(expected))
    assert compare(expected, observed) == []
    observed["counters"]["end"]["A"]["good"] = 2
    del observed["counters"]["end"]["A"]["frames"]
    observed["records"]["end A 1"][4] = 1
    observed["captures"]["end"]["A"][0] = "ca01" + "00" * 158
    misses = compare(expected, observed)
    assert len(misses) == 4
    extra = json.loads(json.dumps(expected))
    extra["captures"]["end"]["A"].append("ca" + "00" * 159)
    assert compare(expected, extra) == ["/captures/end/A: 2 entries, expected 1"]
    assert any("frames: missing" in miss for miss in misses)
    assert any("/lost:" in miss for miss in misses)
    assert any(" port:" in miss for miss in misses)

    (tmp_path / "e.json").write_text(json.dumps(expected))
    (tmp_path / "o.json").write_text(json.dumps(observed))
    assert main(["compare", str(tmp_path / "e.json"), str(tmp_path / "o.json")]) == 1
    assert main(["compare", str(tmp_path / "e.json"), str(tmp_path / "missing.json")]) == 2
    (tmp_path / "bad.json").write_text("{")
    assert main(["compare", str(tmp_path / "e.json"), str(tmp_path / "bad.json")]) == 2
    assert main(["compare", str(tmp_path / "e.json"), str(tmp_path / "e.json")]) == 0


def test_compare_range():
    assert compare({"x": {"min": 1, "max": 3}}, {"x": 2}) == []
    assert compare({"x": {"min": 1, "max": 3}}, {"x": 4}) != []
    assert compare({"x": {"min": 1, "max": 3}}, {}) != []


def test_unknown_case_keys_are_refused(tmp_path):
    path = tmp_path / "bad.yaml"
    path.write_text("steps:\n  - traffic:\n      A:\n        - {frames: 1, sise: 64}\n")
    with pytest.raises(cases.CaseError):
        cases.build(cases.load(str(path)))


def test_capture_decisions_near_a_token_are_refused(tmp_path):
    path = tmp_path / "near.yaml"
    path.write_text("capture:\n  mask: {A: [good]}\n  rate: {A: 100000}\n"
                    "steps:\n  - traffic:\n      A:\n        - {frames: 30, size: 1518, stream: 1}\n")
    with pytest.raises(cases.CaseError, match="too close to a token"):
        cases.run(cases.build(cases.load(str(path))))


def test_first_word_retrain_follows_training():
    expected = expected_of("retrain_first_word")
    assert expected["first_word"] == {"B": "ok, 1 lost in the partial block"}

    # Check the snapshot ahead of the retrain exactly
    before = expected["counters"]["before_retrain"]
    assert before["A"]["good"] == 50 and before["B"]["good"] == 20 and before["B"]["bytes"] == 2_560
    assert all(isinstance(value, int) for port in "AB" for value in before[port].values())
    lost = {"links": expected["links"]}
    frames = {"counters": {"after_retrain": {"B": {"frames": expected["counters"]["after_retrain"]["B"]["frames"]}}}}
    assert "after_training" in lost["links"]["end"]["B"]["lost_frames"]

    # Place the come-up from RETRAIN_TIME: 12,915 word clocks lose 1,618 frames
    def observed(lost_frames, count, time=12_915, retrains=1):
        end = {"A": {"epoch": 1, "lost_frames": 0, "crc_errors": 0, "framing_errors": 0, "core_drops": 0,
                     "retrains": 0, "retrain_time": 13_000},
               "B": {"epoch": 2, "lost_frames": lost_frames, "crc_errors": 0, "framing_errors": 0,
                     "core_drops": 0, "retrains": retrains, "retrain_time": time}}
        return {"links": {"end": end}, "counters": {"after_retrain": {"B": {"frames": count}}}}

    assert compare(json.loads(json.dumps(lost)), observed(1618, 3828)) == []
    assert compare(json.loads(json.dumps(frames)), observed(1618, 3828)) == []
    assert compare(json.loads(json.dumps(lost)), observed(1617, 3829, time=12_906)) == []
    assert compare(json.loads(json.dumps(lost)), observed(1998, 3828))
    assert compare(json.loads(json.dumps(frames)), observed(1618, 3448))
    assert compare(json.loads(json.dumps(lost)), observed(1618, 3828, retrains=2))
    assert compare(json.loads(json.dumps(lost)), observed(1612, 3834, time=12_867))


def test_lane_taps_follow_lane_delays():
    delays = [292, 16, 219, 247, 295, 7, 105, 236, 251, 142, 82, 17, 266, 250, 167, 38, 127, 184]
    taps = [56, 67, 59, 58, 56, 68, 64, 58, 58, 62, 65, 67, 57, 58, 61, 66, 63, 60]
    words = [sum(taps[lane] << 8 * (lane % 4) for lane in range(word * 4, min(18, word * 4 + 4)))
             for word in range(5)]
    rule = {"lane_phase": {"lane_ps": delays, "tap_ps": 25, "ui_ps": 1e6 / 600, "taps": 128,
                           "tolerance_taps": cases.LANE_TAP_TOLERANCE, "eye_taps": cases.scan_eye_taps(200)}}
    expected = {"links": {"end": {"A": {"lane_tap": rule}}}}
    assert compare(expected, {"links": {"end": {"A": {"lane_tap": words}}}}) == []

    # A lane 4 taps off its link is SCAN's chance, 5 taps is a miss
    for step, missed in ((4, False), (-4, False), (5, True), (-5, True)):
        moved = list(words)
        moved[0] += step << 8
        assert bool(compare(expected, {"links": {"end": {"A": {"lane_tap": moved}}}})) == missed
    assert compare(expected, {"links": {"end": {"A": {"lane_tap": [0] * 5}}}})

    # Lane 1 may sit in the middle of the eye that tap 127 cuts short
    delays[1], taps[1] = 3, 119
    words = [sum(taps[lane] << 8 * (lane % 4) for lane in range(word * 4, min(18, word * 4 + 4)))
             for word in range(5)]
    assert compare(expected, {"links": {"end": {"A": {"lane_tap": words}}}}) == []
    words[0] -= 14 << 8
    assert compare(expected, {"links": {"end": {"A": {"lane_tap": words}}}})


@pytest.mark.parametrize("name", ["resets", "retrain_first_word"])
def test_gen_prints_ruled_counts(name, tmp_path, capsys):
    assert main(["gen", os.path.join(ROOT, "tests", "cases", name + ".yaml"), str(tmp_path)]) == 0
    expected = json.load(open(tmp_path / "expected.json"))
    assert "lane_phase" in expected["links"]["end"]["A"]["lane_tap"]
    assert "tpa: end port A" in capsys.readouterr().out


def test_lane_tap_rule_follows_the_scan_chance():
    from tpa import scan
    budget = scan.FALSE_MISS / scan.FULL_RUN_LANES
    assert abs(scan.headers_pass(1 / 8, 1 / 4) - 0.1797) < 1e-4
    assert scan.lane_miss_chance(cases.LANE_TAP_TOLERANCE, cases.RANDOM_EDGE_PS) <= budget
    assert scan.lane_miss_chance(cases.LANE_TAP_TOLERANCE - 0.5, cases.RANDOM_EDGE_PS) > budget
    assert scan.run_growth_chance(cases.SCAN_CHANCE_TAPS, cases.RANDOM_EDGE_PS) <= budget
    assert scan.run_growth_chance(cases.SCAN_CHANCE_TAPS - 1, cases.RANDOM_EDGE_PS) > budget
    assert cases.scan_eye_taps(cases.RANDOM_EDGE_PS) == [33, 42]


POWER_UP = ("seed: 3\nsim_seed: 41\nstart_csr_we: 1\nready_reads: [CAPTURE_CTRL, MEMTEST_ROWS]\n"
            "capture: {write: false}\nsteps:\n  - traffic:\n      A:\n        - {frames: 4, size: 64}\n")


def write_power_up(tmp_path, text):
    path = tmp_path / "case.yaml"
    path.write_text(text)
    return str(path)


def test_power_up_case_names_its_seed_and_reads_before_the_configuration(tmp_path):
    expected = cases.generate(write_power_up(tmp_path, POWER_UP), str(tmp_path / "out"))
    assert (tmp_path / "out" / "sim_args").read_text().split() == ["+verilator+seed+41", "+start_csr_we=1"]
    script = (tmp_path / "out" / "script.txt").read_text().split("\n")
    assert script[:2] == ["read CAPTURE_CTRL@0x3000.power_up 00003000 00000000",
                          "read MEMTEST_ROWS@0x3040.power_up 00003040 00000000"]
    assert not any(line.startswith("config ") for line in script)
    assert expected["reads"]["CAPTURE_CTRL@0x3000.power_up"] == {"address": 0x3000, "value": 0}
    assert expected["reads"]["MEMTEST_ROWS@0x3040.power_up"] == {"address": 0x3040, "value": 0x1000}
    assert "config" not in expected["steps"]
    assert expected["counters"]["end"]["A"]["capture_requests"] == 0


@pytest.mark.parametrize("extra", ["sim_seed: 0\n", "sim_seed: 1.5\n", "start_csr_we: 2\n",
                                   "ready_reads: [NO_SUCH_REGISTER]\n", "ready_reads: [HIST_EDGES_A]\n",
                                   "capture: {write: false, mask: {A: [good]}}\n", "capture: {wrte: false}\n"])
def test_power_up_case_refuses_bad_keys(tmp_path, extra):
    text = "seed: 3\nsteps:\n  - traffic:\n      A:\n        - {frames: 4, size: 64}\n" + extra
    if extra.startswith("start_csr_we"):
        text += "sim_seed: 41\n"
    with pytest.raises(cases.CaseError):
        cases.generate(write_power_up(tmp_path, text), str(tmp_path / "out"))


def test_start_csr_we_needs_a_seed(tmp_path):
    text = "seed: 3\nstart_csr_we: 1\nsteps:\n  - traffic:\n      A:\n        - {frames: 4, size: 64}\n"
    with pytest.raises(cases.CaseError):
        cases.generate(write_power_up(tmp_path, text), str(tmp_path / "out"))


def test_case_without_ready_reads_needs_no_register_header(tmp_path, monkeypatch):
    # a tree of release 1.0, as the compatibility run builds it, has no header
    from tpa import registers

    def no_header(path=None):
        raise registers.RegisterError("cannot read the register header: no file")

    monkeypatch.setattr(registers, "read_header", no_header)
    text = "seed: 3\nsteps:\n  - traffic:\n      A:\n        - {frames: 4, size: 64}\n"
    cases.generate(write_power_up(tmp_path, text), str(tmp_path / "out"))
    with pytest.raises(cases.CaseError):
        cases.generate(write_power_up(tmp_path, POWER_UP), str(tmp_path / "out2"))
