# Generator payload and frames

import struct
import zlib

MAGIC = 0x7A5C1E01
MAGIC_V2 = 0x7A5C1E02
MAGICS = (MAGIC, MAGIC_V2)
VERSION_OF = {MAGIC: 1, MAGIC_V2: 2}
TX_BITS = {1: 32, 2: 36}
SIGNATURE_BYTES = 16
CHECKSUM_BYTES = 2
FCS_BYTES = 4

ETH_BYTES = 14
VLAN_BYTES = 4
IPV4_BYTES = 20
IPV6_BYTES = 40
UDP_BYTES = 8

ENCAPSULATIONS = ("raw", "ipv4", "vlan-ipv4", "ipv6", "vlan-ipv6")


def prbs_seed(stream_id, seq):
    # stream_id is signature bytes 4 and 5 as sent, so for version 2 the
    # transmit-time bits 33 and 32 reach seed bits 29 and 28.
    mixed = (stream_id ^ (seq >> 16)) & 0x3FFF
    return (1 << 30) | (mixed << 16) | (seq & 0xFFFF)


def prbs31(state, count):
    out = bytearray(count)
    for index in range(count):
        value = 0
        for _ in range(8):
            bit = (state >> 30) & 1
            value = (value << 1) | bit
            state = ((state << 1) | (bit ^ ((state >> 27) & 1))) & 0x7FFFFFFF
        out[index] = value
    return bytes(out)


def fill_bytes(stream_id, seq, length):
    # Run the recurrence o[k] = o[k-31] ^ o[k-28] 24 bits at a time. The first
    # 31 output bits are the seed itself, most significant first.
    state = prbs_seed(stream_id, seq)
    stream = state
    total = 31
    while total < 8 * length:
        chunk = ((state >> 7) ^ (state >> 4)) & 0xFFFFFF
        state = ((state << 24) | chunk) & 0x7FFFFFFF
        stream = (stream << 24) | chunk
        total += 24
    if length == 0:
        return b""
    return (stream >> (total - 8 * length)).to_bytes(length, "big")


def ones_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for (word,) in struct.iter_unpack(">H", bytes(data)):
        total += word
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def id_field(stream_id, tx_time, version=1):
    """Bytes 4 and 5 of a signature as sent, which also seed the fill."""
    if version == 1:
        return stream_id & 0xFFFF
    if stream_id > 0xFFF:
        raise ValueError("stream ID %d does not fit a version 2 signature" % stream_id)
    return (tx_time >> 32 & 0xF) << 12 | stream_id


def build_signature(stream_id, seq, tx_time, fill_length, magic=None, version=1):
    if magic is None:
        magic = MAGIC_V2 if version == 2 else MAGIC
    return struct.pack(">IHIIH", magic, id_field(stream_id, tx_time, version), seq & 0xFFFFFFFF,
                       tx_time & 0xFFFFFFFF, fill_length & 0xFFFF)


def parse_signature(data):
    magic, stream_id, seq, tx_time, fill_length = struct.unpack(">IHIIH", bytes(data[:16]))
    return {"magic": magic, "stream_id": stream_id, "seq": seq,
            "tx_time": tx_time, "fill_length": fill_length}


def signature_fields(data):
    """Fields of a located signature, read by the version its magic gives."""
    fields = parse_signature(data)
    field = fields["stream_id"]
    version = VERSION_OF.get(fields["magic"], 1)
    fields.update(version=version, id_field=field)
    if version == 2:
        fields["stream_id"] = field & 0xFFF
        fields["tx_time"] |= (field >> 12) << 32
    return fields


def build_payload(stream_id, seq, tx_time, fill_length, version=1):
    signature = build_signature(stream_id, seq, tx_time, fill_length, version=version)
    fill = fill_bytes(id_field(stream_id, tx_time, version), seq, fill_length)
    return signature + fill + struct.pack(">H", checksum(signature + fill))


def ethernet_fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)) & 0xFFFFFFFF)


def fcs_ok(frame):
    return len(frame) >= 4 and ethernet_fcs(frame[:-4]) == bytes(frame[-4:])


def ipv4_header(payload_length, destination=(10, 0, 0, 2)):
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, IPV4_BYTES + payload_length,
                                   0, 0x4000, 64, 17, 0, bytes([10, 0, 0, 1]),
                                   bytes(destination)))
    header[10:12] = struct.pack(">H", checksum(header))
    return bytes(header)


def ipv6_header(payload_length):
    source = bytes([0x20, 0x01, 0x0D, 0xB8] + [0] * 11 + [1])
    destination = bytes([0x20, 0x01, 0x0D, 0xB8] + [0] * 11 + [2])
    return struct.pack(">IHBB", 0x60000000, payload_length, 17, 64) + source + destination


def header_bytes(encapsulation):
    sizes = {"raw": 0,
             "ipv4": ETH_BYTES + IPV4_BYTES + UDP_BYTES,
             "vlan-ipv4": ETH_BYTES + VLAN_BYTES + IPV4_BYTES + UDP_BYTES,
             "ipv6": ETH_BYTES + IPV6_BYTES + UDP_BYTES,
             "vlan-ipv6": ETH_BYTES + VLAN_BYTES + IPV6_BYTES + UDP_BYTES}
    return sizes[encapsulation]


def encapsulate(encapsulation, body, ipv4_destination=(10, 0, 0, 2)):
    if encapsulation == "raw":
        return body
    vlan = encapsulation.startswith("vlan-")
    ipv6 = encapsulation.endswith("ipv6")
    udp = struct.pack(">HHHH", 4791, 4791, UDP_BYTES + len(body), 0) + body
    if ipv6:
        ip = ipv6_header(len(udp)) + udp
        ethertype = 0x86DD
    else:
        ip = ipv4_header(len(udp), ipv4_destination) + udp
        ethertype = 0x0800
    mac = bytes([0x02, 0, 0, 0, 0, 0x02, 0x02, 0, 0, 0, 0, 0x01])
    tag = struct.pack(">HH", 0x8100, 100) if vlan else b""
    return mac + tag + struct.pack(">H", ethertype) + ip


def build_frame(length, stream_id=0, seq=0, tx_time=0, encapsulation="ipv4",
                offset=0, padding=0, corrupt=(), version=1, ipv4_destination=(10, 0, 0, 2),
                plant=()):
    """Return (frame bytes, signature offset or None).

    offset is the number of bytes placed between the encapsulation headers and
    the signature. The fill takes what is left, so that the checksum ends
    padding (plus one when the room is odd) bytes ahead of the FCS. plant holds
    (frame offset, bytes) pairs written over the frame before the FCS.
    """
    head = header_bytes(encapsulation)
    room = length - FCS_BYTES - head - offset - SIGNATURE_BYTES - CHECKSUM_BYTES - padding
    if room < 0:
        # Too short for a signature: fill with a counting pattern.
        body_length = max(0, length - FCS_BYTES - head)
        body = bytes((0x11 + index) & 0xFF or 0x11 for index in range(body_length))
        frame = encapsulate(encapsulation, body, ipv4_destination)[: max(0, length - FCS_BYTES)]
        frame = frame + bytes(max(0, length - FCS_BYTES - len(frame)))
        return _finish(_plant(frame, plant), length, corrupt), None

    fill_length = room & ~1
    spare = room - fill_length + padding
    payload = bytearray(build_payload(stream_id, seq, tx_time, fill_length, version))

    # Apply payload corruptions
    for item in corrupt:
        if item == "magic":
            payload[3] ^= 0x10
        elif item in ("magic_00", "magic_03", "magic_81"):
            payload[3] = int(item[-2:], 16)
        elif item == "stream":
            payload[5] ^= 0x01
        elif item == "tx_time_35":
            payload[4] ^= 0x80
        elif item == "tx_time_32":
            payload[4] ^= 0x10
        elif item == "seq":
            payload[9] ^= 0x01
        elif item == "tx_time":
            payload[13] ^= 0x01
        elif item == "fill_odd":
            payload[15] ^= 0x01
        elif item == "fill_long":
            # The smallest even fill length that no longer fits ahead of the FCS
            limit = length - FCS_BYTES - head - offset - SIGNATURE_BYTES - CHECKSUM_BYTES
            payload[14:16] = struct.pack(">H", limit + 1 if limit % 2 else limit + 2)
        elif item == "fill" and fill_length:
            payload[16 + fill_length // 2] ^= 0x40
        elif item == "checksum":
            payload[-1] ^= 0x01
        elif item == "magic_v2":
            payload[0:4] = struct.pack(">I", MAGIC_V2)

    leading = bytes((0xC0 + index) & 0xFF for index in range(offset))
    trailing = bytes((0x5A + index) & 0xFF for index in range(spare))
    frame = encapsulate(encapsulation, leading + bytes(payload) + trailing, ipv4_destination)
    return _finish(_plant(frame, plant), length, corrupt), head + offset


def _plant(frame, plant):
    frame = bytearray(frame)
    for place, data in plant:
        frame[place:place + len(data)] = data
    return bytes(frame)


def _finish(frame, length, corrupt):
    frame = bytes(frame[: length - FCS_BYTES]) if length >= FCS_BYTES else b""
    fcs = bytearray(ethernet_fcs(frame))
    if "fcs" in corrupt:
        fcs[0] ^= 0xFF
    return (frame + bytes(fcs))[:length]


def find_signature(frame, length=None, magics=MAGICS):
    """Lowest accepted candidate offset of any of the magics, or None (Locating the signature).

    A candidate with another candidate 4 to 12 bytes after it is not accepted."""
    if length is None:
        length = len(frame)
    frame = bytes(frame)
    if any(magic >> 8 != MAGIC >> 8 for magic in magics):
        raise ValueError("every magic must begin with 7A5C1E")
    prefix = struct.pack(">I", MAGIC)[:3]
    last_bytes = {magic & 0xFF for magic in magics}
    candidates = []
    position = frame.find(prefix)
    while 0 <= position <= len(frame) - 4:
        if frame[position + 3] in last_bytes:
            candidates.append(position)
        position = frame.find(prefix, position + 1)

    # Pass over a candidate with another magic wholly inside its 16 bytes
    for position in candidates:
        if position > len(frame) - SIGNATURE_BYTES:
            break
        if any(position + 4 <= inner <= position + 12 for inner in candidates):
            continue
        fill_length = struct.unpack(">H", frame[position + 14: position + 16])[0]
        if fill_length % 2 == 0 and position + 16 + fill_length + 2 <= length - 4:
            return position
    return None
