#!/usr/bin/env python3
"""Link block generator for the link unit testbench.

Writes the lane words of a block stream (one 126-bit word a line, lane l in
bits 7l+6..7l, bit 0 earliest), the frames it carries, and the events that the
testbench and the checker need.
"""
import argparse
import json
import random

LANES = 18
POLY = 0x04C11DB7
PAYLOAD_BYTES = 240

# The receiver enters the up state with word 3 of a block in its deskew
# register. Word 3 holds payload bytes 40 to 54, so a header at byte 47 begins
# in the first word after the link comes up.
FIRST_WORD_POINTER = 47
FIRST_WORD_UP = 3


def crc32_bits(bits):
    crc = 0xFFFFFFFF
    for b in bits:
        feedback = ((crc >> 31) & 1) ^ b
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= POLY
    return crc ^ 0xFFFFFFFF


def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.bytes = bytearray()
        self.pointers = {}
        self.frames = []
        self.sequence = 1000
        self.time = 5_000_000

    def idle(self, count):
        self.bytes.extend(b"\x00" * count)

    def frame(self, length, flags=0, tag=""):
        start = len(self.bytes)
        self.pointers.setdefault(start // PAYLOAD_BYTES, start % PAYLOAD_BYTES)
        self.time += self.rng.randrange(60, 9000)
        header = bytes([0xA5, flags]) + length.to_bytes(2, "big") + \
            self.sequence.to_bytes(4, "big") + self.time.to_bytes(8, "big")
        body = bytes(self.rng.randrange(256) for _ in range(length))
        self.bytes.extend(header + body)
        self.frames.append({"seq": self.sequence, "length": length, "flags": flags,
                            "time": self.time, "start": start + 16, "data": body.hex(),
                            "tag": tag})
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF

    def pad_to_block(self, blocks):
        while len(self.bytes) < blocks * PAYLOAD_BYTES:
            self.bytes.append(0)


def build(seed):
    stream = Stream(seed)
    rng = stream.rng
    events = {}

    # Training on idle blocks. Every part that holds a training leaves room
    # for a good attempt that runs almost to the receiver's limit of 40,000
    # word clocks (2,500 blocks).
    train_blocks = 2600
    stream.pad_to_block(train_blocks)

    # mixed sizes and idle gaps, every lane offset
    events["mixed_start"] = len(stream.bytes) // PAYLOAD_BYTES
    for length in (1, 2, 15, 16, 17, 63, 64, 65):
        stream.frame(length, tag="short")
        stream.idle(rng.randrange(0, 3))
    for _ in range(160):
        stream.frame(rng.randrange(1, 1600), flags=rng.choice([0, 0, 0, 1, 2]), tag="mixed")
        stream.idle(rng.choice([0, 0, 1, 2, 5, 13, 40]))

    # back to back minimum frames at the full link rate
    events["min_start"] = len(stream.bytes) // PAYLOAD_BYTES
    for _ in range(400):
        stream.frame(64, tag="min")
    events["min_end"] = len(stream.bytes) // PAYLOAD_BYTES

    # jumbo frames
    for _ in range(4):
        stream.frame(9600, tag="jumbo")
        stream.idle(rng.randrange(0, 20))

    # traffic through the clock stop and the retraining after it
    events["stop_block"] = len(stream.bytes) // PAYLOAD_BYTES + 20
    while len(stream.bytes) < (events["stop_block"] + 2700) * PAYLOAD_BYTES:
        stream.frame(rng.randrange(40, 1500), tag="retrain")
        stream.idle(rng.randrange(0, 30))

    # single bad blocks, then a burst that forces a retrain
    events["single_bad"] = []
    for _ in range(3):
        bad = len(stream.bytes) // PAYLOAD_BYTES + 10
        count = 0
        while len(stream.bytes) < (bad - 1) * PAYLOAD_BYTES - 720:
            stream.frame(rng.randrange(40, 700), tag="crc")
            stream.idle(rng.randrange(0, 10))
            count += 1

        # a frame whose header ends in the last word before the bad block
        stream.idle((bad - 1) * PAYLOAD_BYTES + 210 - len(stream.bytes))
        stream.frame(30, tag="edge")
        for _ in range(60 - count):
            stream.frame(rng.randrange(40, 700), tag="crc")
            stream.idle(rng.randrange(0, 10))
        events["single_bad"].append(bad)
    events["burst_start"] = len(stream.bytes) // PAYLOAD_BYTES + 5
    events["burst_length"] = 40
    while len(stream.bytes) < (events["burst_start"] + 2700) * PAYLOAD_BYTES:
        stream.frame(rng.randrange(40, 1500), tag="burst")
        stream.idle(rng.randrange(0, 30))

    # one lane sends invalid sync headers, then the host asks for a retrain
    events["lock_block"] = len(stream.bytes) // PAYLOAD_BYTES + 5
    events["lock_lane"] = 5
    events["lock_length"] = 32
    while len(stream.bytes) < (events["lock_block"] + 2700) * PAYLOAD_BYTES:
        stream.frame(rng.randrange(40, 1500), tag="lock")
        stream.idle(rng.randrange(0, 30))

    # Through the requested retrain every block carries two frames, from byte 0
    # and from byte 47, so that whichever block the receiver comes up in, a
    # header begins in the first word that it takes and the next block starts
    # with one.
    events["request_block"] = len(stream.bytes) // PAYLOAD_BYTES + 5
    stream.pad_to_block(len(stream.bytes) // PAYLOAD_BYTES + 1)
    events["request_up_word"] = FIRST_WORD_UP
    events["request_pointers"] = [0, FIRST_WORD_POINTER]
    while len(stream.bytes) < (events["request_block"] + 3000) * PAYLOAD_BYTES:
        stream.frame(FIRST_WORD_POINTER - 16, tag="request")
        stream.frame(PAYLOAD_BYTES - FIRST_WORD_POINTER - 16, tag="request")

    # final traffic
    for _ in range(100):
        stream.frame(rng.randrange(40, 1000), tag="final")
        stream.idle(rng.randrange(0, 5))
    blocks = len(stream.bytes) // PAYLOAD_BYTES + 2
    stream.pad_to_block(blocks)
    events["blocks"] = blocks
    events["train_blocks"] = train_blocks

    bad = set(events["single_bad"])
    bad.update(range(events["burst_start"], events["burst_start"] + events["burst_length"]))
    events["bad_blocks"] = sorted(bad)
    return stream, events


def lane_words(stream, events):
    bad = set(events["bad_blocks"])
    unlocked = range(events["lock_block"], events["lock_block"] + events["lock_length"])
    history = [0] * 58
    position = 0
    words = []
    for block in range(events["blocks"]):
        payload = stream.bytes[block * PAYLOAD_BYTES:(block + 1) * PAYLOAD_BYTES]
        pointer = stream.pointers.get(block, 255)
        sequence = block & 0xFFFF
        data = bits_of(pointer, 8) + bits_of(sequence, 16) + [0] * 4
        for byte in payload:
            data += bits_of(byte, 8)
        data += bits_of(crc32_bits(data), 32)
        if block in bad:
            data[100] ^= 1

        # scramble, continuing from the previous block
        line = []
        for bit in data:
            s = bit ^ history[(position - 39) % 58] ^ history[(position - 58) % 58]
            history[position % 58] = s
            position += 1
            line.append(s)

        header = (0, 1) if sequence % 2 == 0 else (1, 0)
        index = 0
        for w in range(16):
            word = 0
            for lane in range(LANES):
                for b in range(7):
                    if w == 0 and b < 2:
                        value = header[b]
                        # 00 is never a valid sync header
                        if block in unlocked and lane == events["lock_lane"]:
                            value = 0
                    else:
                        value = line[index]
                        index += 1
                    word |= value << (7 * lane + b)
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"blockgen: building the stream, seed {args.seed}")
    stream, events = build(args.seed)
    print(f"blockgen: {len(stream.frames)} frames in {events['blocks']} blocks")
    words = lane_words(stream, events)
    with open(f"{args.out}/stream.hex", "w") as f:
        for word in words:
            f.write(f"{word:032x}\n")
    with open(f"{args.out}/expected.json", "w") as f:
        json.dump({"events": events, "frames": stream.frames}, f)
    with open(f"{args.out}/stream.args", "w") as f:
        f.write(f"+words={len(words)} +stop_word={events['stop_block'] * 16 + 100} "
                f"+train_word={events['train_blocks'] * 16} +lock_word={events['lock_block'] * 16} "
                f"+request_word={events['request_block'] * 16}\n")
    print(f"blockgen: {len(words)} words written")


if __name__ == "__main__":
    main()
