# Random level, delay steps and the eye at the IDDR71B

import json
import os

import pytest

from tpa import case as cases

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
SHORT = "seed: 4\ntrain_us: 50\nsteps:\n  - traffic:\n      A:\n        - {frames: 2, size: 64}\n"
STEP = ("seed: 4\ntrain_us: 50\nrandom_edge_ps: {B: %d}\nsteps:\n  - traffic:\n      B:\n"
        "        - {frames: 2, size: 64}\n        - {delay_step_ps: %d}\n        - {frames: 2, size: 64}\n")


def write_case(tmp_path, text):
    path = tmp_path / "case.yaml"
    path.write_text(text)
    return str(path)


def case_path(name):
    return os.path.join(ROOT, "tests", "cases", name + ".yaml")


def test_defaults_leave_the_link_file_as_before(tmp_path):
    cases.generate(write_case(tmp_path, SHORT), str(tmp_path / "out"))
    text = (tmp_path / "out" / "link_a.json").read_text()
    assert "random_edge_ps" not in text and "delay_steps" not in text


def test_random_level_and_step_reach_the_link_file(tmp_path):
    cases.generate(write_case(tmp_path, STEP % (250, -215)), str(tmp_path / "out"))
    events = json.loads((tmp_path / "out" / "link_b.json").read_text())
    assert events["random_edge_ps"] == 250
    assert len(events["delay_steps"]) == 1
    step = events["delay_steps"][0]
    assert step["ps"] == -215 and step["step_word"] % 16 == 0
    assert "random_edge_ps" not in (tmp_path / "out" / "link_a.json").read_text()


@pytest.mark.parametrize("random_ps, step", [(501, -100), (-1, -100), (250, 0), (250, 1200), (200, 1667)])
def test_bad_random_level_or_step_is_refused(tmp_path, random_ps, step):
    with pytest.raises(cases.CaseError, match="random_edge_ps|delay_step_ps"):
        cases.generate(write_case(tmp_path, STEP % (random_ps, step)), str(tmp_path / "out"))


def test_eye_of_the_design_notes():
    first, last = cases.clean_taps(0, 200)
    assert (last - first) * cases.TAP_PS == pytest.approx(846.7, abs=0.1)
    first, last = cases.clean_taps(0, 250)
    assert (last - first) * cases.TAP_PS == pytest.approx(746.7, abs=0.1)


def test_eye_centre_lies_near_tap_14_5_after_the_step():
    first, last = cases.clean_taps(1149, 250)
    assert ((first + last) / 2) % (cases.UI_PS / cases.TAP_PS) == pytest.approx(14.5, abs=0.05)
    assert not cases.clean_at(1149, 250, 64) and not cases.clean_at(1149, 250, 32)
    assert cases.clean_at(1364, 250, 64)


def test_one_attempt_makes_retrains_exact(tmp_path):
    text = ("seed: 4\ntrain_us: 50\none_attempt: [A]\nsteps:\n  - traffic:\n      A:\n"
            "        - {frames: 2, size: 64}\n        - {retrain: {idle_us: 300}}\n        - {frames: 2, size: 64}\n")
    expected = cases.run(cases.build(cases.load(write_case(tmp_path, text))))[0]
    assert expected["links"]["end"]["A"]["retrains"] == {"min": 1, "max": 1}
    assert expected["links"]["end"]["B"]["retrains"] == {"min": 0, "max": 1}


def test_lane_groups_half_a_bit_apart_share_no_tap():
    case = cases.load(case_path("train_phase_split"))
    lanes = case["sub_bit_skew_ps"]["A"]
    at_64 = [cases.clean_at(d, 200, 64) for d in lanes]
    at_32 = [cases.clean_at(d, 200, 32) for d in lanes]
    assert sum(at_64) == 9 and sum(at_32) == 9 and not any(a and b for a, b in zip(at_64, at_32))
    groups = sorted(lanes)
    assert 800 <= groups[9] - groups[8] and groups[-1] - groups[0] <= 870


def test_retrain_phase_step_expects_one_retrain_and_the_up_state(tmp_path):
    expected = cases.generate(case_path("retrain_phase_step"), str(tmp_path / "out"))
    assert expected["links"]["end"]["B"]["retrains"] == {"min": 1, "max": 1}
    assert expected["links"]["end"]["A"]["retrains"] == {"min": 0, "max": 1}
    assert expected["reads"]["retrain_state_b"] == {"address": 0x140, "value": 2 << 16 | 5}
    assert expected["links"]["end"]["B"]["lane_tap"]["lane_phase"]["lane_ps"] == [1149] * 18


def test_phase_split_trains_within_1_ms_of_power_up():
    built = cases.build(cases.load(case_path("train_phase_split")))
    assert 0.999e9 < built["train"] * cases.link.BLOCK_PS + 200_000 < 1e9
