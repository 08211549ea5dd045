"""Stream record rules for the tracker testbench, written from the specification."""

M32 = (1 << 32) - 1

# record fields, most significant first, as in tpa_pkg::stream_record_t
FIELDS = [
    ("frames", 40), ("bytes", 48), ("lost", 32), ("duplicate", 32),
    ("reordered", 32), ("late", 16), ("resyncs", 16), ("latency_error", 16),
    ("latency_min", 32), ("latency_max", 32), ("latency_sum", 56),
    ("jitter", 32), ("highest", 32), ("window", 32), ("depth", 6),
    ("last_transit", 32), ("epoch", 16), ("candidate", 32),
    ("candidate_ok", 1), ("generation", 4),
]
RECORD_BITS = sum(width for _, width in FIELDS)
BIN_BITS = 27
DEFAULT_EDGES = [64, 128, 256, 512, 1024, 2048, 4096]


def empty_record():
    record = {name: 0 for name, _ in FIELDS}
    record["latency_min"] = M32
    return record


def zeros(window):
    return 32 - bin(window & M32).count("1")


def signed32(value):
    value &= M32
    return value - (1 << 32) if value & (1 << 31) else value


def saturate16(value):
    return min(value + 1, 0xFFFF)


def start_run(record, seq, epoch, depth):
    record["highest"] = seq
    record["window"] = M32
    record["depth"] = depth
    record["candidate_ok"] = 0
    record["epoch"] = epoch


# Faults that run.sh plants in the rules; each must fail the cases that
# cover it.
PLANTS = ("latency_bit31", "transit32", "sum_unwrapped")


class Tracker:
    """One port's records, with every operation applied in order."""

    def __init__(self, edges=None, plant=None):
        self.edges = list(edges or DEFAULT_EDGES)
        self.plant = plant
        self.generation = 0
        self.records = {}
        self.bins = {}

    def read(self, stream):
        """Return (record, pending, empty, bins) as a host read sees it."""
        record = self.records.get(stream)
        if record is None:
            return empty_record(), 0, 1, [0] * 8
        return dict(record), zeros(record["window"]), 0, list(self.bins[stream])

    def preload(self, stream, fields):
        """Set a record as if earlier events had built it."""
        record = empty_record()
        unknown = set(fields) - set(record)
        if unknown:
            raise ValueError(f"no record field {', '.join(sorted(unknown))}")
        record.update({name: int(value) for name, value in fields.items()})
        record["generation"] = self.generation
        if record["frames"] == 0:
            raise ValueError("a preloaded record needs frames above zero")
        self.records[stream] = record
        self.bins.setdefault(stream, [0] * 8)

    def event(self, stream, seq, latency, length, epoch, bad=None):
        """Apply one event. bad is latency_bad; None takes the version 1 rule."""
        seq &= M32
        latency &= M32
        if bad is None or self.plant == "latency_bit31":
            bad = latency >> 31
        record = self.records.get(stream)
        first = record is None
        if first:
            record = empty_record()
            record["generation"] = self.generation
            start_run(record, seq, epoch, 1)
            self.records[stream] = record
            self.bins[stream] = [0] * 8
        record["frames"] = (record["frames"] + 1) % (1 << 40)
        record["bytes"] = (record["bytes"] + length) % (1 << 48)

        # latency, the transit difference of two 32-bit values taken whole
        if bad:
            record["latency_error"] = saturate16(record["latency_error"])
        else:
            had_transit = record["latency_min"] != M32
            record["latency_min"] = min(record["latency_min"], latency)
            record["latency_max"] = max(record["latency_max"], latency)
            record["latency_sum"] += latency
            if self.plant != "sum_unwrapped":
                record["latency_sum"] %= 1 << 56
            if had_transit:
                transit = latency - record["last_transit"]
                if self.plant == "transit32":
                    transit = signed32(transit)
                step = min(abs(transit), (1 << 28) - 1)
                record["jitter"] = (record["jitter"] + step - (record["jitter"] >> 4)) & M32
            record["last_transit"] = latency
            bin_index = 0
            while bin_index < 7 and latency >= self.edges[bin_index]:
                bin_index += 1
            self.bins[stream][bin_index] = (self.bins[stream][bin_index] + 1) % (1 << BIN_BITS)

        if first:
            pass
        elif epoch != record["epoch"]:
            record["lost"] = (record["lost"] + zeros(record["window"])) & M32
            record["resyncs"] = saturate16(record["resyncs"])
            start_run(record, seq, epoch, 1)
        else:
            self.sequence(record, seq)

        # a record whose frames wrap to zero reads as empty
        if record["frames"] == 0:
            del self.records[stream]
            del self.bins[stream]

    def sequence(self, record, seq):
        distance = signed32(seq - record["highest"])
        window = record["window"]
        depth = record["depth"]
        # only a frame behind the window that is not the restart sets it
        candidate_ok = record["candidate_ok"]
        record["candidate_ok"] = 0
        if distance > 0:
            shift = min(distance, 32)
            leaving = window >> (32 - shift) if shift < 32 else window
            lost = (shift - bin(leaving).count("1")) + max(0, distance - 32)
            record["lost"] = (record["lost"] + lost) & M32
            record["window"] = ((window << shift) | 1) & M32
            record["depth"] = min(32, depth + distance)
            record["highest"] = seq
        elif distance == 0:
            record["duplicate"] = (record["duplicate"] + 1) & M32
        elif distance > -32:
            position = -distance
            if position < depth:
                if window >> position & 1:
                    record["duplicate"] = (record["duplicate"] + 1) & M32
                else:
                    record["reordered"] = (record["reordered"] + 1) & M32
                    record["window"] = window | (1 << position)
            else:
                record["reordered"] = (record["reordered"] + 1) & M32
                for bit in range(depth, position):
                    window &= ~(1 << bit)
                record["window"] = window | (1 << position)
                record["depth"] = position + 1
        elif candidate_ok and seq == record["candidate"]:
            record["lost"] = (record["lost"] + zeros(window)) & M32
            record["resyncs"] = saturate16(record["resyncs"])
            start_run(record, seq, record["epoch"], 2)
        else:
            record["late"] = saturate16(record["late"])
            record["candidate"] = (seq + 1) & M32
            record["candidate_ok"] = 1

    def read_clear(self, stream):
        reply = self.read(stream)
        self.records.pop(stream, None)
        self.bins.pop(stream, None)
        return reply

    def clear_all(self):
        self.generation = (self.generation + 1) % 16
        self.records = {}
        self.bins = {}

    def reset(self):
        self.generation = 0
        self.records = {}
        self.bins = {}


def pack_record(record):
    value = 0
    for name, width in FIELDS:
        value = (value << width) | (record[name] & ((1 << width) - 1))
    return value


def unpack_record(value):
    record = {}
    for name, width in reversed(FIELDS):
        record[name] = value & ((1 << width) - 1)
        value >>= width
    return record


def unpack_bins(value):
    return [(value >> (BIN_BITS * index)) & ((1 << BIN_BITS) - 1) for index in range(8)]
