# Second signature version

import struct

import pytest

from tpa import payload
from tpa.analyzer import Analyzer, ReceivedFrame, capture_record, frame_result, latency
from tpa.tracker import PortTracker, record_fields

MASK36 = 2**36 - 1


def frame_of(length=128, stream=3, seq=0, tx_time=0, version=2, rx_time=0, **options):
    data, _ = payload.build_frame(length, stream, seq, tx_time, version=version, **options)
    return ReceivedFrame(data=data, length=length, rx_time=rx_time)


def test_signature_layout():
    data = payload.build_signature(0x5AB, 0x03040506, 0x9_0708090A, 0x0B0C, version=2)
    assert data.hex() == "7a5c1e02" "95ab" "03040506" "0708090a" "0b0c"
    fields = payload.signature_fields(data)
    assert (fields["version"], fields["stream_id"], fields["tx_time"], fields["id_field"]) == (
        2, 0x5AB, 0x9_0708090A, 0x95AB)
    # version 1 keeps its 16-bit stream ID and 32-bit transmit time
    fields = payload.signature_fields(payload.build_signature(0x95AB, 1, 0x9_0708090A, 0))
    assert (fields["version"], fields["stream_id"], fields["tx_time"]) == (1, 0x95AB, 0x0708090A)


def test_version_2_stream_id_has_12_bits():
    payload.build_signature(4095, 0, 0, 0, version=2)
    with pytest.raises(ValueError):
        payload.build_signature(4096, 0, 0, 0, version=2)


def test_fill_seed_takes_bytes_4_and_5_as_sent():
    seq = 0x00000000
    for nibble in range(16):
        tx_time = nibble << 32 | 0x1234
        frame = frame_of(200, 5, seq, tx_time)
        assert frame_result(frame)["class"] == "good"
        fill_length = struct.unpack(">H", frame.data[42 + 14:42 + 16])[0]
        fill = frame.data[42 + 16:42 + 16 + fill_length]
        assert fill == payload.fill_bytes(nibble << 12 | 5, seq, fill_length)
        # seed bits 29 and 28 are transmit-time bits 33 and 32
        assert payload.prbs_seed(nibble << 12 | 5, seq) >> 28 & 3 == nibble & 3
    # bits 35 and 34 lie outside the seed, bit 32 inside it
    assert payload.fill_bytes(0xC005, 7, 40) == payload.fill_bytes(0x0005, 7, 40)
    assert payload.fill_bytes(0x1005, 7, 40) != payload.fill_bytes(0x0005, 7, 40)


def test_sequence_bits_29_and_28_against_the_nibble():
    for high in range(4):
        for nibble in (0, 1, 2, 3, 15):
            seq = high << 28 | 0x0ABC_DEF1 & 0x0FFFFFFF
            frame = frame_of(300, 2047, seq, nibble << 32)
            assert frame_result(frame)["class"] == "good"


@pytest.mark.parametrize("difference, value, bad", [
    (0, 0, False),
    (2**31 - 1, 2**31 - 1, False),
    (2**31, 2**31, False),
    (3_000_000_000, 3_000_000_000, False),
    (2**32 - 2, 2**32 - 2, False),
    (2**32 - 1, 2**32 - 1, True),
    (2**32, 0, True),
    (2**35 - 1, 2**32 - 1, True),
    (-1, 2**32 - 1, True),
    (-20, 2**32 - 20, True),
    (-(2**35), 0, True),
])
def test_version_2_latency(difference, value, bad):
    rx_time = 5 * 2**36 + 1_000_000_000
    tx_time = (rx_time - difference) & MASK36
    assert latency(2, rx_time, tx_time) == (value, bad)


def test_version_2_latency_across_the_36_bit_wrap():
    # rx_time bits above 35 are ignored, and the difference is taken modulo 2^36
    assert latency(2, 2**36 + 5, 2**36 - 10) == (15, False)
    assert latency(2, 0xFFFF_FFF0_0000_0005, MASK36 - 9) == (15, False)
    assert latency(2, 2**36 + 5, 2**36 - 10 - (2**32 - 2) + 15) == (2**32 - 2, False)


@pytest.mark.parametrize("difference, bad", [
    (0, False), (2**31 - 1, False), (2**31, True), (3_000_000_000, True),
    (2**32 - 2, True), (2**32 - 1, True), (-1, True)])
def test_version_1_latency_is_unchanged(difference, bad):
    rx_time = 2**40 + 7_000_000_000
    tx_time = (rx_time - difference) & 0xFFFFFFFF
    assert latency(1, rx_time, tx_time) == (difference & 0xFFFFFFFF, bad)


def test_latency_reaches_the_record_by_version():
    analyzer = Analyzer()
    rx_time = 1_000_000_000
    for seq, (version, difference) in enumerate([(2, 3_000_000_000), (1, 3_000_000_000),
                                                 (2, 2**32 - 1), (2, 2**31), (1, 100)]):
        mask = MASK36 if version == 2 else 0xFFFFFFFF
        analyzer.frame(0, frame_of(64, 9, seq, (rx_time - difference) & mask, version, rx_time))
    record = record_fields(analyzer.stream_op("snapshot", 0, 9))
    assert record["frames"] == 5 and record["latency_error"] == 2
    assert (record["latency_min"], record["latency_max"]) == (100, 3_000_000_000)
    assert record["latency_sum"] == 3_000_000_000 + 2**31 + 100
    assert record["last_transit"] == 100


def test_tracker_uses_latency_bad_and_a_33_bit_difference():
    tracker = PortTracker()
    tracker.event(1, 0, 1, 64, 0, bad=False)
    tracker.event(1, 1, 2**32 - 2, 64, 0, bad=False)
    record = record_fields(tracker.words(1))
    # a 32-bit difference would read 3 here
    assert record["jitter"] == 2**28 - 1
    assert (record["latency_min"], record["latency_max"], record["latency_error"]) == (1, 2**32 - 2, 0)
    tracker.event(1, 2, 5, 64, 0, bad=True)
    record = record_fields(tracker.words(1))
    assert record["latency_error"] == 1 and record["last_transit"] == 2**32 - 2


def test_tracker_without_latency_bad_keeps_the_version_1_rule():
    tracker = PortTracker()
    tracker.event(1, 0, 2**31, 64, 0)
    tracker.event(1, 1, 2**31 - 1, 64, 0)
    record = record_fields(tracker.words(1))
    assert record["latency_error"] == 1 and record["latency_max"] == 2**31 - 1


def test_latency_sum_wraps_at_2_56():
    tracker = PortTracker()
    tracker.event(1, 0, 2**32 - 2, 64, 0, bad=False)
    tracker.records[1]["latency_sum"] = 2**56 - 3
    tracker.event(1, 1, 2**32 - 2, 64, 0, bad=False)
    assert record_fields(tracker.words(1))["latency_sum"] == 2**32 - 5


def test_histogram_bins_only_valid_latencies_unsigned():
    tracker = PortTracker(upgrade=True)
    tracker.edges = [1000, 2**31 - 1, 2**31, 3_000_000_000, 4_000_000_000, 4_100_000_000, 4_200_000_000]
    for seq, (value, bad) in enumerate([(2**31 - 1, False), (2**31, False), (3_000_000_000, False),
                                        (2**32 - 2, False), (2**32 - 1, True), (999, False),
                                        (2**31 + 5, True)]):
        tracker.event(1, seq, value, 64, 0, bad=bad)
    record = record_fields(tracker.words(1))
    assert [record["bin_%d" % k] for k in range(8)] == [1, 0, 1, 1, 1, 0, 0, 1]
    assert record["latency_error"] == 2


def test_capture_header_flags_the_version():
    frame = frame_of(64, 0x7FF, 0x0102, 0xA_00000000)
    result = frame_result(frame)
    assert result["version"] == 2 and result["stream_id"] == 0x7FF and result["tx_time"] == 0xA_00000000
    record = capture_record(0, frame, result, 0)
    assert record[3] == 0x0C and record[20:22] == b"\x07\xff"
    result = frame_result(frame_of(64, 0x7FF, 0x0102, 0, version=1))
    assert result["version"] == 1 and capture_record(0, frame, result, 0)[3] == 0x04
    empty = ReceivedFrame(data=bytes(100), length=100)
    result = frame_result(empty)
    assert result["version"] == 0 and capture_record(0, empty, result, 0)[3] == 0


def test_registers():
    for upgrade in (False, True):
        analyzer = Analyzer(upgrade=upgrade)
        assert analyzer.register(0x000C) == 3 and analyzer.register(0x0008) == 0x0100
        assert analyzer.register(0x0004) == int(upgrade)
        assert Analyzer(upgrade=upgrade, versions=(1,)).register(0x000C) == 0


def test_unknown_streams_of_version_2():
    for stream, name in ((0, "good"), (5, "good"), (2047, "good"), (2048, "unknown_stream"),
                         (4095, "unknown_stream")):
        assert frame_result(frame_of(64, stream, 1, 0xF_00000000))["class"] == name


def candidate(version, fill_length, stream=9):
    return payload.build_signature(stream, 77, 0, fill_length, version=version)


@pytest.mark.parametrize("ahead, signature", [(1, 2), (2, 1)])
def test_lowest_accepted_candidate_of_either_version(ahead, signature):
    # accepted candidate at offset 42 ahead of the true signature at 42 + 24
    plant = [(42, candidate(ahead, 2))]
    result = frame_result(frame_of(200, 3, 0, 0, signature, offset=24, plant=plant))
    assert (result["offset"], result["version"], result["stream_id"]) == (42, ahead, 9)
    assert result["class"] == "fill_error"

    # rejected candidates (odd fill, or a fill that does not fit) are passed over
    for fill_length in (3, 200 - 4 - 42 - 18 + 2):
        plant = [(42, candidate(ahead, fill_length))]
        result = frame_result(frame_of(200, 3, 0, 0, signature, offset=24, plant=plant))
        assert (result["offset"], result["version"], result["class"]) == (66, signature, "good")


def test_chance_candidate_with_no_fill_can_count_as_good():
    # The checksum of a candidate with F = 0 covers the next two bytes, here the
    # first two bytes of the true magic, 7A5C. Its transmit time is chosen to
    # make the sum FFFF.
    head = candidate(1, 0, stream=1000)
    partial = payload.ones_sum(head[:10] + bytes(4) + head[14:] + b"\x7a\x5c")
    tx_time = (0xFFFF - partial) & 0xFFFF
    head = payload.build_signature(1000, 77, tx_time, 0)
    assert payload.ones_sum(head + b"\x7a\x5c") == 0xFFFF
    result = frame_result(frame_of(128, 3, 0, 0, 2, offset=16, plant=[(42, head)]))
    assert (result["class"], result["offset"], result["stream_id"], result["seq"]) == ("good", 42, 1000, 77)


@pytest.mark.parametrize("address", [(122, 92, 30, 1), (122, 92, 30, 2)])
def test_ipv4_destination_magic_ahead_of_a_version_2_signature(address):
    # The candidate at the destination address would read 1E02 = 7,682 as its
    # fill length and fit from 30 + 16 + 7,682 + 2 + 4 = 7,734 bytes on, but the
    # true magic lies inside it, so it is passed over at every length.
    for length in (7732, 7733, 7734, 7800, 9600):
        result = frame_result(frame_of(length, 4, 1, 0, 2, ipv4_destination=address))
        assert (result["class"], result["offset"]) == ("good", 42), length
    for length in (7733, 7734, 9600):
        assert frame_result(frame_of(length, 4, 1, 0, 1, ipv4_destination=address))["class"] == "good"


@pytest.mark.parametrize("kind, length, name", [
    ("magic", 128, "no_signature"), ("magic_00", 128, "no_signature"),
    ("magic_03", 128, "no_signature"), ("magic_81", 128, "no_signature"),
    ("tx_time_35", 128, "checksum_error"), ("tx_time_32", 128, "fill_error"),
    ("tx_time_32", 64, "checksum_error"), ("stream", 128, "fill_error"),
    ("seq", 128, "fill_error"), ("tx_time", 128, "checksum_error"),
    ("fill_odd", 128, "no_signature"), ("fill_long", 128, "no_signature"),
    ("fill_long", 64, "no_signature"), ("fill", 128, "fill_error"),
    ("checksum", 128, "checksum_error")])
def test_corrupted_version_2_fields(kind, length, name):
    assert frame_result(frame_of(length, 3, 9, 0x5_00000100, corrupt=[kind]))["class"] == name


def test_release_1_0_analyzer_ignores_version_2():
    frame = frame_of(128, 3, 9, 0x5_00000100)
    assert frame_result(frame, versions=(1,))["class"] == "no_signature"
    assert frame_result(frame_of(128, 3, 9, 100, version=1), versions=(1,))["class"] == "good"


def test_tracker_case_preload_edges_and_bins(tmp_path):
    from tpa.tracker_case import run_tracker_case
    path = tmp_path / "case.yaml"
    path.write_text("edges: [10, 20, 30, 40, 50, 60, 0xFFFFFFFF]\n"
                    "steps:\n"
                    "  - {op: preload, stream: 3, record: {frames: 5, latency_sum: 0xFFFFFFFFFFFFF0,"
                    " latency_min: 1, window: 0xFFFFFFFF, depth: 1}}\n"
                    "  - {op: event, stream: 3, seq: 1, latency: 0xFFFFFFFE, bad: 0}\n"
                    "expect: {3: {frames: 6, latency_sum: 0xFFFFFFEE, bins: [0, 0, 0, 0, 0, 0, 1, 0]}}\n")
    assert run_tracker_case(str(path), upgrade=True) == []
    assert run_tracker_case(str(path)) == []
    path.write_text("steps:\n  - {op: preload, stream: 3, record: {frames: 0}}\n"
                    "  - {op: event, stream: 4, seq: 1, latency: 7, bad: 0}\n"
                    "expect: {4: {bins: [1, 0, 0, 0, 0, 0, 0, 0]}}\n")
    misses = run_tracker_case(str(path), upgrade=True)
    assert len(misses) == 2 and "frames above zero" in misses[0] and "bins are" in misses[1]
