# Analyzer reference

import struct
from dataclasses import dataclass

from . import payload
from .tracker import PortTracker, STREAMS

CLASSES = ("good", "link_error", "oversize", "undersize", "fcs_error", "no_signature",
           "fill_error", "checksum_error", "unknown_stream")
CLASS_CODE = {name: code for code, name in enumerate(CLASSES)}

COUNTERS = ("frames", "bytes", "good", "link_error", "oversize", "undersize",
            "fcs_error", "no_signature", "fill_error", "checksum_error",
            "unknown_stream", "event_drops", "capture_requests", "capture_rate_drops",
            "capture_fifo_drops", "link_lost_frames")

MAX_FRAME = 9600
MIN_FRAME = 64
RECORD_BYTES = 160
CAPTURE_DATA = 128
RING_SLOTS = 4 * 4096 * 12
PREFETCH_BUFFERS = 2
BUCKET_DEPTH = 8
RATE_TOTAL = 1_000_000
PORT_NAMES = ("A", "B")
ID_VALUE = 0x54504131
VERSION_VALUE = 0x0100

# Timing the model cannot know to better than this: when a register write takes
# effect, and when the capture engine sees a frame after its last block.
DECISION_GUARD_PS = 2_000_000
FRAME_GUARD_PS = 500_000


@dataclass
class ReceivedFrame:
    """A frame as the unpacker hands it to the core."""
    data: bytes
    length: int
    fcs_error: bool = False
    fe_error: bool = False
    link_seq: int = 0
    rx_time: int = 0
    epoch: int = 0
    link_error: bool = False
    link_gap: int = 0
    time_ps: int = 0


def frame_result(frame, versions=(1, 2)):
    """Class and signature fields of one frame (Frame classes).

    versions lists the signature versions the locator accepts, (1,) for the
    analyzer of release 1.0.
    """
    data = bytes(frame.data)
    magics = [payload.MAGIC if version == 1 else payload.MAGIC_V2 for version in versions]
    offset = payload.find_signature(data, frame.length, magics)
    result = {"found": offset is not None, "offset": offset, "stream_id": 0,
              "seq": 0, "tx_time": 0, "version": 0}
    fill_good = checksum_good = False
    if offset is not None:
        fields = payload.signature_fields(data[offset:offset + 16])
        result.update(stream_id=fields["stream_id"], seq=fields["seq"],
                      tx_time=fields["tx_time"], version=fields["version"])
        fill_length = fields["fill_length"]
        fill = data[offset + 16: offset + 16 + fill_length]
        fill_good = fill == payload.fill_bytes(fields["id_field"], fields["seq"], fill_length)
        covered = data[offset: offset + 16 + fill_length + 2]
        checksum_good = len(covered) == 18 + fill_length and payload.ones_sum(covered) == 0xFFFF

    if frame.link_error:
        name = "link_error"
    elif frame.length > MAX_FRAME:
        name = "oversize"
    elif frame.length < MIN_FRAME:
        name = "undersize"
    elif frame.fcs_error or frame.fe_error:
        name = "fcs_error"
    elif offset is None:
        name = "no_signature"
    elif not fill_good:
        name = "fill_error"
    elif not checksum_good:
        name = "checksum_error"
    elif result["stream_id"] >= STREAMS:
        name = "unknown_stream"
    else:
        name = "good"
    result["class"] = name
    return result


def latency(version, rx_time, tx_time):
    """Latency field and latency_bad of a track event (Track event)."""
    if version == 2:
        difference = ((rx_time & (2**36 - 1)) - tx_time) & (2**36 - 1)
        bad = bool(difference >> 35) or difference >= 2**32 - 1
    else:
        difference = ((rx_time & 0xFFFFFFFF) - tx_time) & 0xFFFFFFFF
        bad = bool(difference >> 31)
    return difference & 0xFFFFFFFF, bad


def capture_record(port, frame, result, capture_seq):
    flags = (int(frame.fcs_error) | int(frame.fe_error) << 1 | int(result["found"]) << 2
             | int(result.get("version") == 2) << 3)
    header = struct.pack(
        ">BBBBHHQIHHII", 0xCA, port, CLASS_CODE[result["class"]], flags,
        frame.length, frame.epoch & 0xFFFF, frame.rx_time & (2**64 - 1),
        frame.link_seq & 0xFFFFFFFF,
        result["stream_id"] if result["found"] else 0xFFFF,
        result["offset"] if result["found"] else 0xFFFF,
        result["seq"] if result["found"] else 0,
        capture_seq & 0xFFFFFFFF)
    data = bytes(frame.data[:CAPTURE_DATA])
    return header + data + bytes(CAPTURE_DATA - len(data))


class Bucket:
    """Token bucket in units of 1e-12 records, so that integer picoseconds add exactly."""

    def __init__(self, rate, time_ps):
        self.rate = rate
        self.tokens = 0
        self.time_ps = time_ps

    def level(self, time_ps):
        elapsed = max(0, time_ps - self.time_ps)
        return min(BUCKET_DEPTH * 10**12, self.tokens + elapsed * self.rate)

    def take(self, time_ps):
        self.tokens = self.level(time_ps)
        self.time_ps = max(self.time_ps, time_ps)
        if self.tokens >= 10**12:
            self.tokens -= 10**12
            return True
        return False


class Limiter:
    """A port's token bucket, empty after a reset and after every rate write.

    Two more buckets run with their start moved by the guard time either way,
    and every decision is also tried a little earlier and later. When any of
    these decides differently, the outcome depends on timing that the model
    does not know, and the decision is reported as uncertain.
    """

    def __init__(self, rate=0, guard_ps=DECISION_GUARD_PS):
        self.guard_ps = guard_ps
        self.uncertain = []
        self.clock_scale = 1.0
        self.set_rate(rate, 0)

    def set_rate(self, rate, time_ps):
        # The bucket fills once a core clock, so it follows the reference oscillator
        self.rate = rate
        self.buckets = [Bucket(rate * self.clock_scale, time_ps + shift)
                        for shift in (0, -self.guard_ps, self.guard_ps)]

    def empty(self, time_ps):
        self.set_rate(self.rate, time_ps)

    def take(self, time_ps):
        early = time_ps - FRAME_GUARD_PS
        late = time_ps + FRAME_GUARD_PS
        shifted = {bucket.level(moment) >= 10**12 for bucket in self.buckets for moment in (early, late)}
        outcomes = [bucket.take(time_ps) for bucket in self.buckets]
        if len(set(outcomes) | shifted) > 1:
            self.uncertain.append(time_ps)
        return outcomes[0]


class Ring:
    """Records oldest first, the first two of them in the prefetch buffers.

    The SDRAM side fetches the oldest records into its two buffers as soon as
    they are free, so between captures that are spaced apart the buffers hold
    the two oldest records. The slots count only records still in the SDRAM.
    A stale entry (None) stands for a slot that a testbench deposit of the
    ring pointers declared full without a record written to it.
    """

    def __init__(self, slots=RING_SLOTS):
        self.slots = slots
        self.records = []
        self.overwrite = False
        self.drops = 0
        self.overwrites = 0

    def buffered(self):
        return min(PREFETCH_BUFFERS, len(self.records))

    def write(self, record):
        if len(self.records) - self.buffered() >= self.slots:
            if not self.overwrite:
                self.drops = (self.drops + 1) & 0xFFFFFFFF
                return
            self.records.pop(self.buffered())
            self.overwrites = (self.overwrites + 1) & 0xFFFFFFFF
        self.records.append(record)

    def read(self):
        if self.records and self.records[0] is None:
            raise ValueError("a stale slot of a ring deposit reached the host")
        return self.records.pop(0) if self.records else bytes(RECORD_BYTES)

    def reset(self):
        self.records = []
        self.drops = 0
        self.overwrites = 0

    def load(self, stale):
        # The deposit is made with both buffers full and no record in the SDRAM
        if len(self.records) != PREFETCH_BUFFERS:
            raise ValueError("ring deposit needs exactly %d records, both in the buffers, found %d"
                             % (PREFETCH_BUFFERS, len(self.records)))
        if not 0 <= stale <= self.slots:
            raise ValueError("ring deposit of %d stale slots" % stale)
        self.records += [None] * stale

    def skip(self):
        stale = sum(1 for record in self.records if record is None)
        self.records = [record for record in self.records if record is not None]
        return stale


class Port:
    def __init__(self, index, upgrade):
        self.index = index
        self.tracker = PortTracker(upgrade=upgrade)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.shadow = dict.fromkeys(COUNTERS, 0)
        self.mask = 0
        self.limiter = Limiter()
        self.capture_seq = 0
        self.tracker_in_reset = False
        self.results = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & (2**64 - 1)

    def reset_core(self, time_ps):
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.capture_seq = 0
        self.limiter.empty(time_ps)


class Analyzer:
    def __init__(self, upgrade=False, ring_slots=RING_SLOTS, versions=(1, 2)):
        self.upgrade = upgrade
        self.versions = tuple(versions)
        self.ports = [Port(0, upgrade), Port(1, upgrade)]
        self.ring = Ring(ring_slots)
        self.irq_capture = 0
        self.irq_enable = 0
        self.control = 0

    # Frame path
    def frame(self, port_index, frame):
        port = self.ports[port_index]
        result = frame_result(frame, self.versions)
        port.results.append(result)
        port.count("link_lost_frames", frame.link_gap)
        port.count("frames")
        port.count("bytes", frame.length)
        port.count(result["class"])

        if result["class"] == "good":
            if port.tracker_in_reset:
                port.count("event_drops")
            else:
                value, bad = latency(result["version"], frame.rx_time, result["tx_time"])
                port.tracker.event(result["stream_id"], result["seq"], value,
                                   frame.length, frame.epoch, bad)

        if port.mask >> CLASS_CODE[result["class"]] & 1:
            sequence = port.capture_seq
            port.capture_seq = (port.capture_seq + 1) & 0xFFFFFFFF
            port.count("capture_requests")
            if port.limiter.take(frame.time_ps):
                self.ring.write(capture_record(port_index, frame, result, sequence))
                self.irq_capture = 1
            else:
                port.count("capture_rate_drops")
        return result

    # Host operations
    def write_control(self, value):
        self.control = value & 0x81FF01FF
        self.ports[0].mask = value & 0x1FF
        self.ports[1].mask = value >> 16 & 0x1FF
        self.ring.overwrite = bool(value >> 31 & 1)

    def write_rate(self, port_index, value, time_ps):
        other = self.ports[1 - port_index].limiter.rate
        rate = min(value & 0xFFFFFFFF, RATE_TOTAL - other)
        self.ports[port_index].limiter.set_rate(rate, time_ps)
        return rate

    def configure_capture(self, masks, rates, overwrite, time_ps):
        self.write_control(masks[0] | masks[1] << 16 | int(bool(overwrite)) << 31)
        for index, rate in enumerate(rates):
            self.write_rate(index, rate, time_ps)

    def register(self, address):
        """Value of a constant register of the general group."""
        # SIGNATURES is an undefined offset, read as zero, in release 1.0
        values = {0x0000: ID_VALUE, 0x0004: int(self.upgrade), 0x0008: VERSION_VALUE,
                  0x000C: 3 if 2 in self.versions else 0}
        if address not in values:
            raise KeyError("no constant register at 0x%04x" % address)
        return values[address]

    def capture_config(self):
        return [self.control, self.ports[0].limiter.rate, self.ports[1].limiter.rate]

    def uncertain_captures(self):
        return [(PORT_NAMES[port.index], time_ps) for port in self.ports
                for time_ps in port.limiter.uncertain]

    # Domain resets
    def reset_domain(self, domain, time_ps):
        if domain == "core":
            for port in self.ports:
                port.reset_core(time_ps)
        elif domain == "tracker":
            for port in self.ports:
                port.tracker.reset()
        elif domain == "sdram":
            self.ring.reset()

    def snapshot_counters(self):
        for port in self.ports:
            port.shadow = dict(port.counters)

    def stream_op(self, operation, port_index, stream):
        tracker = self.ports[port_index].tracker
        if operation == "snapshot":
            return tracker.snapshot(stream)
        if operation == "read_clear":
            return tracker.read_clear(stream)
        if operation == "clear_all":
            tracker.clear_all()
            return None
        raise ValueError("unknown stream operation %r" % operation)

    def set_edges(self, port_index, edges):
        if self.upgrade:
            self.ports[port_index].tracker.edges = list(edges)

    def read_capture(self):
        return self.ring.read()

    def irq_state(self):
        return {"capture": self.irq_capture, "irq_n": int(not (self.irq_capture and self.irq_enable))}

    def release_capture(self):
        # A release with no record available does nothing
        if self.ring.records:
            self.ring.read()
