# Traffic cases

import json
import random
import struct

import yaml

from . import link, payload
from .analyzer import CLASS_CODE, COUNTERS, PORT_NAMES, Analyzer
from .tracker import STREAMS
from .memtest import Memtest, MemtestError
from . import registers
from . import eye as eyes
from . import readahead

LINE_NS_PER_BYTE = 0.8
LINE_OVERHEAD = 20
ORIGIN_NS = 1_000_000_000

TOP_KEYS = {"description", "image", "seed", "train_us", "drift_ppm", "skew_bits",
            "link_seq", "capture", "edges", "steps", "sub_bit_skew_ps", "clock_ppm",
            "line_ppm", "link_down", "rx_origin_ns", "divider_start", "ref_ppm"}
GROUP_KEYS = {"frames", "size", "stream", "streams", "seq", "order", "skip", "encap",
              "offset", "padding", "corrupt", "fcs_error", "fe_error", "latency", "rate",
              "gap", "version", "tx_time", "ipv4_dst", "plant", "repeat"}
CORRUPTIONS = {"magic", "magic_00", "magic_03", "magic_81", "magic_v2", "stream", "tx_time_35",
               "tx_time_32", "seq", "tx_time", "fill_odd", "fill_long", "fill", "checksum"}
EVENT_KEYS = {"idle_us", "bad_blocks", "at", "framing_error", "clock_stop", "retrain"}
DOMAINS = ("core", "tracker", "sdram", "regbus")

# The receiver enters up three word clocks after the deskew check of a block's
# word 0, so it comes up with word 3 in its deskew register, and a header at
# payload byte 47 begins in that word. A retrain with first_word sends two
# frames in every block, one from byte 0 and one from byte 47, so the block it
# comes up in loses the second and the next block's first is the first to pass.
FIRST_WORD_UP = 3
FIRST_WORD_POINTER = 47

# Where a first-word retrain is placed. The link goes down part way into the
# second block after the one that holds the host's request word (the CONTROL
# write and the link pipeline take about that long), and the frame then in
# the unpacker is passed on cut, which frame depending on the host's timing. The
# receiver comes up in the block that the training ends in, RETRAIN_TIME word
# clocks after the request, so the blocks lost are RETRAIN_TIME / 16 and one to
# three more.
DOWN_BYTES = (0, 20, 150)
TRAINING_EXTRA_BLOCKS = (1, 2, 3)
FIRST_CYCLE_DOMAINS = ("core", "tracker", "sdram")

# Earliest edges of the first transfer after a reset, from the clocks and
# resets document: the tracker wipes 2,048 records first, the SDRAM side waits
# 20,000 cycles and runs 69 cycles of initialization.
FIRST_EDGE = {"tracker": 2049, "sdram": 20071}
TRACKER_MHZ = 75.0

# Good frames whose events meet a tracker reset or its wipe are dropped and
# counted. The testbench's accesses around the CONTROL writes place the window
# to within about a microsecond, so frames that close to either end may go
# either way.
WIPE_GUARD_PS = 1_000_000

# Training outcomes that the model checks at the end. RETRAIN_TIME of a good
# attempt is at least 12,901 word clocks: DOWN as counted (127), the move to
# tap 64 and 16 good headers (371), the scan of 128 taps and a walk of at least
# 30 taps down to the middle of an eye around tap 64, with LOCK's 65 headers
# from the next block start (11,344 together), and DESKEW (1,059). An attempt is
# restarted after 40,000. Every training may time out once within the 1 ms
# limit.
ATTEMPT_WORDS = (12_901, 40_000)
CRC_BURST = 32
OPERATIONS = {"snapshot", "read_clear", "clear_all", "counters", "links", "captures", "read",
              "rate", "config", "ring", "release", "irq", "irq_enable", "irq_clear",
              "link_state", "link_retrains", "ring_load", "ring_skip"}

SETTLE_US = 5.0
SETTLE_WORDS = int(SETTLE_US * 1e6 / link.WORD_PS)
OPERATION_US = {"snapshot": 8, "read_clear": 8, "clear_all": 45, "counters": 14,
                "links": 6, "captures": 7, "read": 1, "rate": 1, "config": 3,
                "ring": 2, "release": 5, "irq": 2, "irq_enable": 1, "irq_clear": 1,
                "link_state": 1, "link_retrains": 1, "ring_load": 2, "ring_skip": 2}

# The capture configuration is written at a fixed time during training, and
# takes effect about a microsecond after the testbench starts the writes.
CONFIG_US = 40
CONFIG_WRITE_US = 1.0
RESET_WRITE_US = 1.5

LINK_BASE = (0x0100, 0x0140)
LINK_RETRAINS = 0x08
LINK_UP_STATE = 5
UI_PS = 1e6 / 600.0
MAX_SKEW_BITS = 111
DOWN_STOP_US = 10

# SDRAM test operations and the case key of the SDRAM model's faults. A step
# that waits for a test gives its length in us.
MEMTEST_OPERATION_US = {"memtest_rows": 1, "memtest_start": 1, "memtest_abort": 1, "memtest_status": 1,
                        "memtest_wait": 0, "memtest_results": 6, "memtest_reset": 12, "capture_read": 6,
                        "capture_ctrl": 1, "pause": 0}
OPERATIONS |= set(MEMTEST_OPERATION_US)
OPERATION_US.update(MEMTEST_OPERATION_US)
TOP_KEYS |= {"sdram_fault"}
MEMTEST_WAITS = {"done": (0x01, 0x00), "test_mode": (0x10, 0x10), "idle": (0x11, 0x00)}

# Register map test, every register of the C header in the case's image
OPERATIONS |= {"register_map"}
OPERATION_US["register_map"] = 0

# Link eye measurement: a port item starts one, a host step may hold starts
# that must be refused, and the front end may give lanes edge jitter
EVENT_KEYS |= {"eye"}
OPERATIONS |= {"eye_start"}
OPERATION_US["eye_start"] = 3
TOP_KEYS |= {"jitter_ps", "jitter_seed"}

# Register bursts, counter snapshots and domains held in reset from a host step
OPERATIONS |= set(readahead.OPERATION_US)
OPERATION_US.update(readahead.OPERATION_US)

# Every lane is trained to the middle of its eye, so its tap times the
# delay line's 25 ps plus the lane's own sub-bit delay is the same for all
# lanes of a link, modulo one bit, up to SCAN's chance (tpa.scan). In the 200 ps
# (8 taps) of random level next to each edge of the clean eye, header bit 0 is
# misread with chance 1/8 and bit 1 with 1/4, so a tap there passes the four
# headers with chance 0.18. The widest run thus grows by k taps at each edge
# with chance 0.18^k, and the trained tap moves by half the difference, plus
# half a tap when the run is even. Over every lane phase a lane then lies more
# than 4 taps from its link's mean with chance 2.1e-6, within 1% of the 3,330
# lane checks of a full run, where 3.5 taps would give 8e-6. At that chance a
# whole eye measures its clean taps plus up to 8. A lane may instead settle in
# the middle of an eye that tap 0 or tap 127 cuts short.
TAP_PS = 25
TAPS = 128
LANE_TAP_TOLERANCE = 4
SCAN_CHANCE_TAPS = 8

# A case that names no skew stays inside the specification's 19.1 UI at the
# pins: 18 whole bits and up to 300 ps give at most 18.18 UI.
SUPPORTED_SKEW_UI = 19.1
RANDOM_SKEW_BITS = 18
DIVIDER_EDGES = 7

# The front end drives random values for random_edge_ps on either side of
# every data edge, and a port item can step every lane's delay. The forwarded
# clock's edges lie in the middle of each bit, and the IDDR71B model reads a
# random bit when D changes within its setup before or its hold after the
# sampling edge. A transition lags that edge by the lane's delay, plus its tap,
# less half a bit, and the lane reads clean while the lag, modulo one bit, lies
# between HOLD + r and one bit less SETUP + r for r of random level.
RANDOM_EDGE_PS = 200
MAX_RANDOM_EDGE_PS = 500
IDDR_SETUP_PS = 365
IDDR_HOLD_PS = 55
TOP_KEYS |= {"random_edge_ps", "one_attempt"}
EVENT_KEYS |= {"delay_step_ps"}

# Power-up cases: the simulator's seed for every undeclared power-up value,
# the start that the capture bridge's csr_we must have under it, and registers
# read once the ready bit is set, before the capture configuration. A case
# with capture write false never writes that configuration.
TOP_KEYS |= {"sim_seed", "start_csr_we", "ready_reads"}
CAPTURE_KEYS = {"mask", "rate", "overwrite", "write"}


class CaseError(Exception):
    pass


def word_of_pointer(pointer):
    # Deskewed word that holds the first byte of a frame header at this pointer
    bit = 28 + 8 * pointer
    return 0 if bit < 90 else 1 + (bit - 90) // 126


def us_to_blocks(us):
    return max(1, int(round(us * 1e6 / link.BLOCK_PS)))


def blocks_to_ps(blocks, clock_scale=1.0):
    # A link clock held off nominal stretches or shrinks every block in time
    return int(round(blocks * link.BLOCK_PS / clock_scale))


def port_index(name):
    if name in (0, 1):
        return name
    if name not in PORT_NAMES:
        raise CaseError("unknown port %r" % (name,))
    return PORT_NAMES.index(name)


def cycle(value, index):
    return value[index % len(value)] if isinstance(value, list) else value


class PortBuilder:
    """Writes one port's traffic and remembers what the receiver must be told."""

    def __init__(self, index, first_link_seq, rng, clock_ppm=0, line_ppm=0, origin_ns=ORIGIN_NS):
        self.index = index
        self.origin_ns = origin_ns
        self.clock_scale = 1.0 + clock_ppm * 1e-6
        self.line_scale = 1.0 + line_ppm * 1e-6
        self.writer = link.LinkWriter()
        self.link_seq = first_link_seq
        self.next_seq = {}
        self.rng = rng
        self.pending = {}
        self.drop = 0
        self.stops = []
        self.down = []
        self.retrains = []
        self.first_words = []
        self.header_streams = {}
        self.rates = []
        self.held = 0
        self.eyes = []
        self.delay_steps = []
        self.one_attempt = False

    def position_ns(self, position):
        return position * link.BLOCK_PS / 1000.0 / link.BLOCK_BYTES

    def add_frame(self, group, number, line_position):
        size = cycle(group.get("size", 64), number // group.get("repeat", 1))
        stream = cycle(group.get("stream", 0), number)
        if "streams" in group:
            stream = group.get("stream", 0) + number % group["streams"]
        order = group.get("order")
        base = self.next_seq.setdefault(stream, 0)
        if "seq" in group:
            seq = cycle(group["seq"], number)
        elif order is not None:
            seq = base + order[number // (group.get("streams", 1))]
        else:
            seq = base + self.count_before(group, number, stream)
        seq &= 0xFFFFFFFF

        latency = group.get("latency", 1000)
        if isinstance(latency, dict):
            latency = self.rng.randint(latency["min"], latency["max"])
        else:
            latency = cycle(latency, number)

        offset = group.get("offset", 0)
        if offset == "sweep":
            offset = number % 16
        else:
            offset = cycle(offset, number)

        corrupt = list(group.get("corrupt", []))
        unknown = set(corrupt) - CORRUPTIONS
        if unknown:
            raise CaseError("unknown corruptions %s" % sorted(unknown))
        if group.get("fcs_error"):
            corrupt.append("fcs")

        version = cycle(group.get("version", 1), number)
        if version not in (1, 2):
            raise CaseError("signature version must be 1 or 2, not %r" % (version,))
        destination = group.get("ipv4_dst", "10.0.0.2")
        try:
            destination = [int(part) for part in str(destination).split(".")]
            if len(destination) != 4 or not all(0 <= part <= 255 for part in destination):
                raise ValueError
        except ValueError:
            raise CaseError("ipv4_dst must be a dotted address, not %r" % group["ipv4_dst"])
        plant = [plant_item(item) for item in group.get("plant", [])]

        # Place the frame no earlier than the line delivers it
        length = size
        if group.get("rate", "line") == "line":
            start = max(self.writer.position, int(line_position))
            if self.writer.position > int(line_position) + 1:
                self.held += 1
        else:
            start = self.writer.position + group.get("gap", 0)
        rx_ns = self.origin_ns + int(self.position_ns(start + link.HEADER_BYTES + length))
        tx_time = cycle(group["tx_time"], number) if "tx_time" in group else rx_ns - latency
        tx_time &= (1 << payload.TX_BITS[version]) - 1
        try:
            data, _ = payload.build_frame(length, stream, seq, tx_time,
                                          group.get("encap", "ipv4"), offset,
                                          group.get("padding", 0), corrupt, version,
                                          destination, plant)
        except ValueError as error:
            raise CaseError(str(error))
        link_seq = self.link_seq
        self.link_seq = (self.link_seq + 1) & 0xFFFFFFFF
        if self.drop:
            self.drop -= 1
            return line_position + (length + LINE_OVERHEAD) * self.bytes_per_line_byte()

        self.writer.idle_to(start)
        marker, header_length = link.MARKER, length
        framing = self.pending.pop("framing_error", None)
        if framing == "marker":
            marker = 0x5A
        elif framing == "length":
            header_length = 0
        header = self.writer.frame(data, length=header_length, link_seq=link_seq,
                                   rx_time=rx_ns, fcs_error=bool(group.get("fcs_error")),
                                   fe_error=bool(group.get("fe_error")), marker=marker)
        frame_start = header + link.HEADER_BYTES
        self.header_streams[header] = stream

        # Apply link events tied to this frame
        bad = self.pending.pop("bad_blocks", None)
        if bad is not None:
            first = (frame_start + bad["at"]) // link.BLOCK_BYTES
            self.writer.bad_blocks.update(range(first, first + bad["count"]))
        measurement = self.pending.pop("eye", None)
        if measurement is not None:
            self.start_eye(measurement, (frame_start + measurement["at"]) // link.BLOCK_BYTES)
        stop = self.pending.pop("clock_stop", None)
        if stop is not None:
            block = (frame_start + stop.get("at", length // 2)) // link.BLOCK_BYTES
            retrain = us_to_blocks(stop.get("retrain_us", 1000))
            self.stops.append({"block": block, "words": stop["words"]})
            self.down.append((block, block + retrain))
            self.writer.idle_to((block + retrain) * link.BLOCK_BYTES)
            self.drop = stop.get("dropped", 0)
        return line_position + (length + LINE_OVERHEAD) * self.bytes_per_line_byte()

    def bytes_per_line_byte(self):
        # Link payload bytes that pass while the line carries one byte, with
        # both clocks off nominal by their constant offsets
        return (LINE_NS_PER_BYTE * 1000.0 * link.BLOCK_BYTES / link.BLOCK_PS
                * self.clock_scale / self.line_scale)

    def run(self, items):
        line_position = float(self.writer.position)
        for item in items:
            if not isinstance(item, dict):
                raise CaseError("port item must be a mapping: %r" % (item,))
            if "frames" in item:
                unknown = set(item) - GROUP_KEYS
                if unknown:
                    raise CaseError("unknown group keys %s" % sorted(unknown))
                stream = item.get("stream", 0)
                streams = stream if isinstance(stream, list) else [
                    stream + k for k in range(item.get("streams", 1))]
                for value in streams:
                    self.next_seq[value] = (self.next_seq.get(value, 0) + item.get("skip", 0)) & 0xFFFFFFFF
                line_position = max(line_position, float(self.writer.position))
                first_header = len(self.writer.headers)
                for number in range(item["frames"]):
                    line_position = self.add_frame(item, number, line_position)
                self.note_rate(item, self.writer.headers[first_header:])
                # Advance each stream past what the group used
                for value in streams:
                    if "seq" in item:
                        continue
                    used = [n for n in range(item["frames"])
                            if self.stream_of(item, n) == value]
                    if item.get("order") is not None:
                        self.next_seq[value] = (self.next_seq[value] + max(item["order"]) + 1) & 0xFFFFFFFF
                    else:
                        self.next_seq[value] = (self.next_seq[value] + len(used)) & 0xFFFFFFFF
                if self.pending:
                    raise CaseError("link event %s has no frame after it" % sorted(self.pending))
                continue

            unknown = set(item) - EVENT_KEYS
            if unknown:
                raise CaseError("unknown port item keys %s" % sorted(unknown))
            if "idle_us" in item:
                self.writer.idle(int(item["idle_us"] * 1e6 / link.BLOCK_PS * link.BLOCK_BYTES))
                line_position = float(self.writer.position)
            if "bad_blocks" in item:
                self.pending["bad_blocks"] = {"count": item["bad_blocks"], "at": item.get("at", 0)}
            if "framing_error" in item:
                if item["framing_error"] not in ("marker", "length"):
                    raise CaseError("framing_error must be marker or length")
                self.pending["framing_error"] = item["framing_error"]
            if "clock_stop" in item:
                self.pending["clock_stop"] = item["clock_stop"]
            if "delay_step_ps" in item:
                # Every lane's delay moves from the next block on, later for a positive step
                step = item["delay_step_ps"]
                if not isinstance(step, int) or step == 0 or abs(step) >= UI_PS:
                    raise CaseError("delay_step_ps takes a whole number of ps, not 0, below one bit")
                self.writer.idle_to(self.writer.block_end())
                self.delay_steps.append({"block": self.writer.position // link.BLOCK_BYTES, "ps": step})
                line_position = float(self.writer.position)
            if "eye" in item:
                try:
                    eyes.check(item["eye"])
                except eyes.EyeError as error:
                    raise CaseError(str(error))
                if "at" in item["eye"]:
                    self.pending["eye"] = item["eye"]
                else:
                    self.start_eye(item["eye"], self.writer.block_end() // link.BLOCK_BYTES)
            if "retrain" in item:
                # The host retrains the link while the line is idle, so that no frame is lost
                start = self.writer.block_end() // link.BLOCK_BYTES
                end = start + us_to_blocks(item["retrain"].get("idle_us", 1100))
                if item["retrain"].get("first_word") is not None:
                    self.first_word_frames(item["retrain"]["first_word"], start + 1, end)
                    self.first_words[-1]["request_block"] = start + SETTLE_WORDS // 4 // link.BLOCK_WORDS + 2
                    self.first_words[-1]["down"] = len(self.down)
                self.writer.idle_to(end * link.BLOCK_BYTES)
                self.down.append((start + 1, end))
                self.retrains.append(start)
                line_position = float(self.writer.position)

    def start_eye(self, measurement, block):
        # The port is out of service from the start for the item's us; frames
        # sent meanwhile are lost, and the line must be quiet near the end,
        # where the return is known only to the run
        end = block + us_to_blocks(measurement["us"])
        label = measurement.get("label", "eye_%s%d" % ("ab"[self.index], len(self.eyes)))
        entry = dict(measurement, block=block, end=end, label=label)
        if measurement.get("event") == "clock_stop":
            stop = block + us_to_blocks(measurement["after_us"])
            words = int(round(measurement.get("stop_us", 20) * 1e6 / link.WORD_PS))
            self.stops.append({"block": stop, "words": words})
            entry["stop"] = {"word": stop * link.BLOCK_WORDS + 8, "words": words}
        self.down.append((block + 1, end))
        self.eyes.append(entry)

    def check_eye_quiet(self):
        for entry in self.eyes:
            quiet = entry["end"] - us_to_blocks(entry.get("quiet_us", 400))
            for header in self.writer.headers:
                if quiet * link.BLOCK_BYTES <= header < entry["end"] * link.BLOCK_BYTES:
                    raise CaseError("port %s: a frame at link byte %d lies in the quiet time before the end of %s"
                                    % ("AB"[self.index], header, entry["label"]))

    def first_word_frames(self, stream, first, end):
        # Two frames in every block while the link retrains, one from word 0 and
        # one from the word that the receiver takes first, so that whichever
        # block it comes up in, a header lies in that word and the next block
        # starts with one
        if not isinstance(stream, int) or not 0 <= stream < STREAMS:
            raise CaseError("retrain first_word takes a stream ID")
        sizes = [FIRST_WORD_POINTER - link.HEADER_BYTES,
                 link.BLOCK_BYTES - FIRST_WORD_POINTER - link.HEADER_BYTES]
        group = {"size": sizes, "stream": stream, "rate": "link"}
        self.next_seq.setdefault(stream, 0)
        count = 2 * (end - first)
        partial = sum(1 for pointer in (0, FIRST_WORD_POINTER) if word_of_pointer(pointer) >= FIRST_WORD_UP)
        self.first_words.append({"block": first, "link_seq": self.link_seq, "count": end - first,
                                 "pointer": FIRST_WORD_POINTER, "per_block": 2, "partial": partial,
                                 "blocks": ATTEMPT_WORDS[0] // link.BLOCK_WORDS + TRAINING_EXTRA_BLOCKS[1]})
        self.writer.idle_to(first * link.BLOCK_BYTES)
        for number in range(count):
            self.add_frame(group, number, self.writer.position)
        self.next_seq[stream] = (self.next_seq[stream] + count) & 0xFFFFFFFF

    def note_rate(self, group, headers):
        # Start lanes of the core word that each size of a repeated group met
        if "repeat" in group and len(headers) == group["frames"]:
            lanes = {}
            for number, start in enumerate(headers):
                size = cycle(group.get("size", 64), number // group["repeat"])
                lanes.setdefault(size, set()).add(start % 16)
            self.rates.append("port %s: %d of %d sizes met all 16 start lanes of the core word, fewest %d" % (
                "AB"[self.index], sum(len(met) == 16 for met in lanes.values()), len(lanes),
                min(len(met) for met in lanes.values())))

        # Frame rate of a long group, from its first to its last header on the link
        if len(headers) < 50:
            return
        seconds = (headers[-1] - headers[0]) * link.BLOCK_PS / link.BLOCK_BYTES * 1e-12 / self.clock_scale
        frames = len(headers) - 1
        data = self.writer.stream
        size = sum(int.from_bytes(data[start + 2:start + 4], "big") for start in headers[:-1])
        self.rates.append("port %s: %d frames in %.1f us, %.4f Mpps, %.1f MB/s of frames" % (
            "AB"[self.index], len(headers), seconds * 1e6, frames / seconds / 1e6, size / seconds / 1e6))

    def count_before(self, group, number, stream):
        return sum(1 for earlier in range(number) if self.stream_of(group, earlier) == stream)

    @staticmethod
    def stream_of(group, number):
        if "streams" in group:
            return group.get("stream", 0) + number % group["streams"]
        return cycle(group.get("stream", 0), number)


def plant_item(item):
    """(frame offset, bytes) of a plant entry: raw bytes in hex, or a signature's fields."""
    if not isinstance(item, dict) or "at" not in item or ("bytes" in item) == ("signature" in item):
        raise CaseError("plant entries need at, and bytes or signature: %r" % (item,))
    if "bytes" in item:
        try:
            return item["at"], bytes.fromhex(str(item["bytes"]))
        except ValueError:
            raise CaseError("plant bytes must be hex: %r" % (item["bytes"],))
    fields = item["signature"]
    unknown = set(fields) - {"magic", "id", "seq", "tx", "fill"}
    if unknown:
        raise CaseError("unknown planted signature fields %s" % sorted(unknown))
    return item["at"], struct.pack(">IHIIH", fields.get("magic", payload.MAGIC), fields.get("id", 0),
                                   fields.get("seq", 0), fields.get("tx", 0), fields.get("fill", 0))


def load(path):
    with open(path) as handle:
        case = yaml.safe_load(handle)
    if not isinstance(case, dict):
        raise CaseError("%s: not a mapping" % path)
    unknown = set(case) - TOP_KEYS
    if unknown:
        raise CaseError("%s: unknown keys %s" % (path, sorted(unknown)))
    for step in case.get("steps") or []:
        if not isinstance(step, dict) or set(step) - {"traffic", "host", "resets", "label", "us", "at_clock_stop"}:
            raise CaseError("%s: bad step %r" % (path, step))
    if "steps" not in case:
        raise CaseError("%s: no steps" % path)
    return case


def per_port(case, key, default=0):
    """A top-level value given once for both ports or as a mapping per port."""
    value = case.get(key, default)
    if value is None:
        value = default
    if isinstance(value, dict):
        unknown = set(value) - set(PORT_NAMES)
        if unknown:
            raise CaseError("%s: unknown ports %s" % (key, sorted(unknown)))
        return [value.get(name, default) for name in PORT_NAMES]
    return [value for _ in PORT_NAMES]


def ref_ppm(case):
    # Offset of the 25 MHz oscillator, which the core, tracker, SDRAM and
    # register clocks follow
    value = case.get("ref_ppm", 0)
    if not isinstance(value, int) or abs(value) > 1000:
        raise CaseError("ref_ppm takes a whole value from -1000 to 1000")
    return value


def down_ports(case):
    """Ports whose link must fail to train."""
    names = case.get("link_down") or []
    if not isinstance(names, list) or set(names) - set(PORT_NAMES):
        raise CaseError("link_down must be a list of ports")
    return {PORT_NAMES.index(name) for name in names}


def one_attempt_ports(case):
    """Ports whose every training must come up at its first attempt."""
    names = case.get("one_attempt") or []
    if not isinstance(names, list) or set(names) - set(PORT_NAMES):
        raise CaseError("one_attempt must be a list of ports")
    return {PORT_NAMES.index(name) for name in names}


def capture_of(case):
    capture = case.get("capture", {}) or {}
    unknown = set(capture) - CAPTURE_KEYS
    if unknown:
        raise CaseError("capture: unknown keys %s" % sorted(unknown))
    if capture.get("write", True) is False and set(capture) - {"write"}:
        raise CaseError("capture: write false leaves the configuration at its reset value and takes no other key")
    return capture


def ready_reads(case, upgrade):
    """Reads made as soon as the ready bit is set: (label, address, reset value)."""
    names = case.get("ready_reads") or []
    if not isinstance(names, list):
        raise CaseError("ready_reads must be a list of register names")

    # read the header only when a case asks, since older trees have none
    if not names:
        return []
    try:
        words = registers.read_header()["upgrade" if upgrade else "shipping"]
    except registers.RegisterError as error:
        raise CaseError("ready_reads: %s" % error)
    reads = []
    for name in names:
        word = next((w for w in words if w["name"] == name and w["words"] == 1), None)
        if word is None or not isinstance(word["reset"], int):
            raise CaseError("ready_reads: %r is not a one-word register with a reset value" % name)
        reads.append((registers.label(word, ".power_up"), word["address"], word["reset"]))
    return reads


def sim_plusargs(case):
    """Plusargs of the simulator's power-up values."""
    plusargs = []
    seed = case.get("sim_seed")
    if seed is not None:
        if not isinstance(seed, int) or not 1 <= seed < 2**31:
            raise CaseError("sim_seed takes a whole value from 1 to 2147483647")
        plusargs.append("+verilator+seed+%d" % seed)
    start = case.get("start_csr_we")
    if start is not None:
        if start not in (0, 1) or seed is None:
            raise CaseError("start_csr_we takes 0 or 1, and needs sim_seed")
        plusargs.append("+start_csr_we=%d" % start)
    return plusargs


def class_mask(names):
    mask = 0
    for name in names or []:
        if name not in CLASS_CODE:
            raise CaseError("unknown class %r" % name)
        mask |= 1 << CLASS_CODE[name]
    return mask


def build(case):
    """Lay out both links and the host script, then run the reference on them."""
    rng = random.Random(case.get("seed", 1))
    upgrade = case.get("image", "shipping") == "upgrade"
    first_seq = case.get("link_seq", {})
    clock_ppm = per_port(case, "clock_ppm")
    line_ppm = per_port(case, "line_ppm")
    for value in clock_ppm + line_ppm:
        if not isinstance(value, int) or abs(value) > 1000:
            raise CaseError("clock_ppm and line_ppm take whole values from -1000 to 1000")
    ref_ppm(case)
    origin = case.get("rx_origin_ns", ORIGIN_NS)
    ports = [PortBuilder(k, first_seq.get(name, 0), rng, clock_ppm[k], line_ppm[k], origin)
             for k, name in enumerate(PORT_NAMES)]
    for index in one_attempt_ports(case):
        ports[index].one_attempt = True

    # Training prefix
    train = us_to_blocks(case.get("train_us", 400))
    for port in ports:
        port.writer.idle_to(train * link.BLOCK_BYTES)

    # Steps
    host_steps = []
    resets = []
    reset_steps = set()
    traffic_start = None
    uncertain = []
    for number, step in enumerate(case["steps"]):
        if "traffic" in step:
            step_start = max(port.writer.block_end() for port in ports) // link.BLOCK_BYTES
            traffic_start = step_start
            for reset in step.get("resets", []) or []:
                if reset.get("domain") not in DOMAINS:
                    raise CaseError("step %d: unknown reset domain %r" % (number, reset.get("domain")))
                resets.append({"domain": reset["domain"],
                               "block": step_start + us_to_blocks(reset.get("after_us", 10)),
                               "hold_us": reset.get("hold_us", 2),
                               "first_cycle": bool(reset.get("first_cycle"))})
                reset_steps.add(number)
            traffic = step["traffic"] or {}
            started = [len(port.eyes) for port in ports]
            for name, items in traffic.items():
                ports[port_index(name)].run(items or [])

            # A core or tracker reset made during a measurement is a reset of this step
            for port, first in zip(ports, started):
                for entry in port.eyes[first:]:
                    if entry.get("event") in ("core", "tracker"):
                        resets.append({"domain": entry["event"],
                                       "block": entry["block"] + us_to_blocks(entry["after_us"]),
                                       "hold_us": entry.get("hold_us", 2), "first_cycle": False,
                                       "eye": entry["label"]})
                        reset_steps.add(number)
            end = max([port.writer.block_end() for port in ports]
                      + [entry["end"] * link.BLOCK_BYTES for port in ports for entry in port.eyes])
            for port in ports:
                port.writer.idle_to(end)
            if number in reset_steps:
                uncertain.append((blocks_to_ps(step_start, ports[0].clock_scale),
                                  blocks_to_ps(end // link.BLOCK_BYTES + 1, ports[0].clock_scale)))
        elif "host" in step:
            operations = step["host"] or []
            unknown = set(step) - {"host", "us", "label", "at_clock_stop"}
            if unknown:
                raise CaseError("step %d: unknown host step keys %s" % (number, sorted(unknown)))
            for place, operation in enumerate(operations):
                if operation.get("op") not in OPERATIONS:
                    raise CaseError("step %d: unknown host op %r" % (number, operation.get("op")))
                if operation["op"] == "memtest_wait" and "us" not in step:
                    raise CaseError("step %d: a step with memtest_wait needs us" % number)
                if operation["op"] == "rate" and any(o["op"] != "rate" for o in operations[:place]):
                    raise CaseError("step %d: rate writes must come first in their step" % number)
                try:
                    readahead.check(operation)
                except readahead.BurstError as error:
                    raise CaseError("step %d: %s" % (number, error))
            start = max(port.writer.block_end() for port in ports) // link.BLOCK_BYTES
            us = step.get("us", SETTLE_US + 10 + sum(OPERATION_US[o["op"]] for o in operations)
                          + sum(register_us(upgrade) for o in operations if o["op"] == "register_map")
                          + sum(readahead.burst_us(o) for o in operations if o["op"] == "burst")
                          + sum(readahead.transactions_us(o) for o in operations if o["op"] == "transactions"))
            if step.get("at_clock_stop"):
                host_steps.append(stopped_step(number, step, operations, ports, traffic_start))
                continue
            end = start + us_to_blocks(us)
            for port in ports:
                port.writer.idle_to(end * link.BLOCK_BYTES)
            host_steps.append({"label": step.get("label", "step%d" % number), "start": start,
                               "end": end, "ops": operations})
        else:
            raise CaseError("step %d: neither traffic nor host" % number)

    # Final reads
    start = max(port.writer.block_end() for port in ports) // link.BLOCK_BYTES
    end = start + us_to_blocks(SETTLE_US + 10 + OPERATION_US["links"] + OPERATION_US["counters"])
    for port in ports:
        port.writer.idle_to(end * link.BLOCK_BYTES)
    final_ops = [{"op": "links", "label": "end"}, {"op": "counters", "label": "end"},
                 {"op": "records", "label": "end"}, {"op": "captures", "label": "end"}]

    # Read LINK_STATE of both links at the end when one must fail to train,
    # and RETRAINS of the failing link
    if down_ports(case):
        final_ops[1:1] = [{"op": "link_state", "port": name, "label": "end_link_state_" + name.lower()}
                          for name in PORT_NAMES]
        final_ops[1:1] = [{"op": "link_retrains", "port": PORT_NAMES[index],
                           "label": "end_retrains_" + PORT_NAMES[index].lower()}
                          for index in sorted(down_ports(case))]
    for index in down_ports(case):
        if ports[index].writer.headers:
            raise CaseError("port %s must fail to train and cannot carry frames" % PORT_NAMES[index])
    host_steps.append({"label": "end", "start": start, "end": end, "ops": final_ops})
    for index, port in enumerate(ports):
        for block in port.retrains:
            resets.append({"domain": "retrain_" + PORT_NAMES[index].lower(), "block": block, "hold_us": 0})
    for port in ports:
        port.check_eye_quiet()

    # Measurements of both links that overlap run as one pair
    for entry in ports[0].eyes:
        for other in ports[1].eyes:
            if entry["block"] < other["end"] and other["block"] < entry["end"]:
                if entry.get("event", "none") != "none" or other.get("event", "none") != "none":
                    raise CaseError("overlapping measurements %s and %s must both run to their end"
                                    % (entry["label"], other["label"]))
                entry["paired"] = other["paired"] = True
    return {"case": case, "ports": ports, "train": train, "host_steps": host_steps,
            "config_block": us_to_blocks(CONFIG_US), "down": down_ports(case),
            "clock_ppm": clock_ppm,
            "upgrade": upgrade, "resets": resets, "reset_steps": reset_steps, "uncertain": uncertain}


def stopped_step(number, step, operations, ports, traffic_start):
    """A host step run while the clocks of both links are stopped.

    The step starts at the word at which the clock_stop of the traffic step
    before it holds both link clocks, and must end before either returns.
    """
    stops = [port.stops[-1] if port.stops else None for port in ports]
    if traffic_start is None or None in stops or stops[0] != stops[1] or stops[0]["block"] < traffic_start:
        raise CaseError("step %d: at_clock_stop needs one clock_stop at the same block on both ports in the "
                        "traffic step before it" % number)
    if any(o["op"] not in readahead.OPERATION_US and o["op"] != "pause" for o in operations):
        raise CaseError("step %d: a step at a clock stop takes register bursts and pauses only" % number)
    us = sum(o.get("us", 0) for o in operations if o["op"] == "pause") + 2 + sum(
        readahead.burst_us(o) if o["op"] == "burst" else readahead.transactions_us(o) if o["op"] == "transactions"
        else readahead.OPERATION_US[o["op"]] for o in operations if o["op"] != "pause")
    stop_us = stops[0]["words"] * link.WORD_PS / 1e6
    if us > stop_us - 5:
        raise CaseError("step %d: %.1f us of operations do not fit the %.1f us clock stop" % (number, us, stop_us))
    word = stops[0]["block"] * link.BLOCK_WORDS + 8
    return {"label": step.get("label", "step%d" % number), "start": stops[0]["block"], "end": stops[0]["block"],
            "ops": operations, "first_word": word, "end_word": word, "stopped": True}


def receive(port, train, trains=True, placing=None):
    """Run the receiver model over one port's blocks."""
    receiver = link.Receiver()
    if not trains:
        return receiver, []
    blocks = port.writer.blocks()
    windows = list(port.down)

    # Place each first-word retrain: down after some bytes of the request's
    # block, up again a number of blocks later
    cuts = {}
    for region in port.first_words:
        down_bytes, lost_blocks = placing or (0, region["blocks"])
        block = region["request_block"]
        windows[region["down"]] = (block + 1, block + lost_blocks + 1)
        if down_bytes:
            cuts[block] = down_bytes
    down_at = {start: end for start, end in windows}
    up_at = {end for _, end in windows}
    down = False
    delivered = []
    for index, (pointer, _, data, bad) in enumerate(blocks):
        before = len(receiver.frames)
        if index == train:
            receiver.up()
        if index in down_at:
            receiver.down()
            down = True
        if index in up_at and down:
            receiver.up()
            down = False
        receiver.block(pointer, data, not bad, blocks_to_ps(index + 1, port.clock_scale), cuts.get(index))
        if index in cuts:
            receiver.down()
            down = True
        delivered += receiver.frames[before:]
    return receiver, delivered


def training_outcome(port):
    """RETRAIN_TIME and RETRAINS of a link that trains, as ranges."""
    outcome = {"retrain_time": {"min": ATTEMPT_WORDS[0], "max": ATTEMPT_WORDS[1]}}

    # Count the triggers: host requests and CRC bursts for sure, clock stops
    # when the monitor sees them. An eye measurement's own retrains are judged
    # by its rules instead.
    if port.eyes:
        return outcome
    bursts = 0
    run = 0
    for block in sorted(port.writer.bad_blocks):
        run = run + 1 if block - 1 in port.writer.bad_blocks else 1
        if run == CRC_BURST:
            bursts += 1
    sure = len(port.retrains) + bursts
    possible = sure + len(port.stops)
    outcome["retrains"] = {"min": sure, "max": 2 * possible + 1}

    # A link named in one_attempt counts its triggers and no restart
    if port.one_attempt:
        outcome["retrains"] = {"min": sure, "max": possible}
    return outcome


def reset_release_ps(reset, clock_scale=1.0):
    # The testbench starts a reset a little after its word and releases it after the hold
    return (blocks_to_ps(reset["block"], clock_scale)
            + int((SETTLE_US / 4 + RESET_WRITE_US + reset["hold_us"]) * 1e6))


def run(built, versions=(1, 2)):
    """Expected results. versions (1,) predicts the analyzer of release 1.0."""
    regions = [(index, region) for index, port in enumerate(built["ports"]) for region in port.first_words]
    if not regions:
        return run_placed(built, versions)
    if len(regions) > 1:
        raise CaseError("one first-word retrain a case, not %d" % len(regions))
    index, region = regions[0]
    port = built["ports"][index]
    if port.stops or port.eyes or port.retrains[-1] != region["block"] - 1:
        raise CaseError("a first-word retrain must be the last training of its link")

    # Run the model with the link down at each place the host's timing allows,
    # for two lengths of the training, and turn what differs into rules
    blocks = ATTEMPT_WORDS[0] // link.BLOCK_WORDS + TRAINING_EXTRA_BLOCKS[0]
    runs = {(cut, length): run_placed(built, versions, (cut, length))
            for cut in DOWN_BYTES for length in (blocks, blocks + 1)}
    expected, analyzer, receivers = runs[(DOWN_BYTES[0], blocks)]
    rule = {"port": PORT_NAMES[index], "blocks": blocks, "extra_blocks": list(TRAINING_EXTRA_BLOCKS),
            "retrains": training_outcome(port)["retrains"]["min"],
            "max_blocks": region["count"] - (region["request_block"] - region["block"]) - 2}
    for path in sorted({path for key in runs for path, _ in leaves(runs[key][0])}):
        values = {key: leaf(runs[key][0], path) for key in runs}
        if len(set(json.dumps(value) for value in values.values())) == 1:
            continue
        if path[0] == "records":
            expected["records"].pop(path[1], None)
            continue
        if not all(isinstance(value, int) for value in values.values()):
            raise CaseError("/%s follows the retrain and is no count" % "/".join(path))
        slopes = {values[(cut, blocks + 1)] - values[(cut, blocks)] for cut in DOWN_BYTES}
        if len(slopes) != 1:
            raise CaseError("/%s does not follow the training length alike for every place" % "/".join(path))
        lows = [values[(cut, blocks)] for cut in DOWN_BYTES]
        node = expected
        for key in path[:-1]:
            node = node[key]
        node[path[-1]] = {"after_training": dict(rule, low=min(lows), high=max(lows), slope=slopes.pop())}
    return expected, analyzer, receivers


def leaves(node, path=()):
    if isinstance(node, dict) and not ("min" in node or "any_of" in node):
        for key, value in node.items():
            yield from leaves(value, path + (key,))
    else:
        yield path, node


def leaf(node, path):
    for key in path:
        if not isinstance(node, dict) or key not in node:
            return None
        node = node[key]
    return node


def run_placed(built, versions=(1, 2), placing=None):
    """Expected results with any first-word retrain placed as given."""
    case = built["case"]
    analyzer = Analyzer(upgrade=built["upgrade"], versions=versions)
    for port in analyzer.ports:
        port.limiter.clock_scale = 1.0 + ref_ppm(case) * 1e-6
    try:
        memtest = Memtest(case.get("sdram_fault"))
    except MemtestError as error:
        raise CaseError(str(error))
    capture = capture_of(case)
    masks = [class_mask((capture.get("mask") or {}).get(name)) for name in PORT_NAMES]
    rates = [int((capture.get("rate") or {}).get(name, 0)) for name in PORT_NAMES]
    for name, edges in (case.get("edges") or {}).items():
        if len(edges) != 7:
            raise CaseError("edges of port %s: seven values needed" % name)
        analyzer.set_edges(port_index(name), edges)

    # Merge frames, the configuration write, resets and host steps in time order
    receivers = []
    timeline = []
    for index, port in enumerate(built["ports"]):
        receiver, frames = receive(port, built["train"], index not in built["down"], placing)
        receivers.append(receiver)
        timeline += [(frame.time_ps, 0, index, frame) for frame in frames]
    # Host steps, resets and the configuration write are timed by link A words
    host_scale = built["ports"][0].clock_scale
    config_ps = blocks_to_ps(built["config_block"], host_scale) + int(CONFIG_WRITE_US * 1e6)
    if capture.get("write", True):
        timeline.append((config_ps, 1, 0, {"kind": "config"}))
    for order, reset in enumerate(built["resets"]):
        if reset["domain"] in DOMAINS:
            timeline.append((reset_release_ps(reset, host_scale), 1, order + 1, {"kind": "reset", "reset": reset}))
    for order, step in enumerate(built["host_steps"]):
        timeline.append((blocks_to_ps(step["start"], host_scale), 2, order, step))
    timeline.sort(key=lambda item: (item[0], item[1], item[2]))

    touched = [set(), set()]
    expected = {"case": case.get("description", ""), "image": "upgrade" if built["upgrade"] else "shipping",
                "outcome": "finished", "training": {"A": "up", "B": "up"},
                "host": {"underruns": 0, "errors": 0},
                "steps": {step["label"]: "ok" for step in built["host_steps"] if step["label"] != "end"},
                "counters": {}, "links": {}, "records": {}, "captures": {}, "ring": {}, "config": {},
                "reads": {"first_status": 0xA, "id": analyzer.register(0x0000),
                          "version": analyzer.register(0x0008), "features": analyzer.register(0x0004)}}
    if capture.get("write", True):
        expected["steps"]["config"] = "ok"
    for label, address, value in ready_reads(case, built["upgrade"]):
        expected["reads"][label] = {"address": address, "value": value}
    expected["memtest"] = {}

    for index in built["down"]:
        expected["training"][PORT_NAMES[index]] = "down"
    unsure = [set(), set()]
    counter_times = []

    # Tracker reset windows, from the start of the reset to the end of the wipe
    wipes = []
    for reset in built["resets"]:
        if reset["domain"] == "tracker":
            release = reset_release_ps(reset, host_scale)
            wipes.append((release - int((RESET_WRITE_US + reset["hold_us"]) * 1e6),
                          release + int(FIRST_EDGE["tracker"] * 1e6 / TRACKER_MHZ)))
    drops = [[0, 0], [0, 0]]
    absolute_counters = {}
    domain_resets = [r for r in built["resets"] if r["domain"] in DOMAINS]
    first_reset = min((blocks_to_ps(r["block"], host_scale) for r in domain_resets), default=None)

    for index, port in enumerate(built["ports"]):
        for region in port.first_words:
            expected.setdefault("first_word", {})[PORT_NAMES[index]] = "ok, %d lost in the partial block" % region["partial"]
    host = None
    for time_ps, kind, index, item in timeline:
        if kind == 0:
            result = analyzer.frame(index, item)
            if result["class"] == "good":
                for start, end in wipes:
                    if start + WIPE_GUARD_PS <= time_ps <= end - WIPE_GUARD_PS:
                        drops[index][0] += 1
                    elif start - WIPE_GUARD_PS <= time_ps <= end + WIPE_GUARD_PS:
                        drops[index][1] += 1
            if result["found"] and result["stream_id"] < STREAMS:
                touched[index].add(result["stream_id"])
                if any(start <= time_ps <= end for start, end in built["uncertain"]):
                    unsure[index].add(result["stream_id"])
            continue
        if kind == 1:
            if item["kind"] == "config":
                analyzer.configure_capture(masks, rates, capture.get("overwrite", False), time_ps)
            else:
                analyzer.reset_domain(item["reset"]["domain"], time_ps)
                if item["reset"]["domain"] == "core":
                    drops = [[0, 0], [0, 0]]
                if item["reset"]["domain"] == "sdram":
                    memtest.reset_sdram()
                reset_config = "config_after_" + item["reset"]["domain"]
                expected["config"][reset_config] = analyzer.capture_config()
            continue
        for number, operation in enumerate(item["ops"]):
            label = operation.get("label", "%s.%d" % (item["label"], number))
            kind_name = operation["op"]
            if kind_name in ("snapshot", "read_clear"):
                port = port_index(operation["port"])
                touched[port].add(operation["stream"])
                words = analyzer.stream_op(kind_name, port, operation["stream"])
                expected["records"]["%s %s %d" % (label, PORT_NAMES[port], operation["stream"])] = words
            elif kind_name == "clear_all":
                analyzer.stream_op("clear_all", port_index(operation["port"]), 0)
            elif kind_name == "counters":
                analyzer.snapshot_counters()
                counter_times.append((label, time_ps))
                expected["counters"][label] = {PORT_NAMES[k]: dict(p.shadow) for k, p in enumerate(analyzer.ports)}
                if wipes:
                    absolute_counters[label] = {
                        PORT_NAMES[k]: {"event_drops": {"min": drops[k][0], "max": drops[k][0] + drops[k][1]}}
                        for k in (0, 1)}
            elif kind_name == "links":
                expected["links"][label] = {
                    PORT_NAMES[k]: {"epoch": r.epoch, "lost_frames": r.lost_frames,
                                    "crc_errors": r.crc_errors, "framing_errors": r.framing_errors,
                                    "core_drops": 0}
                    for k, r in enumerate(receivers)}
                if label == "end":
                    for k, port in enumerate(built["ports"]):
                        if k not in built["down"]:
                            expected["links"][label][PORT_NAMES[k]].update(training_outcome(port))
            elif kind_name == "records":
                for port in (0, 1):
                    for stream in sorted(touched[port]):
                        words = analyzer.stream_op("snapshot", port, stream)
                        expected["records"]["%s %s %d" % (label, PORT_NAMES[port], stream)] = words
            elif kind_name == "captures":
                ring = analyzer.ring
                expected["ring"][label] = {"count": len(ring.records), "drops": ring.drops,
                                           "overwrites": ring.overwrites}
                records = {name: [] for name in PORT_NAMES}
                while ring.records:
                    record = analyzer.read_capture()
                    records[PORT_NAMES[record[1]]].append(record.hex())
                expected["captures"][label] = records
            elif kind_name == "ring":
                ring = analyzer.ring
                expected["ring"][label] = {"count": len(ring.records), "drops": ring.drops,
                                           "overwrites": ring.overwrites}
            elif kind_name == "ring_load":
                try:
                    analyzer.ring.load(operation["stale"])
                except (KeyError, ValueError) as error:
                    raise CaseError("ring_load: %s" % error)
                if not 0 <= operation.get("write", -1) < analyzer.ring.slots:
                    raise CaseError("ring_load: write slot from 0 to %d needed" % (analyzer.ring.slots - 1))
                expected.setdefault("deposits", {})[label] = "ok"
            elif kind_name == "ring_skip":
                expected.setdefault("deposits", {})[label] = "ok, %d stale" % analyzer.ring.skip()
            elif kind_name == "release":
                analyzer.release_capture()
            elif kind_name == "irq":
                expected.setdefault("irq", {})[label] = analyzer.irq_state()
            elif kind_name == "irq_enable":
                analyzer.irq_enable = operation["value"] & 1
            elif kind_name == "irq_clear":
                # A record left in the ring can raise the bit again as the next one is
                # fetched, so the outcome would depend on timing the model does not know
                if analyzer.ring.records:
                    raise CaseError("irq_clear with records in the ring")
                analyzer.irq_capture = 0
            elif kind_name == "rate":
                write_ps = time_ps + int((SETTLE_US + CONFIG_WRITE_US) * 1e6)
                analyzer.write_rate(port_index(operation["port"]), operation["value"], write_ps)
            elif kind_name == "config":
                expected["config"][label] = analyzer.capture_config()
            elif kind_name == "read":
                expected["reads"][label] = {"address": operation["address"], "value": read_value(analyzer, operation)}
            elif kind_name == "link_state":
                # A link that never trained has epoch 0 in any state but up
                port = port_index(operation["port"])
                if port in built["down"]:
                    value = {"min": 0, "max": LINK_UP_STATE - 1}
                else:
                    value = receivers[port].epoch << 16 | LINK_UP_STATE
                expected["reads"][label] = {"address": LINK_BASE[port], "value": value}
            elif kind_name.startswith("memtest_") or kind_name in ("capture_read", "capture_ctrl", "pause"):
                memtest_operation(analyzer, memtest, operation, label, expected)
            elif kind_name == "eye_start":
                lane, dwell = operation.get("lane", 0), operation.get("dwell", 1)
                if not eyes.start_refused(lane, dwell):
                    raise CaseError("eye_start in a host step must be refused, lane %d dwell %d is not" % (lane, dwell))
                expected.setdefault("eye", {})[label] = eyes.refused(lane, dwell)
            elif kind_name == "register_map":
                for kind, name, address, value in register_accesses(built["upgrade"]):
                    if kind == "read":
                        expected["reads"][name] = {"address": address, "value": value}
            elif kind_name in readahead.OPERATION_US:
                if host is None:
                    quiet = not any(port.down or port.stops or port.writer.bad_blocks or port.eyes
                                    for port in built["ports"]) and not any(r.framing_errors for r in receivers)
                    host = readahead.Host(analyzer, receivers, expected["image"], quiet)
                host.stopped = {0, 1} if item.get("stopped") else set()
                try:
                    if kind_name == "counter_snapshot":
                        analyzer.snapshot_counters()
                    elif kind_name == "reset_hold":
                        host.hold(operation["domain"])
                        expected.setdefault("resets", {})[label] = "ok"
                    elif kind_name == "reset_release":
                        host.release(operation["domain"])
                        expected.setdefault("resets", {})[label] = "ok"
                    elif kind_name == "transactions":
                        host.transactions(operation, label, expected, time_ps + int(SETTLE_US * 1e6))
                    else:
                        host.burst(operation, label, expected)
                except readahead.BurstError as error:
                    raise CaseError(str(error))
            elif kind_name == "link_retrains":
                # Only a link that must fail to train has a known count, at least one refusal
                port = port_index(operation["port"])
                if port not in built["down"]:
                    raise CaseError("link_retrains is known only for a link in link_down")
                expected["reads"][label] = {"address": LINK_BASE[port] + LINK_RETRAINS,
                                            "value": {"min": 1, "max": 2**32 - 1}}

    for port in built["ports"]:
        for entry in port.eyes:
            expected.setdefault("eye", {})[entry["label"]] = {"eye_rules": eyes.rules(entry)}

    if not any(o["op"].startswith("memtest_") or o["op"] == "capture_read"
               for step in built["host_steps"] for o in step["ops"]):
        expected.pop("memtest")

    uncertain = analyzer.uncertain_captures()
    if uncertain:
        raise CaseError("capture decisions too close to a token to predict: %s" % (
            ", ".join("%s at %.3f us" % (port, t / 1e6) for port, t in uncertain[:5])))

    # After a mid-traffic reset only what follows it can be exact
    if first_reset is not None:
        expected.setdefault("resets", {}).update({r["domain"]: "ok" for r in built["resets"]})
        if any(r["domain"] == "regbus" for r in built["resets"]):
            expected["resets"]["regbus_read"] = "ok"
        counters = expected.pop("counters")
        if absolute_counters:
            expected["counters"] = absolute_counters

        # Keep snapshots ahead of the first reset exact
        for label, start in counter_times:
            if start < first_reset:
                expected.setdefault("counters", {})[label] = counters[label]
        expected["counter_deltas"] = {}
        for (before, start), (after, end) in zip(counter_times, counter_times[1:]):
            if start < first_reset:
                continue
            expected["counter_deltas"]["%s->%s" % (before, after)] = {
                port: {name: (counters[after][port][name] - counters[before][port][name]) & (2**64 - 1)
                       for name in COUNTERS} for port in PORT_NAMES}
        for key in list(expected["records"]):
            label, port, stream = key.split()
            if int(stream) in unsure[PORT_NAMES.index(port)]:
                del expected["records"][key]
        # Frames that met a core reset are dropped on the link side and counted there
        for ports in expected["links"].values():
            for values in ports.values():
                values["core_drops"] = {"min": 0, "max": 2**32 - 1}

    elif built["resets"]:
        expected.setdefault("resets", {}).update({r["domain"]: "ok" for r in built["resets"]})

    # A reset marked first_cycle must meet its first transfer on the earliest
    # edge that the clocks and resets document gives. The core side has no fixed
    # edge, because the link writes no word before the next frame start, so it
    # is judged from the edge on which that start was written. An event is from
    # the stream that the port carries at the release. Keys count the resets of
    # each domain.
    made = {}
    for reset in sorted(built["resets"], key=lambda r: r["block"]):
        made[reset["domain"]] = made.get(reset["domain"], 0) + 1
        if reset.get("first_cycle"):
            if reset["domain"] not in FIRST_CYCLE_DOMAINS:
                raise CaseError("first_cycle is judged for %s resets only" % ", ".join(FIRST_CYCLE_DOMAINS))
            key = reset["domain"] if made[reset["domain"]] == 1 else "%s %d" % (reset["domain"], made[reset["domain"]])
            if reset["domain"] == "core":
                verdict = {name: "ok" for name in PORT_NAMES}
            elif reset["domain"] == "tracker":
                verdict = {name: "ok, edge %d, stream %d" % (FIRST_EDGE["tracker"],
                                                             stream_at(built["ports"][k],
                                                                       reset_release_ps(reset, host_scale)))
                           for k, name in enumerate(PORT_NAMES)}
            else:
                verdict = "ok, edge %d" % FIRST_EDGE["sdram"]
            expected.setdefault("first_cycle", {})[key] = verdict
    return expected, analyzer, receivers


def read_value(analyzer, operation):
    # Constant registers come from the model, any other read from the case
    try:
        value = analyzer.register(operation["address"])
    except KeyError:
        if "expect" not in operation:
            raise CaseError("read of 0x%04x needs expect" % operation["address"])
        return operation["expect"]
    if "expect" in operation and operation["expect"] != value:
        raise CaseError("read of 0x%04x expects %#x, the model reads %#x" % (
            operation["address"], operation["expect"], value))
    return value


def memtest_operation(analyzer, memtest, operation, label, expected):
    """Expected outcome of an SDRAM test operation, at the host's pace."""
    kind = operation["op"]
    entries = expected["memtest"]
    if kind == "memtest_rows":
        memtest.write_rows(operation["value"])
    elif kind == "memtest_start":
        try:
            memtest.start(analyzer.ring, bool(operation.get("race")))
        except MemtestError as error:
            raise CaseError(str(error))
    elif kind == "memtest_abort":
        try:
            memtest.abort()
        except MemtestError as error:
            raise CaseError(str(error))
    elif kind == "memtest_status":
        entries[label] = memtest.status(operation.get("test_mode"))
    elif kind == "memtest_wait":
        until = operation.get("until", "done")
        if until not in MEMTEST_WAITS:
            raise CaseError("memtest_wait until %r, not one of %s" % (until, ", ".join(MEMTEST_WAITS)))
        if until == "test_mode":
            entries[label] = memtest.status(1)
        else:
            memtest.finish()
            entries[label] = memtest.status(0 if until == "idle" else None)
        entries[label + "_entries"] = memtest.entries_range()
    elif kind == "memtest_results":
        entries[label] = memtest.registers()
    elif kind == "memtest_reset":
        # A start while the SDRAM domain is in reset is aborted at once
        memtest.reset_sdram()
        analyzer.reset_domain("sdram", 0)
        if operation.get("start_in_reset"):
            memtest.done = memtest.passed = memtest.refused = False
            entries[label + "_in_reset"] = memtest.status()
        entries[label] = {"running": 0, "aborted": 1}
    elif kind == "capture_read":
        entries[label] = analyzer.read_capture().hex()
    elif kind == "capture_ctrl":
        analyzer.write_control(operation["value"])


def register_accesses(upgrade):
    # The register test reads the C header and the fixed maps as the case is generated
    try:
        return registers.plan("upgrade" if upgrade else "shipping")
    except (registers.RegisterError, OSError, yaml.YAMLError) as error:
        raise CaseError("register_map: %s" % error)


def register_us(upgrade):
    return sum(registers.READ_US if kind == "read" else registers.WRITE_US
               for kind, _, _, _ in register_accesses(upgrade))


def stream_at(port, time_ps):
    # Stream of the last frame that the port's link carries before a time
    best = None
    for start, stream in sorted(port.header_streams.items()):
        if blocks_to_ps(start // link.BLOCK_BYTES, port.clock_scale) <= time_ps:
            best = stream
    if best is None:
        raise CaseError("first_cycle: no frame on port %s before the release" % "AB"[port.index])
    return best


def script(built, masks, rates, overwrite):
    """Plain command list for the testbench."""
    lines = ["read %s %08x 00000000" % (label, address)
             for label, address, _ in ready_reads(built["case"], built["upgrade"])]
    if capture_of(built["case"]).get("write", True):
        lines.append("config %d %08x %d %d" % (built["config_block"] * link.BLOCK_WORDS,
                                               masks[0] | masks[1] << 16 | int(overwrite) << 31,
                                               rates[0], rates[1]))
    fault = built["case"].get("sdram_fault")
    if fault:
        lines.insert(0, "sdram_fault %08x %08x %04x %04x %04x %04x %d" % tuple(
            [fault.get(key, 0) for key in ("dq_stuck0", "dq_stuck1", "a_stuck0", "a_stuck1", "a_or", "a_and",
                                           "retention_ns")]))
    for name, edges in (built["case"].get("edges") or {}).items():
        lines.append("edges %d %s" % (port_index(name), " ".join(str(e) for e in edges)))
    for index, port in enumerate(built["ports"]):
        for region in port.first_words:
            lines.append("first_word %d %d %d %d %d %d" % (index, region["block"], region["link_seq"],
                                                             region["count"], region["pointer"], region["per_block"]))
    lines.append("traffic %d" % (built["train"] * link.BLOCK_WORDS))
    settle = int(SETTLE_US * 1e6 / link.WORD_PS)
    # Eye measurements are started in the block the case gives, in order with the resets
    measurements = [dict(entry, domain="eye", port=index) for index, port in enumerate(built["ports"])
                    for entry in port.eyes]
    resets = sorted(built["resets"] + measurements, key=lambda r: r["block"])
    for step in built["host_steps"]:
        while resets and resets[0]["block"] < step["start"]:
            reset = resets.pop(0)
            if reset["domain"] == "eye" and reset.get("paired"):
                # Both links, each started at its own word
                other = next(r for r in resets if r["domain"] == "eye" and r.get("paired"))
                resets.remove(other)
                lines.append("eye_pair " + " ".join("%s %d %d %d %d" % (
                    r["label"], r["port"], r["block"] * link.BLOCK_WORDS + 8, r["lane"], r["dwell"])
                    for r in (reset, other)))
                continue
            if reset["domain"] == "eye":
                stop = reset.get("stop") or {"word": 0, "words": 0}
                stop_ns = int(round(stop["words"] * link.WORD_PS / 1000))
                # A reset during the measurement is made by the measurement's own command
                if reset.get("event") in ("core", "tracker"):
                    stop_ns = int(reset.get("hold_us", 2) * 1000)
                lines.append("eye %s %d %d %d %d %s %d %d %d" % (
                    reset["label"], reset["port"], reset["block"] * link.BLOCK_WORDS + 8, reset["lane"],
                    reset["dwell"], reset.get("event", "none"), int(reset.get("after_us", 0) * 1000),
                    stop["word"], stop_ns))
                continue
            if "eye" in reset:
                continue
            lines.append("reset %s %d %d" % (reset["domain"], reset["block"] * link.BLOCK_WORDS + settle // 4,
                                             int(reset["hold_us"] * 1000)))
        first = step.get("first_word", step["start"] * link.BLOCK_WORDS + settle)
        lines.append("step %s %d %d" % (step["label"], first, step.get("end_word", step["end"] * link.BLOCK_WORDS)))
        for number, operation in enumerate(step["ops"]):
            label = operation.get("label", "%s.%d" % (step["label"], number))
            kind = operation["op"]
            if kind in ("snapshot", "read_clear"):
                lines.append("%s %s %d %d" % (kind, label, port_index(operation["port"]), operation["stream"]))
            elif kind == "clear_all":
                lines.append("clear_all %d" % port_index(operation["port"]))
            elif kind == "read":
                lines.append("read %s %08x %08x" % (label, operation["address"], operation.get("expect", 0)))
            elif kind == "register_map":
                for access, name, address, value in register_accesses(built["upgrade"]):
                    if access == "read":
                        lines.append("read %s %08x 00000000" % (name, address))
                    else:
                        lines.append("write %08x %08x" % (address, value))
            elif kind == "burst":
                lines.append("burst %s %08x %d %d" % (label, operation["address"], operation.get("words", 1),
                                                      int(bool(operation.get("singles")))))
            elif kind == "transactions":
                parts = []
                for item in operation["items"]:
                    if "write" in item:
                        parts.append("w %08x %d %s" % (item["write"], len(item["values"]),
                                                       " ".join("%08x" % value for value in item["values"])))
                    elif "read" in item:
                        parts.append("r %08x %d" % (item["read"], item.get("words", 1)))
                    else:
                        parts.append("s")
                lines.append("transactions %s %d %d %s" % (label, operation.get("gap_ns", readahead.GAP_NS[0]),
                                                           int(bool(operation.get("check"))), " ".join(parts)))
            elif kind in ("reset_hold", "reset_release"):
                lines.append("%s %s %d" % (kind, label, readahead.CONTROL_BIT[operation["domain"]]))
            elif kind == "ring_load":
                lines.append("ring_load %s %d %d" % (label, operation["write"], operation["stale"]))
            elif kind == "link_state":
                lines.append("read %s %08x 00000000" % (label, LINK_BASE[port_index(operation["port"])]))
            elif kind == "link_retrains":
                lines.append("read %s %08x 00000000" % (label, LINK_BASE[port_index(operation["port"])]
                                                        + LINK_RETRAINS))
            elif kind == "rate":
                lines.append("rate %d %d" % (port_index(operation["port"]), operation["value"]))
            elif kind == "irq_enable":
                lines.append("irq_enable %d" % operation["value"])
            elif kind == "config":
                lines.append("config_read %s" % label)
            elif kind in ("memtest_rows", "capture_ctrl"):
                lines.append("%s %s %08x" % (kind, label, operation["value"]))
            elif kind == "pause":
                lines.append("pause %s %d" % (label, int(operation["us"] * 1000)))
            elif kind == "eye_start":
                lines.append("eye_start %s %d %d %d" % (label, port_index(operation["port"]), operation.get("lane", 0),
                                                        operation.get("dwell", 1)))
            elif kind == "memtest_wait":
                lines.append("memtest_wait %s %02x %02x" % ((label,) + MEMTEST_WAITS[operation.get("until", "done")]))
            elif kind == "memtest_reset":
                lines.append("memtest_reset %s %d %d" % (label, int(operation.get("hold_us", 2) * 1000),
                                                         int(bool(operation.get("start_in_reset")))))
            else:
                lines.append("%s %s" % (kind, label))
    lines.append("finish")
    return "\n".join(lines) + "\n"


def generate(path, outdir, versions=(1, 2)):
    import os
    case = load(path)
    built = build(case)
    expected, _, _ = run(built, versions)
    os.makedirs(outdir, exist_ok=True)

    # Records the testbench must read at the end
    record_lines = []
    for key in expected["records"]:
        label, port, stream = key.split()
        if label == "end":
            record_lines.append("snapshot end %d %s" % (PORT_NAMES.index(port), stream))

    capture = capture_of(case)
    masks = [class_mask((capture.get("mask") or {}).get(name)) for name in PORT_NAMES]
    rates = [int((capture.get("rate") or {}).get(name, 0)) for name in PORT_NAMES]
    text = script(built, masks, rates, capture.get("overwrite", False))
    text = text.replace("records end\n", "".join(line + "\n" for line in record_lines))
    with open(os.path.join(outdir, "script.txt"), "w") as handle:
        handle.write(text)

    # The SDRAM model takes its faults as plusargs at the start of the run,
    # and the testbench its reference oscillator offset
    fault = case.get("sdram_fault") or {}
    plusargs = ["+sdram_fault_%s=%s" % (key, ("%d" if key == "retention_ns" else "%x") % value)
                for key, value in sorted(fault.items())]
    if ref_ppm(case):
        plusargs.append("+ref_ppm=%d" % ref_ppm(case))
    plusargs += sim_plusargs(case)
    if plusargs:
        with open(os.path.join(outdir, "sim_args"), "w") as handle:
            handle.write(" ".join(plusargs) + "\n")

    # Lane files and link events
    skews = case.get("skew_bits", {}) or {}
    rng = random.Random(case.get("seed", 1) + 7)
    drift = case.get("drift_ppm", {}) or {}
    sub_bits = per_port(case, "sub_bit_skew_ps", 300)
    divider_starts = per_port(case, "divider_start", 0)
    jitters = per_port(case, "jitter_ps", None)
    random_edges = per_port(case, "random_edge_ps", RANDOM_EDGE_PS)
    for index, port in enumerate(built["ports"]):
        name = PORT_NAMES[index]
        skew = skews.get(name, "random")
        drawn = skew == "random"
        if drawn:
            skew = [rng.randint(0, RANDOM_SKEW_BITS) for _ in range(link.LANES)]
        if len(skew) != link.LANES or max(skew) > MAX_SKEW_BITS or min(skew) < 0:
            raise CaseError("skew_bits of port %s: 18 values from 0 to %d needed" % (name, MAX_SKEW_BITS))
        # The front end of a link that must fail to train stops before the
        # first frame, because the testbench judges training when the first
        # link file ends and must find the other link up by then.
        blocks = port.writer.blocks()
        if index in built["down"]:
            blocks = blocks[:built["train"] - us_to_blocks(DOWN_STOP_US)]
        words = link.encode_blocks(blocks, skew)
        link.write_lane_file(os.path.join(outdir, "link_%s.txt" % name.lower()), words)

        # A number is the largest random extra delay of a lane, a list gives every lane's
        sub_bit = sub_bits[index]
        if isinstance(sub_bit, list):
            if len(sub_bit) != link.LANES or min(sub_bit) < 0 or max(sub_bit) >= UI_PS:
                raise CaseError("sub_bit_skew_ps of port %s: 18 values below one bit needed" % name)
            lane_ps = [int(value) for value in sub_bit]
        else:
            lane_ps = [rng.randint(0, sub_bit) for _ in range(link.LANES)]
        if drawn and pin_skew_ui(skew, lane_ps) > SUPPORTED_SKEW_UI:
            raise CaseError("random lane skew of port %s is %.4f UI, above %.1f UI; name the skew or lower "
                            "sub_bit_skew_ps" % (name, pin_skew_ui(skew, lane_ps), SUPPORTED_SKEW_UI))
        print("tpa: port %s lane skew %.4f UI at the pins" % (name, pin_skew_ui(skew, lane_ps)))
        start = divider_starts[index]
        if not isinstance(start, int) or not 0 <= start < DIVIDER_EDGES:
            raise CaseError("divider_start of port %s: 0 to %d needed" % (name, DIVIDER_EDGES - 1))
        random_ps = random_edges[index]
        if not isinstance(random_ps, int) or not 0 <= random_ps <= MAX_RANDOM_EDGE_PS:
            raise CaseError("random_edge_ps of port %s: 0 to %d ps" % (name, MAX_RANDOM_EDGE_PS))
        if any(abs(step["ps"]) + 2 * random_ps >= UI_PS for step in port.delay_steps):
            raise CaseError("delay_step_ps of port %s: the step and twice random_edge_ps must stay below "
                            "one bit, so that edges keep their order" % name)
        events = {"port": name, "words": int(words.shape[0]), "skew_bits": skew,
                  "drift_ppm": drift.get(name, 0), "clock_ppm": built["clock_ppm"][index],
                  "sub_bit_skew_ps": lane_ps, "divider_start": start,
                  "jitter_ps": lane_jitter(jitters[index], name), "jitter_seed": case.get("jitter_seed", 1),
                  "random_edge_ps": random_ps,
                  "delay_steps": [{"word": step["block"] * link.BLOCK_WORDS, "ps": step["ps"]}
                                  for step in port.delay_steps],
                  "clock_stops": [{"word": stop["block"] * link.BLOCK_WORDS + 8, "words": stop["words"]}
                                  for stop in port.stops]}
        if index not in built["down"]:
            for line in eye_report(name, lane_ps, random_ps, events["delay_steps"]):
                print("tpa: %s" % line)
        with open(os.path.join(outdir, "link_%s.json" % name.lower()), "w") as handle:
            handle.write(events_json(events))

        # Trained taps follow each lane's own delay, up to one offset for the link
        end = expected["links"].get("end", {}).get(name)
        if end is not None and index not in built["down"] and not port.eyes and not any(events["jitter_ps"]):
            moved = sum(step["ps"] for step in port.delay_steps)
            trained_ps = [int(round((value + moved) % UI_PS)) for value in lane_ps] if moved else lane_ps
            end["lane_tap"] = {"lane_phase": {"lane_ps": trained_ps, "tap_ps": TAP_PS, "ui_ps": UI_PS, "taps": TAPS,
                                              "tolerance_taps": LANE_TAP_TOLERANCE,
                                              "eye_taps": scan_eye_taps(random_ps)}}

    for port in built["ports"]:
        for line in port.rates:
            print("tpa: %s" % line)
        print("tpa: port %s: %d frames held on the link behind the frame before" % ("AB"[port.index], port.held))

    with open(os.path.join(outdir, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return expected


def lane_jitter(value, name):
    # Edge jitter in ps rms per lane, from a mapping of lane to ps
    if value is None:
        return [0] * link.LANES
    if not isinstance(value, dict) or any(not isinstance(lane, int) or not 0 <= lane < link.LANES
                                          or not isinstance(ps, int) or not 0 <= ps <= 200
                                          for lane, ps in value.items()):
        raise CaseError("jitter_ps of port %s: a mapping of lanes 0 to 17 to 0 to 200 ps" % name)
    return [value.get(lane, 0) for lane in range(link.LANES)]


def clean_taps(delay_ps, random_ps):
    """First and last tap of the lowest eye in which a lane reads clean, as real numbers."""
    low = IDDR_HOLD_PS + random_ps
    high = UI_PS - IDDR_SETUP_PS - random_ps
    first = ((low - delay_ps + UI_PS / 2) % UI_PS) / TAP_PS
    return first, first + (high - low) / TAP_PS


def scan_eye_taps(random_ps):
    """Narrowest and widest run that SCAN measures on a whole eye."""
    clean = (UI_PS - IDDR_SETUP_PS - IDDR_HOLD_PS - 2 * random_ps) / TAP_PS
    return [int(clean), int(clean) + 1 + SCAN_CHANCE_TAPS]


def clean_at(delay_ps, random_ps, tap):
    first, last = clean_taps(delay_ps, random_ps)
    ui_taps = UI_PS / TAP_PS
    return any(first + k * ui_taps < tap < last + k * ui_taps for k in (-1, 0, 1, 2))


def eye_report(name, lane_ps, random_ps, steps):
    """Where each lane's eye lies at the IDDR71B, before and after every delay step."""
    width = UI_PS - IDDR_SETUP_PS - IDDR_HOLD_PS - 2 * random_ps
    lines = ["port %s eye %.1f ps (%.1f taps) at the IDDR71B, %d ps of random level at each edge" % (
        name, width, width / TAP_PS, random_ps)]
    moved = 0
    for step in [None] + steps:
        if step is not None:
            moved += step["ps"]
        delays = [value + moved for value in lane_ps]
        centres = sorted({round(sum(clean_taps(d, random_ps)) / 2 % (UI_PS / TAP_PS), 1) for d in delays})
        at_64 = sum(clean_at(d, random_ps, 64) for d in delays)
        at_32 = sum(clean_at(d, random_ps, 32) for d in delays)
        neither = sum(not clean_at(d, random_ps, 64) and not clean_at(d, random_ps, 32) for d in delays)
        lines.append("port %s %s: eye centres at taps %s (and %.1f taps higher), lanes clean at tap 64: %d, "
                     "at tap 32: %d, at neither: %d" % (
                         name, "from word 0" if step is None else "from word %d" % step["word"],
                         ", ".join("%.1f" % c for c in centres), UI_PS / TAP_PS, at_64, at_32, neither))
    return lines


def pin_skew_ui(skew_bits, lane_ps):
    delays = [bits * UI_PS + extra for bits, extra in zip(skew_bits, lane_ps)]
    return (max(delays) - min(delays)) / UI_PS


def events_json(events):
    # One value per line, so that the testbench can read it with $fgets and $sscanf
    lines = ["{"]
    lines.append(' "port": "%s",' % events["port"])
    lines.append(' "words": %d,' % events["words"])
    lines.append(' "drift_ppm": %d,' % events["drift_ppm"])
    lines.append(' "clock_ppm": %d,' % events["clock_ppm"])
    lines.append(' "skew_bits": [%s],' % ", ".join(str(v) for v in events["skew_bits"]))
    lines.append(' "sub_bit_skew_ps": [%s],' % ", ".join(str(v) for v in events["sub_bit_skew_ps"]))
    lines.append(' "divider_start": %d,' % events.get("divider_start", 0))
    if any(events.get("jitter_ps", [])):
        lines.append(' "jitter_ps": [%s],' % ", ".join(str(v) for v in events["jitter_ps"]))
        lines.append(' "jitter_seed": %d,' % events["jitter_seed"])
    if events.get("random_edge_ps", RANDOM_EDGE_PS) != RANDOM_EDGE_PS:
        lines.append(' "random_edge_ps": %d,' % events["random_edge_ps"])
    if events.get("delay_steps"):
        steps = ['  {"step_word": %d, "ps": %d}' % (s["word"], s["ps"]) for s in events["delay_steps"]]
        lines.append(' "delay_steps": [\n' + ",\n".join(steps) + "\n ],")
    stops = ['  {"word": %d, "words": %d}' % (s["word"], s["words"]) for s in events["clock_stops"]]
    lines.append(' "clock_stops": [' + ("\n" + ",\n".join(stops) + "\n " if stops else "") + "]")
    lines.append("}")
    return "\n".join(lines) + "\n"
