# Payload rules

import struct

from tpa import payload


def test_seed_keeps_leading_one():
    assert payload.prbs_seed(0, 0) == 0x40000000
    assert payload.prbs_seed(0x7FFF, 0xFFFFFFFF) >> 30 == 1
    assert payload.prbs_seed(3, 0x00050007) == 0x40000000 | ((3 ^ 5) << 16) | 7
    assert payload.prbs_seed(0x7FFF, 0) == 0x40000000 | 0x3FFF << 16


def test_prbs_first_bits_are_the_seed():
    seed = payload.prbs_seed(5, 0x12345678)
    stream = int.from_bytes(payload.prbs31(seed, 4), "big")
    assert stream >> 1 == seed


def test_prbs_recurrence():
    data = payload.prbs31(payload.prbs_seed(9, 77), 64)
    bits = [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]
    for n in range(31, len(bits)):
        assert bits[n] == bits[n - 31] ^ bits[n - 28]


def test_fast_fill_matches_stepwise_generator():
    for stream_id, seq in ((0, 0), (2047, 0xFFFFFFFF), (1, 1 << 20)):
        for length in (0, 1, 2, 7, 46, 1001):
            assert payload.fill_bytes(stream_id, seq, length) == payload.prbs31(
                payload.prbs_seed(stream_id, seq), length)


def test_ones_complement_checksum():
    # Example from RFC 1071
    data = bytes([0x00, 0x01, 0xF2, 0x03, 0xF4, 0xF5, 0xF6, 0xF7])
    assert payload.ones_sum(data) == 0xDDF2
    assert payload.checksum(data) == 0x220D


def test_payload_sums_to_ffff():
    for fill_length in (0, 2, 100):
        data = payload.build_payload(7, 12345, 999, fill_length)
        assert len(data) == 18 + fill_length
        assert payload.ones_sum(data) == 0xFFFF


def test_signature_layout():
    data = payload.build_signature(0x0102, 0x03040506, 0x0708090A, 0x0B0C)
    assert data.hex() == "7a5c1e01" "0102" "03040506" "0708090a" "0b0c"
    assert payload.parse_signature(data) == {"magic": payload.MAGIC, "stream_id": 0x0102,
                                             "seq": 0x03040506, "tx_time": 0x0708090A,
                                             "fill_length": 0x0B0C}


def test_ethernet_fcs():
    assert payload.ethernet_fcs(b"123456789") == struct.pack("<I", 0xCBF43926)


def test_minimum_frames_carry_signature():
    for encapsulation, length in (("ipv4", 64), ("vlan-ipv4", 68), ("ipv6", 84), ("vlan-ipv6", 88)):
        frame, offset = payload.build_frame(length, 1, 2, 3, encapsulation)
        assert len(frame) == length
        assert payload.fcs_ok(frame)
        assert payload.find_signature(frame) == offset
        assert struct.unpack(">H", frame[offset + 14: offset + 16])[0] == 0
    frame, offset = payload.build_frame(63, 1, 2, 3, "ipv4")
    assert offset is None and payload.find_signature(frame) is None


def test_padding_after_checksum():
    frame, offset = payload.build_frame(128, 4, 5, 6, "ipv4", padding=10)
    fill_length = struct.unpack(">H", frame[offset + 14: offset + 16])[0]
    assert len(frame) == 128 and payload.fcs_ok(frame)
    assert offset + 16 + fill_length + 2 + 10 == 128 - 4


def sample(length, place, fill_length, magic=payload.MAGIC):
    frame = bytearray(length)
    frame[place:place + 16] = payload.build_signature(1, 2, 3, fill_length, magic)
    return bytes(frame)


def test_locator_acceptance_boundary():
    # p + 16 + F + 2 <= length - 4
    assert payload.find_signature(sample(100, 10, 68)) == 10
    assert payload.find_signature(sample(100, 10, 70)) is None


def test_locator_rejects_odd_fill_and_release_1_0_rejects_second_version():
    assert payload.find_signature(sample(100, 10, 3)) is None
    assert payload.find_signature(sample(100, 10, 4, payload.MAGIC_V2)) == 10
    assert payload.find_signature(sample(100, 10, 4, payload.MAGIC_V2), magics=(payload.MAGIC,)) is None


def test_locator_takes_lowest_accepted_candidate():
    frame = bytearray(sample(200, 50, 20))
    frame[5:21] = payload.build_signature(9, 9, 9, 1)        # odd fill, rejected
    frame[30:46] = payload.build_signature(9, 9, 9, 4)       # accepted
    assert payload.find_signature(bytes(frame)) == 30


def test_locator_uses_header_length():
    frame = sample(100, 10, 68)
    assert payload.find_signature(frame, length=99) is None


def test_locator_passes_over_candidate_with_magic_inside():
    # An inner magic 4 to 12 bytes on rejects the outer candidate, 16 on does not
    for distance in list(range(4, 13)) + [16, 20]:
        frame = bytearray(sample(300, 100, 20, payload.MAGIC_V2))
        frame[100 - distance:100 - distance + 16] = payload.build_signature(9, 9, 9, 2)
        frame[100:104] = struct.pack(">I", payload.MAGIC_V2)
        expected = 100 if distance <= 12 else 100 - distance
        assert payload.find_signature(bytes(frame)) == expected, distance


def test_locator_inner_magic_need_not_be_accepted():
    frame = bytearray(sample(300, 100, 3))
    frame[92:108] = payload.build_signature(9, 9, 9, 2)
    frame[100:104] = struct.pack(">I", payload.MAGIC)
    assert payload.find_signature(bytes(frame)) is None


def test_second_version_behind_magic_destination():
    # 1E02 read as a fill length of 7,682 fits from 7,734 bytes on
    for destination in ((122, 92, 30, 1), (122, 92, 30, 2)):
        for length in (7732, 7733, 7734, 7735, 9600):
            frame, offset = payload.build_frame(length, 2, 5, 6, "ipv4", version=2,
                                                ipv4_destination=destination)
            assert payload.find_signature(frame) == offset == 42
