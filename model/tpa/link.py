# Front-end link model

import struct

import numpy as np

from .analyzer import ReceivedFrame

LANES = 18
LANE_BITS = 7
BLOCK_WORDS = 16
BLOCK_BYTES = 240
PAYLOAD_BITS = 1980
CRC_BITS = 1948
NO_POINTER = 255
HEADER_BYTES = 16
MARKER = 0xA5
MAX_LENGTH = 16383

WORD_PS = 3.5 * 1e6 / 300.0
BLOCK_PS = BLOCK_WORDS * WORD_PS

# Serial order of the payload bits: word, lane, then bit, skipping the sync header
PAYLOAD_MASK = np.ones((BLOCK_WORDS, LANES, LANE_BITS), dtype=bool)
PAYLOAD_MASK[0, :, 0:2] = False


def crc_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = ((value << 1) ^ 0x04C11DB7) if value & 0x80000000 else value << 1
            value &= 0xFFFFFFFF
        table.append(value)
    return table


CRC_TABLE = crc_table()


def crc32_bits(bits):
    """CRC-32 over a bit sequence, MSB first, preset ones, no reflection, inverted."""
    count = len(bits)
    whole = count - count % 8
    crc = 0xFFFFFFFF
    for byte in np.packbits(bits[:whole]).tolist():
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    for bit in bits[whole:count].tolist():
        feedback = (crc >> 31) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def block_crc(bits):
    return crc32_bits(bits[:CRC_BITS])


def to_bits(value, width):
    return np.array([(value >> (width - 1 - index)) & 1 for index in range(width)], dtype=np.uint8)


def block_bits(pointer, sequence, data, bad_crc=False):
    """Unscrambled payload bits of one block, in serial order."""
    bits = np.concatenate([to_bits(pointer, 8), to_bits(sequence & 0xFFFF, 16),
                           np.zeros(4, dtype=np.uint8),
                           np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8)),
                           np.zeros(32, dtype=np.uint8)])
    crc = block_crc(bits)
    if bad_crc:
        crc ^= 1
    bits[CRC_BITS:] = to_bits(crc, 32)
    return bits


def scramble(bits, history):
    """s[n] = d[n] ^ s[n-39] ^ s[n-58]; history holds the last 58 sent bits."""
    line = np.concatenate([history, bits]).astype(np.uint8)
    for start in range(58, len(line), 39):
        end = min(start + 39, len(line))
        line[start:end] ^= line[start - 39:end - 39] ^ line[start - 58:end - 58]
    return line[58:], line[-58:]


def descramble(line, history):
    full = np.concatenate([history, line]).astype(np.uint8)
    data = full[58:] ^ full[58 - 39:-39] ^ full[:-58]
    return data, full[-58:]


class LinkWriter:
    """Byte stream of one link: frame headers, frames and idle, with block marks."""

    def __init__(self, first_sequence=0):
        self.stream = bytearray()
        self.headers = []
        self.bad_blocks = set()
        self.first_sequence = first_sequence

    @property
    def position(self):
        return len(self.stream)

    def idle(self, count):
        self.stream += bytes(max(0, count))

    def idle_to(self, position):
        self.idle(position - len(self.stream))

    def idle_blocks(self, count):
        self.idle_to(self.block_end() + (count - 1) * BLOCK_BYTES if count > 0 else self.position)

    def block_end(self):
        return -(-len(self.stream) // BLOCK_BYTES) * BLOCK_BYTES

    def frame(self, data, length=None, link_seq=0, rx_time=0, fcs_error=False,
              fe_error=False, marker=MARKER):
        if length is None:
            length = len(data)
        flags = int(fcs_error) | int(fe_error) << 1
        header = struct.pack(">BBHIQ", marker, flags, length & 0xFFFF,
                             link_seq & 0xFFFFFFFF, rx_time & (2**64 - 1))
        start = len(self.stream)
        self.headers.append(start)
        self.stream += header + bytes(data)
        return start

    def blocks(self):
        """(pointer, sequence, data, bad_crc) of every block."""
        count = -(-len(self.stream) // BLOCK_BYTES)
        stream = bytes(self.stream) + bytes(count * BLOCK_BYTES - len(self.stream))
        starts = {}
        for position in self.headers:
            starts.setdefault(position // BLOCK_BYTES, position % BLOCK_BYTES)
        result = []
        for index in range(count):
            result.append((starts.get(index, NO_POINTER),
                           (self.first_sequence + index) & 0xFFFF,
                           stream[index * BLOCK_BYTES:(index + 1) * BLOCK_BYTES],
                           index in self.bad_blocks))
        return result


def encode_blocks(blocks, skew_bits=None):
    """Blocks to lane words, an array of shape (words, 18)."""
    history = np.zeros(58, dtype=np.uint8)
    line = np.zeros((len(blocks), BLOCK_WORDS, LANES, LANE_BITS), dtype=np.uint8)
    for index, (pointer, sequence, data, bad_crc) in enumerate(blocks):
        sent, history = scramble(block_bits(pointer, sequence, data, bad_crc), history)
        line[index][PAYLOAD_MASK] = sent
        line[index, 0, :, 0] = sequence & 1
        line[index, 0, :, 1] = 1 - (sequence & 1)

    # Serialize each lane and delay it by its skew
    lanes = line.transpose(2, 0, 1, 3).reshape(LANES, -1)
    if skew_bits is not None:
        for lane, skew in enumerate(skew_bits):
            if skew:
                lanes[lane] = np.concatenate([np.zeros(skew, dtype=np.uint8), lanes[lane][:-skew]])
    words = lanes.reshape(LANES, -1, LANE_BITS)
    weights = (1 << np.arange(LANE_BITS)).astype(np.uint16)
    return (words * weights).sum(axis=2).T.astype(np.uint8)


def write_lane_file(path, words):
    with open(path, "w") as handle:
        for row in words.tolist():
            handle.write(" ".join("%02x" % value for value in row) + "\n")


def read_lane_file(path):
    with open(path) as handle:
        return np.array([[int(field, 16) for field in line.split()] for line in handle],
                        dtype=np.uint8)


def lane_offsets(words, check_blocks=8):
    """Bit offset of each lane's first sync header, found from the alternating headers."""
    bits = ((words.T[:, :, None] >> np.arange(LANE_BITS)) & 1).reshape(LANES, -1)
    block = BLOCK_WORDS * LANE_BITS
    offsets = []
    for lane in range(LANES):
        for offset in range(block):
            heads = [(bits[lane][offset + k * block], bits[lane][offset + k * block + 1])
                     for k in range(check_blocks)]
            valid = all(a != b for a, b in heads)
            alternating = all(heads[k][0] != heads[k + 1][0] for k in range(check_blocks - 1))
            if valid and alternating:
                offsets.append(offset)
                break
        else:
            raise ValueError("lane %d: no block alignment found" % lane)
    return offsets, bits


def decode_blocks(words, skew_bits=None):
    """Lane words to (pointer, sequence, data, crc_ok) per block, after deskew."""
    if skew_bits is None:
        skew_bits, bits = lane_offsets(words)
    else:
        bits = ((words.T[:, :, None] >> np.arange(LANE_BITS)) & 1).reshape(LANES, -1)
    block = BLOCK_WORDS * LANE_BITS
    usable = (bits.shape[1] - max(skew_bits)) // block
    lanes = np.stack([bits[lane][skew:skew + usable * block] for lane, skew in enumerate(skew_bits)])
    line = lanes.reshape(LANES, usable, BLOCK_WORDS, LANE_BITS).transpose(1, 2, 0, 3)

    history = np.zeros(58, dtype=np.uint8)
    result = []
    for index in range(usable):
        header = line[index, 0, :, 0:2]
        data, history = descramble(line[index][PAYLOAD_MASK], history)
        pointer = int(np.packbits(data[0:8])[0])
        sequence = int.from_bytes(np.packbits(data[8:24]).tobytes(), "big")
        received_crc = int.from_bytes(np.packbits(data[CRC_BITS:]).tobytes(), "big")
        crc_ok = received_crc == block_crc(data) and bool(np.all(header[:, 0] != header[:, 1]))
        payload = np.packbits(data[28:CRC_BITS]).tobytes()
        result.append((pointer, sequence, payload, crc_ok))
    return result


class Receiver:
    """Link receiver and frame unpacker, from checked blocks to frames."""

    def __init__(self):
        self.state = "down"
        self.epoch = 0
        self.crc_errors = 0
        self.framing_errors = 0
        self.lost_frames = 0
        self.last_seq = None
        self.header = bytearray()
        self.open = None
        self.frames = []
        self.time_ps = 0

    def up(self):
        # Every entry to the up state advances the epoch, the first included
        if self.state == "down":
            self.state = "search"
            self.epoch = (self.epoch + 1) & 0xFFFF

    def down(self):
        self.cut()
        self.state = "down"

    def cut(self):
        if self.open is not None:
            self.open.link_error = True
            self.open.time_ps = self.time_ps
            self.frames.append(self.open)
            self.open = None
        self.header = bytearray()

    def block(self, pointer, data, crc_ok, time_ps=0, stop=BLOCK_BYTES):
        # A retrain may stop the receiver after some bytes of a block
        if stop is None:
            stop = BLOCK_BYTES
        self.time_ps = time_ps
        if self.state == "down":
            return
        if not crc_ok:
            self.crc_errors += 1
            self.epoch = (self.epoch + 1) & 0xFFFF
            self.cut()
            self.state = "search"
            return

        start = 0
        if self.state == "search":
            if pointer >= stop:
                return
            start = pointer
            self.state = "idle"

        for position in range(start, stop):
            if not self.byte(data[position]):
                self.state = "search"
                return

    def framing_error(self):
        # The resume at the next good pointer advances the epoch, as a dropped block does
        self.framing_errors += 1
        self.epoch = (self.epoch + 1) & 0xFFFF
        self.cut()

    def byte(self, value):
        if self.state == "idle":
            if value == 0:
                return True
            if value != MARKER:
                self.framing_error()
                return False
            self.header = bytearray([value])
            self.state = "header"
            return True

        if self.state == "header":
            self.header.append(value)
            if len(self.header) < HEADER_BYTES:
                return True
            _, flags, length, link_seq, rx_time = struct.unpack(">BBHIQ", bytes(self.header))
            self.header = bytearray()
            if length == 0 or length > MAX_LENGTH:
                self.framing_error()
                return False
            gap = 0
            if self.last_seq is not None:
                step = (link_seq - self.last_seq) & 0xFFFFFFFF
                if 0 < step < 1 << 31:
                    gap = step - 1
            self.last_seq = link_seq
            self.lost_frames += gap
            self.open = ReceivedFrame(data=bytearray(), length=length, fcs_error=bool(flags & 1),
                                      fe_error=bool(flags & 2), link_seq=link_seq,
                                      rx_time=rx_time, epoch=self.epoch, link_gap=gap)
            self.state = "frame"
            return True

        self.open.data.append(value)
        if len(self.open.data) == self.open.length:
            self.open.data = bytes(self.open.data)
            self.open.time_ps = self.time_ps
            self.frames.append(self.open)
            self.open = None
            self.state = "idle"
        return True
