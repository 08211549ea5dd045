# Top-level cases of the second signature version

import collections
import functools
import glob
import os

import pytest

from tpa import case as cases
from tpa.tracker import record_fields

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
V2_CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "v2_*.yaml")))
NAMES = ["offsets", "jumbo", "mixed_line_rate", "chance_matches", "chance_long", "corrupt", "latency",
         "fill_seed", "histogram"]


@functools.lru_cache(maxsize=None)
def outcome(name, versions=(1, 2)):
    built = cases.build(cases.load(os.path.join(ROOT, "tests", "cases", "v2_%s.yaml" % name)))
    expected, analyzer, _ = cases.run(built, versions)
    return built, expected, analyzer


def record(name, key):
    return record_fields(outcome(name)[1]["records"][key])


def classes(name, port):
    return [(result["class"], result["offset"], result["version"], result["stream_id"])
            for result in outcome(name)[2].ports[port].results]


def test_every_case_is_present():
    assert sorted(os.path.basename(path) for path in V2_CASES) == sorted("v2_%s.yaml" % n for n in NAMES)


@pytest.mark.parametrize("name", NAMES)
def test_signatures_register_and_release_1_0(name):
    _, expected, analyzer = outcome(name)
    assert expected["reads"]["signatures"] == {"address": 12, "value": 3}
    assert expected["reads"]["version"] == 0x0100
    # The analyzer of release 1.0 finds no version 2 signature and reads 0 there
    _, old, old_analyzer = outcome(name, (1,))
    assert old["reads"]["signatures"]["value"] == 0
    assert not any(result["version"] == 2 for port in old_analyzer.ports for result in port.results)


def test_offsets_cover_every_offset_and_start_lane():
    built, expected, analyzer = outcome("offsets")
    for port in (0, 1):
        results = analyzer.ports[port].results
        assert all(r["class"] == "good" and r["version"] == 2 for r in results)
        raw = [r["offset"] for r in results[:64]]
        assert sorted(raw) == list(range(64))
        starts = [(header + 16) % 16 for header in built["ports"][port].writer.headers]
        assert len(starts) == len(results) and set(starts) == set(range(16))
        signature_lanes = {(start + r["offset"]) % 16 for start, r in zip(starts, results)}
        assert signature_lanes == set(range(16))
    for key, frames in (("end A 2", 48), ("end A 3", 32), ("end A 4", 32), ("end B 21", 32), ("end B 22", 32)):
        assert record("offsets", key)["frames"] == frames


def test_jumbo_frames():
    counters = outcome("jumbo")[1]["counters"]["end"]
    assert counters["A"]["good"] == 28 and counters["A"]["oversize"] == 1
    assert counters["B"]["good"] == 28
    stream = record("jumbo", "end A 5")
    assert stream["latency_max"] == 2**32 - 2 and stream["latency_error"] == 0
    assert record("jumbo", "end B 2001")["latency_error"] == 12


def test_mixed_line_rate():
    built, expected, analyzer = outcome("mixed_line_rate")
    for port in (0, 1):
        versions = collections.Counter(r["version"] for r in analyzer.ports[port].results)
        assert versions[1] >= 1250 and versions[2] >= 1250
        assert all(r["class"] == "good" for r in analyzer.ports[port].results)
        rate = built["ports"][port].rates[0]
        assert float(rate.split(", ")[1].split()[0]) >= 14.8
    assert [r[2] for r in classes("mixed_line_rate", 0)[:6]] == [1, 2, 1, 2, 1, 2]
    # one record per stream, whatever the version
    assert record("mixed_line_rate", "end A 1")["frames"] == 2000
    assert record("mixed_line_rate", "end A 1")["lost"] == 0
    assert record("mixed_line_rate", "end A 100")["latency_error"] == 50
    assert record("mixed_line_rate", "end B 1500")["latency_max"] == 2**32 - 2


def test_chance_matches():
    port_a = [(name, offset, version) for name, offset, version, _ in classes("chance_matches", 0)]
    assert port_a[4:17] == [
        ("fill_error", 42, 1), ("good", 66, 2), ("good", 66, 2), ("fill_error", 42, 2), ("good", 66, 1),
        ("checksum_error", 42, 2), ("good", 66, 2), ("good", 66, 2), ("good", 66, 1),
        ("good", 42, 1), ("good", 42, 2), ("checksum_error", 42, 1), ("good", 42, 2)]
    assert record("chance_matches", "end A 1000")["frames"] == 1
    assert record("chance_matches", "end A 1001")["frames"] == 1
    # 7,732 and 7,733 bytes behind each address, then 7,734, 7,734, 7,735 and
    # 9,600, where the candidate at the address is passed over for the magic
    # inside it
    port_b = [(name, offset) for name, offset, _, _ in classes("chance_matches", 1)]
    assert port_b[2:10] == [("good", 42)] * 8
    assert port_b[10:18] == [("good", 42)] * 8
    assert port_b[18:20] == [("good", 62), ("good", 62)]
    captures = outcome("chance_matches")[1]["captures"]["end"]
    flags = [bytes.fromhex(record)[3] for record in captures["A"]]
    assert flags == [0x04, 0x0C, 0x0C, 0x04]


def test_chance_long():
    # Every frame behind the magic addresses and ports is good, the candidate
    # ahead being passed over for the true magic inside it
    for port in (0, 1):
        assert {name for name, _, _, _ in classes("chance_long", port)} == {"good"}
    offsets = [offset for _, offset, _, _ in classes("chance_long", 0)]
    assert offsets[2:14] == [42] * 12 and offsets[14:18] == [46] * 4


def test_corrupted_fields():
    counters = outcome("corrupt")[1]["counters"]["end"]
    a, b = counters["A"], counters["B"]
    assert (a["good"], a["no_signature"], a["fill_error"], a["checksum_error"]) == (8, 5, 4, 3)
    assert (b["good"], b["no_signature"], b["fill_error"], b["checksum_error"]) == (8, 6, 0, 6)
    assert record("corrupt", "end A 1")["pending"] == 12
    assert record("corrupt", "end B 2")["latency_min"] == 2**32 - 2
    assert [len(v) for v in outcome("corrupt")[1]["captures"]["end"].values()] == [12, 12]


def test_latency_edges_and_wrap():
    built, expected, analyzer = outcome("latency")
    v2 = record("latency", "end A 1")
    v1 = record("latency", "end A 2")
    # Of the 11 latencies, version 2 takes 6 (0 to 2^32 - 2) and version 1 takes
    # 4, because 2^32 reads as 0 in 32 bits
    assert v2["latency_error"] == 4 * 5 and v2["latency_max"] == 2**32 - 2 and v2["latency_min"] == 0
    assert v1["latency_error"] == 4 * 7 and v1["latency_max"] == 2**31 - 1
    assert record("latency", "end B 5")["latency_error"] == 100
    assert record("latency", "end B 6")["latency_error"] == 2
    # receive times on both sides of the 36-bit wrap, with bits above 35 set
    first = cases.receive(built["ports"][0], built["train"])[1]
    low = [frame.rx_time & (2**36 - 1) for frame in first]
    assert min(low) < 2**20 and max(low) > 2**36 - 2**20
    assert all(frame.rx_time >> 36 in (3, 4) for frame in first)


def test_fill_seed():
    built, expected, analyzer = outcome("fill_seed")
    seen = set()
    for port in (0, 1):
        for result in analyzer.ports[port].results:
            assert result["class"] in ("good", "unknown_stream")
            seen.add((result["tx_time"] >> 32, result["seq"] >> 28 & 3))
    assert seen == {(nibble, bits) for nibble in range(16) for bits in range(4)}
    counters = expected["counters"]["end"]
    assert counters["B"]["unknown_stream"] == 32 and counters["A"]["fill_error"] == 0


def test_histogram_bins():
    assert [record("histogram", "end A 1")["bin_%d" % k] for k in range(8)] == [12, 6, 6, 6, 6, 6, 6, 0]
    assert record("histogram", "end A 1")["latency_error"] == 12
    assert [record("histogram", "end A 2")["bin_%d" % k] for k in range(8)] == [4, 0, 4, 0, 0, 0, 0, 0]
    stream = record("histogram", "end B 4")
    assert stream["latency_error"] == 12 and all(stream["bin_%d" % k] == 0 for k in range(8))


@pytest.mark.parametrize("name", ["frame_errors", "bad_signature", "histogram", "many_streams"])
def test_version_1_cases_unchanged(name):
    built = cases.build(cases.load(os.path.join(ROOT, "tests", "cases", name + ".yaml")))
    assert cases.run(built, (1,))[0] == cases.run(built, (1, 2))[0]


def write_case(tmp_path, group, host=""):
    path = tmp_path / "case.yaml"
    path.write_text("steps:\n  - traffic:\n      A:\n        - %s\n%s" % (group, host))
    return str(path)


@pytest.mark.parametrize("group, message", [
    ("{frames: 1, version: 3}", "version"),
    ("{frames: 1, version: 2, stream: 4096}", "does not fit"),
    ("{frames: 1, corrupt: [magic_02]}", "unknown corruptions"),
    ("{frames: 1, plant: [{at: 1}]}", "plant"),
    ("{frames: 1, plant: [{at: 1, bytes: xyz}]}", "hex"),
    ("{frames: 1, ipv4_dst: 1.2.3}", "dotted"),
])
def test_bad_version_2_keys_are_refused(tmp_path, group, message):
    with pytest.raises(cases.CaseError, match=message):
        cases.run(cases.build(cases.load(write_case(tmp_path, group))))


def test_reads_of_constant_registers(tmp_path):
    host = "  - host:\n      - {op: read, address: 0x000C, expect: 2}\n"
    with pytest.raises(cases.CaseError, match="the model reads 0x3"):
        cases.run(cases.build(cases.load(write_case(tmp_path, "{frames: 1}", host))))
    host = "  - host:\n      - {op: read, address: 0x3004}\n"
    with pytest.raises(cases.CaseError, match="needs expect"):
        cases.run(cases.build(cases.load(write_case(tmp_path, "{frames: 1}", host))))
    host = "  - host:\n      - {op: read, address: 0x0008, label: version}\n"
    expected = cases.run(cases.build(cases.load(write_case(tmp_path, "{frames: 1}", host))))[0]
    assert expected["reads"]["version"] == {"address": 8, "value": 0x0100}
