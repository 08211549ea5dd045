# Lane skew and clock offsets of the front-end model

import json
import os

import pytest

from tpa import case as cases
from tpa import link
from tpa.__main__ import compare

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


def case_path(name):
    return os.path.join(ROOT, "tests", "cases", name + ".yaml")


def write_case(tmp_path, text):
    path = tmp_path / "case.yaml"
    path.write_text(text)
    return str(path)


def header_spacing(built, port):
    headers = built["ports"][port].writer.headers
    return (headers[-1] - headers[0]) / (len(headers) - 1)


SHORT = "seed: 3\nsteps:\n  - traffic:\n      A:\n        - {frames: 200, size: 64}\n"


def test_slow_clocks_bring_frames_closer_on_the_link(tmp_path):
    nominal = cases.build(cases.load(write_case(tmp_path, SHORT)))
    slow_text = SHORT + "clock_ppm: {A: -200, B: -200}\nline_ppm: {A: 100}\n"
    slow = cases.build(cases.load(write_case(tmp_path, slow_text)))
    ratio = header_spacing(slow, 0) / header_spacing(nominal, 0)
    assert ratio == pytest.approx((1 - 200e-6) / (1 + 100e-6), abs=2e-5)
    expected = cases.run(slow)[0]
    assert expected["counters"]["end"]["A"]["good"] == 200


def test_clock_offset_reaches_the_link_file(tmp_path):
    cases.generate(write_case(tmp_path, SHORT + "clock_ppm: {B: -200}\n"), str(tmp_path / "out"))
    assert '"clock_ppm": 0,' in (tmp_path / "out" / "link_a.json").read_text()
    assert '"clock_ppm": -200,' in (tmp_path / "out" / "link_b.json").read_text()


def test_link_down_expects_no_training_and_no_frames():
    expected = cases.run(cases.build(cases.load(case_path("lane_skew_beyond"))))[0]
    assert expected["counters"]["end"]["B"]["frames"] == 0
    assert expected["counters"]["end"]["A"]["good"] == 200
    assert expected["links"]["end"]["B"]["epoch"] == 0
    assert expected["reads"]["end_link_state_a"] == {"address": 0x100, "value": 0x10005}
    assert expected["reads"]["end_link_state_b"] == {"address": 0x140, "value": {"min": 0, "max": 4}}
    assert expected["reads"]["end_retrains_b"] == {"address": 0x148, "value": {"min": 1, "max": 2**32 - 1}}
    assert expected["training"] == {"A": "up", "B": "down"}
    assert not any(key.split()[1] == "B" for key in expected["records"])


def test_link_state_read_refuses_a_link_that_came_up():
    expected = cases.run(cases.build(cases.load(case_path("lane_skew_beyond"))))[0]
    observed = json.loads(json.dumps(expected))
    observed["reads"]["end_link_state_b"]["value"] = 2
    observed["reads"]["end_retrains_b"]["value"] = 2
    assert compare({"reads": expected["reads"]}, observed) == []
    observed["reads"]["end_link_state_b"]["value"] = 0x10005
    assert compare({"reads": expected["reads"]}, observed) != []
    observed["reads"]["end_link_state_b"]["value"] = 0
    observed["reads"]["end_retrains_b"]["value"] = 0
    assert compare({"reads": expected["reads"]}, observed) != []


def test_link_down_refuses_frames(tmp_path):
    path = write_case(tmp_path, "link_down: [A]\nsteps:\n  - traffic:\n      A:\n        - {frames: 1}\n")
    with pytest.raises(cases.CaseError):
        cases.build(cases.load(path))


def test_link_down_file_stops_before_the_first_frame(tmp_path):
    cases.generate(case_path("lane_skew_beyond"), str(tmp_path))
    words = {}
    for name in "ab":
        text = (tmp_path / ("link_%s.json" % name)).read_text()
        words[name] = int(text.split('"words": ')[1].split(",")[0])
    first = int((tmp_path / "script.txt").read_text().split("traffic ")[1].split()[0])
    assert words["b"] < first - 500 < words["a"]


def test_lane_skew_case_sits_at_the_limit(tmp_path, capsys):
    cases.generate(case_path("lane_skew"), str(tmp_path))
    lines = [line for line in capsys.readouterr().out.splitlines() if "lane skew" in line]
    assert len(lines) == 2
    for line in lines:
        skew = float(line.split("skew ")[1].split()[0])
        assert 19.0 < skew <= 19.1


def test_explicit_sub_bit_skew_is_checked(tmp_path):
    base = "seed: 1\nsteps:\n  - traffic:\n      A:\n        - {frames: 1}\n"
    good = write_case(tmp_path, base + "sub_bit_skew_ps: {A: [%s]}\n" % ", ".join(["100"] * 18))
    cases.generate(good, str(tmp_path / "good"))
    assert "100, 100" in (tmp_path / "good" / "link_a.json").read_text()
    short = write_case(tmp_path, base + "sub_bit_skew_ps: {A: [100, 200]}\n")
    with pytest.raises(cases.CaseError):
        cases.generate(short, str(tmp_path / "short"))
    wide = write_case(tmp_path, base + "skew_bits: {A: [%s]}\n" % ", ".join(["112"] * 18))
    with pytest.raises(cases.CaseError):
        cases.generate(wide, str(tmp_path / "wide"))


def test_slow_link_clock_moves_a_capture_decision():
    # The bucket starts empty at the configuration write, and its first token
    # falls due 10 ms later at 100 records a second. The frame reaches the
    # core 5 us before that at the nominal clock and 5 us after it with link A
    # 1,000 ppm slow, because its blocks and the host's words stretch alike.
    outcomes = {}
    for ppm in (0, -1000):
        case = {"clock_ppm": {"A": ppm}, "capture": {"mask": {"A": ["good"]}, "rate": {"A": 100}},
                "steps": [{"traffic": {"A": [{"idle_us": 9636}, {"frames": 1, "stream": 3}]}}]}
        built = cases.build(case)
        frame = cases.receive(built["ports"][0], built["train"])[1][0]
        counters = cases.run(built)[0]["counters"]["end"]["A"]
        outcomes[ppm] = (frame.time_ps, counters["capture_requests"], counters["capture_rate_drops"])
    assert outcomes[-1000][0] / outcomes[0][0] == pytest.approx(1 / (1 - 1e-3), rel=1e-6)
    assert outcomes[0][1:] == (1, 1)
    assert outcomes[-1000][1:] == (1, 0)


def test_skew_beyond_a_word_survives_the_model():
    writer = link.LinkWriter()
    writer.idle(link.BLOCK_BYTES * 4)
    writer.frame(bytes(range(64)), link_seq=1)
    writer.idle_blocks(8)
    skew = [30 if lane % 2 == 0 else 0 for lane in range(link.LANES)]
    decoded = link.decode_blocks(link.encode_blocks(writer.blocks(), skew))
    assert all(block[3] for block in decoded)


def test_oscillator_offset_reaches_the_simulation(tmp_path):
    cases.generate(write_case(tmp_path, SHORT + "ref_ppm: -200\n"), str(tmp_path / "out"))
    assert (tmp_path / "out" / "sim_args").read_text().split() == ["+ref_ppm=-200"]
    cases.generate(write_case(tmp_path, SHORT), str(tmp_path / "nominal"))
    assert not (tmp_path / "nominal" / "sim_args").exists()
    with pytest.raises(cases.CaseError):
        cases.build(cases.load(write_case(tmp_path, SHORT + "ref_ppm: 1.5\n")))


def test_slow_oscillator_slows_the_token_bucket():
    # A bucket at 1,000 records a second, empty at 0, earns its first token
    # 1 ms later at the nominal clock and 5 us later again at -5,000 ppm
    from tpa.analyzer import Limiter
    nominal, slow = Limiter(guard_ps=0), Limiter(guard_ps=0)
    slow.clock_scale = 1 - 5000e-6
    for limiter in (nominal, slow):
        limiter.set_rate(1000, 0)
    assert nominal.take(1_002_000_000)
    assert not slow.take(1_002_000_000)
    assert slow.take(1_008_000_000)


def test_repeated_sizes_report_their_start_lanes(tmp_path, capsys):
    text = ("seed: 3\nsteps:\n  - traffic:\n      A:\n"
            "        - {frames: 32, repeat: 16, size: [65, 64], rate: link}\n")
    cases.generate(write_case(tmp_path, text), str(tmp_path / "out"))
    assert "port A: 1 of 2 sizes met all 16 start lanes of the core word, fewest 1\n" in capsys.readouterr().out
