# Classes, counters and capture

import struct

import pytest

from tpa import payload
from tpa.analyzer import (Analyzer, Limiter, ReceivedFrame, Ring, capture_record,
                          frame_result, BUCKET_DEPTH)


def good(length=64, stream=3, seq=0, rx_time=10_000, latency=500, **flags):
    data, _ = payload.build_frame(length, stream, seq, rx_time - latency)
    return ReceivedFrame(data=data, length=length, rx_time=rx_time, **flags)


def corrupted(kind, length=128):
    data, _ = payload.build_frame(length, 3, 9, 100, corrupt=[kind])
    return ReceivedFrame(data=data, length=length)


def test_classes():
    assert frame_result(good())["class"] == "good"
    assert frame_result(good(link_error=True))["class"] == "link_error"
    assert frame_result(good(fcs_error=True))["class"] == "fcs_error"
    assert frame_result(good(fe_error=True))["class"] == "fcs_error"
    assert frame_result(good(9601))["class"] == "oversize"
    assert frame_result(good(9600))["class"] == "good"
    assert frame_result(ReceivedFrame(data=bytes(63), length=63))["class"] == "undersize"
    assert frame_result(ReceivedFrame(data=bytes(100), length=100))["class"] == "no_signature"
    assert frame_result(corrupted("magic"))["class"] == "no_signature"
    assert frame_result(corrupted("magic_v2"))["class"] == "checksum_error"
    assert frame_result(corrupted("magic_v2"), versions=(1,))["class"] == "no_signature"
    assert frame_result(corrupted("fill"))["class"] == "fill_error"
    assert frame_result(corrupted("seq"))["class"] == "fill_error"
    assert frame_result(corrupted("checksum"))["class"] == "checksum_error"
    assert frame_result(corrupted("tx_time"))["class"] == "checksum_error"
    assert frame_result(good(stream=2048))["class"] == "unknown_stream"
    assert frame_result(good(stream=2047))["class"] == "good"


def test_class_priority():
    assert frame_result(good(9700, link_error=True, fcs_error=True))["class"] == "link_error"
    assert frame_result(good(9700, fcs_error=True))["class"] == "oversize"
    short = ReceivedFrame(data=bytes(40), length=40, fcs_error=True)
    assert frame_result(short)["class"] == "undersize"
    data, _ = payload.build_frame(128, 3, 9, 100, corrupt=["magic", "fill"])
    assert frame_result(ReceivedFrame(data=data, length=128, fcs_error=True))["class"] == "fcs_error"
    data, _ = payload.build_frame(128, 3000, 9, 100, corrupt=["fill"])
    assert frame_result(ReceivedFrame(data=data, length=128))["class"] == "fill_error"


def test_signature_at_every_offset():
    for offset in range(40):
        data, place = payload.build_frame(200, 5, offset, 0, "raw", offset=offset)
        result = frame_result(ReceivedFrame(data=data, length=200))
        assert result["class"] == "good" and result["offset"] == offset == place


def test_padding_is_ignored():
    data, _ = payload.build_frame(200, 5, 1, 0, padding=31)
    assert frame_result(ReceivedFrame(data=data, length=200))["class"] == "good"


def test_counters_and_event():
    analyzer = Analyzer()
    analyzer.frame(0, good(seq=0, latency=300))
    analyzer.frame(0, good(seq=1, latency=320, fcs_error=True))
    analyzer.frame(0, ReceivedFrame(data=bytes(100), length=100, link_gap=3))
    analyzer.snapshot_counters()
    shadow = analyzer.ports[0].shadow
    assert shadow["frames"] == 3 and shadow["bytes"] == 228 and shadow["good"] == 1
    assert shadow["fcs_error"] == 1 and shadow["no_signature"] == 1
    assert shadow["link_lost_frames"] == 3 and shadow["event_drops"] == 0
    words = analyzer.stream_op("snapshot", 0, 3)
    assert words[0] == 1 and words[9] == 300
    assert analyzer.ports[1].shadow["frames"] == 0


def test_cut_frame_counts_header_length():
    analyzer = Analyzer()
    analyzer.frame(0, ReceivedFrame(data=bytes(30), length=500, link_error=True))
    counters = analyzer.ports[0].counters
    assert counters["bytes"] == 500 and counters["link_error"] == 1


def test_tracker_in_reset_drops_events():
    analyzer = Analyzer()
    analyzer.ports[0].tracker_in_reset = True
    analyzer.frame(0, good())
    assert analyzer.ports[0].counters["event_drops"] == 1
    assert analyzer.stream_op("snapshot", 0, 3)[20] == 0


def test_capture_header():
    frame = good(64, stream=7, seq=0x01020304, rx_time=0x1122334455667788, fcs_error=True)
    frame.epoch, frame.link_seq = 0x0A0B, 0xCAFEF00D
    result = frame_result(frame)
    record = capture_record(1, frame, result, 0x55)
    assert len(record) == 160
    fields = struct.unpack(">BBBBHHQIHHII", record[:32])
    assert fields == (0xCA, 1, 4, 0x05, 64, 0x0A0B, 0x1122334455667788, 0xCAFEF00D,
                      7, 42, 0x01020304, 0x55)
    assert record[32:96] == frame.data and record[96:] == bytes(64)


def test_capture_header_without_signature():
    frame = ReceivedFrame(data=bytes(range(200)) + bytes(100), length=300)
    record = capture_record(0, frame, frame_result(frame), 0)
    assert record[2] == 5 and record[3] == 0
    assert record[20:28] == bytes.fromhex("ffffffff00000000")
    assert record[32:160] == frame.data[:128]


def test_limiter_starts_empty_and_holds_eight():
    limiter = Limiter(10_000, guard_ps=100_000)
    # empty after the rate write: the first record one interval (100 us) later
    assert not limiter.take(99_000_000)
    assert limiter.take(101_000_000)
    assert not limiter.take(101_500_000)
    # a long pause fills the bucket to its depth and no further
    passed = sum(limiter.take(10**12 + time) for time in range(0, 40 * 67_000, 67_000))
    assert passed == BUCKET_DEPTH == 8
    assert limiter.uncertain == []


def test_limiter_reports_decisions_near_a_token():
    limiter = Limiter(10_000)
    limiter.take(100_500_000)
    assert limiter.uncertain == [100_500_000]


def test_rate_zero_captures_nothing():
    limiter = Limiter(0)
    assert not any(limiter.take(time) for time in range(0, 10**12, 10**10))


def test_rate_write_is_clamped_to_the_total():
    analyzer = Analyzer()
    assert analyzer.write_rate(0, 700_000, 0) == 700_000
    assert analyzer.write_rate(1, 500_000, 0) == 300_000
    assert analyzer.write_rate(0, 0xFFFFFFFF, 0) == 700_000
    assert analyzer.capture_config()[1:] == [700_000, 300_000]


def test_rate_write_empties_the_bucket():
    analyzer = Analyzer()
    analyzer.write_rate(0, 100_000, 0)
    limiter = analyzer.ports[0].limiter
    assert limiter.take(10**9) and limiter.take(10**9 + 100)
    analyzer.write_rate(0, 100_000, 2 * 10**9)
    assert not limiter.take(2 * 10**9 + 5_000_000)
    assert limiter.take(2 * 10**9 + 10_000_000)


def test_core_reset_keeps_configuration_and_empties_buckets():
    analyzer = Analyzer()
    analyzer.configure_capture([1 << 6, 1 << 7], [100_000, 200_000], True, 0)
    config = analyzer.capture_config()
    assert config == [1 << 6 | 1 << 23 | 1 << 31, 100_000, 200_000]
    analyzer.reset_domain("core", 10**9)
    assert analyzer.capture_config() == config
    assert not analyzer.ports[0].limiter.take(10**9 + 5_000_000)
    analyzer.reset_domain("sdram", 2 * 10**9)
    analyzer.reset_domain("tracker", 2 * 10**9)
    assert analyzer.capture_config() == config


def test_capture_path_counts_rate_drops():
    analyzer = Analyzer()
    analyzer.configure_capture([1 << 6, 0], [1_000, 0], False, 0)
    start = 20 * 10**9
    for seq in range(20):
        data, _ = payload.build_frame(128, 3, seq, 100, corrupt=["fill"])
        analyzer.frame(0, ReceivedFrame(data=data, length=128, time_ps=start + seq * 100_000))
    analyzer.frame(0, good(seq=50))
    counters = analyzer.ports[0].counters
    assert counters["capture_requests"] == 20 and counters["capture_rate_drops"] == 12
    records = [analyzer.read_capture() for _ in range(9)]
    assert [struct.unpack(">I", r[28:32])[0] for r in records[:8]] == list(range(8))
    assert records[8] == bytes(160)


def test_ring_stop_and_overwrite():
    # The two oldest records sit in the prefetch buffers, outside the slots
    ring = Ring(slots=3)
    for number in range(7):
        ring.write(bytes([number]) * 160)
    assert ring.drops == 2 and [r[0] for r in ring.records] == [0, 1, 2, 3, 4]
    ring = Ring(slots=3)
    ring.overwrite = True
    for number in range(7):
        ring.write(bytes([number]) * 160)
    assert ring.overwrites == 2 and [ring.read()[0] for _ in range(5)] == [0, 1, 4, 5, 6]
    assert ring.read() == bytes(160)


def test_ring_deposit_fills_and_skips():
    ring = Ring(slots=6)
    ring.overwrite = True
    for number in range(2):
        ring.write(bytes([number]) * 160)
    ring.load(4)
    for number in range(2, 6):
        ring.write(bytes([number]) * 160)
    assert ring.overwrites == 2 and len(ring.records) == 8
    assert ring.skip() == 2
    assert [ring.read()[0] for _ in range(6)] == [0, 1, 2, 3, 4, 5]


def test_ring_deposit_refuses_a_stale_read():
    ring = Ring(slots=6)
    with pytest.raises(ValueError):
        ring.load(3)
    for number in range(2):
        ring.write(bytes([number]) * 160)
    ring.load(3)
    ring.read()
    ring.read()
    with pytest.raises(ValueError):
        ring.read()


def test_shared_ring_keeps_ports_apart():
    analyzer = Analyzer()
    analyzer.configure_capture([1 << 5, 1 << 5], [500_000, 500_000], False, 0)
    for number in range(4):
        analyzer.frame(number % 2, ReceivedFrame(data=bytes(100), length=100,
                                                 time_ps=10**8 + number * 10**7))
    ports = [analyzer.read_capture()[1] for _ in range(4)]
    assert ports == [0, 1, 0, 1]
