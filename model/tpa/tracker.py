# Stream tracker reference

STREAMS = 2048
WINDOW = 32
ALL_ONES = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF

FIELDS = ("frames", "bytes", "lost", "duplicate", "reordered", "late", "resyncs",
          "latency_error", "latency_min", "latency_max", "latency_sum", "jitter",
          "highest", "window", "depth", "last_transit", "epoch", "candidate",
          "candidate_ok", "generation")

WIDTHS = {"frames": 40, "bytes": 48, "lost": 32, "duplicate": 32, "reordered": 32,
          "late": 16, "resyncs": 16, "latency_error": 16, "latency_min": 32,
          "latency_max": 32, "latency_sum": 56, "jitter": 32, "highest": 32,
          "window": 32, "depth": 6, "last_transit": 32, "epoch": 16,
          "candidate": 32, "candidate_ok": 1, "generation": 4}

SATURATING = ("late", "resyncs", "latency_error")

RECORD_WORDS = ("frames_low", "frames_high", "bytes_low", "bytes_high", "lost",
                "duplicate", "reordered", "late_resyncs", "latency_error",
                "latency_min", "latency_max", "latency_sum_low", "latency_sum_high",
                "jitter", "highest", "window", "pending", "last_transit",
                "epoch_depth_candidate_ok_generation", "candidate", "not_empty",
                "reserved_21", "reserved_22", "reserved_23",
                "bin_0", "bin_1", "bin_2", "bin_3", "bin_4", "bin_5", "bin_6", "bin_7")

BINS = 8
BIN_WIDTH = 27


def empty_record():
    record = {name: 0 for name in FIELDS}
    record["latency_min"] = ALL_ONES
    record["bins"] = [0] * BINS
    return record


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def zeros(window):
    return WINDOW - bin(window & MASK32).count("1")


def add(record, name, amount=1):
    limit = (1 << WIDTHS[name]) - 1
    if name in SATURATING:
        record[name] = min(limit, record[name] + amount)
    else:
        record[name] = (record[name] + amount) & limit


def histogram_bin(latency, edges):
    return sum(1 for edge in edges if edge <= latency)


class PortTracker:
    def __init__(self, upgrade=False):
        self.upgrade = upgrade
        self.generation = 0
        self.edges = [0] * (BINS - 1)
        self.records = {}

    def is_empty(self, record):
        return record is None or record["generation"] != self.generation or record["frames"] == 0

    def record(self, stream):
        record = self.records.get(stream)
        return None if self.is_empty(record) else record

    # Apply one track event
    def event(self, stream, seq, latency, length, epoch, bad=None):
        """bad is the event's latency_bad bit. Without it the event is taken as
        one of version 1, whose latency is bad from 2^31 up."""
        seq &= MASK32
        latency &= MASK32
        if bad is None:
            bad = latency >= 1 << 31
        record = self.record(stream)
        first = record is None
        if first:
            record = empty_record()
            record["generation"] = self.generation
            self.records[stream] = record

        add(record, "frames")
        add(record, "bytes", length)

        # Latency, with a 33-bit transit difference
        if bad:
            add(record, "latency_error")
        else:
            if record["latency_min"] != ALL_ONES:
                difference = latency - record["last_transit"]
                step = min(abs(difference), (1 << 28) - 1)
                record["jitter"] = (record["jitter"] + step - (record["jitter"] >> 4)) & MASK32
            record["latency_min"] = min(record["latency_min"], latency)
            record["latency_max"] = max(record["latency_max"], latency)
            add(record, "latency_sum", latency)
            record["last_transit"] = latency
            if self.upgrade:
                index = histogram_bin(latency, self.edges)
                record["bins"][index] = (record["bins"][index] + 1) & ((1 << BIN_WIDTH) - 1)

        # First frame
        if first:
            self.start_run(record, seq, epoch, depth=1)
            return

        # Epoch change
        if epoch != record["epoch"]:
            add(record, "lost", zeros(record["window"]))
            add(record, "resyncs")
            self.start_run(record, seq, epoch, depth=1)
            return

        # Sequence, same epoch
        self.sequence(record, seq)

    def start_run(self, record, seq, epoch, depth):
        record["highest"] = seq
        record["window"] = ALL_ONES
        record["depth"] = depth
        record["candidate_ok"] = 0
        record["epoch"] = epoch & 0xFFFF

    def sequence(self, record, seq):
        distance = signed32(seq - record["highest"])
        window = record["window"]
        depth = record["depth"]
        matches_candidate = record["candidate_ok"] and seq == record["candidate"]

        if distance <= -WINDOW:
            if matches_candidate:
                add(record, "lost", zeros(window))
                add(record, "resyncs")
                self.start_run(record, seq, record["epoch"], depth=2)
            else:
                add(record, "late")
                record["candidate"] = (seq + 1) & MASK32
                record["candidate_ok"] = 1
            return

        if distance > 0:
            leaving = window >> max(0, WINDOW - distance) if distance < WINDOW else window
            leaving_bits = min(distance, WINDOW)
            missed = leaving_bits - bin(leaving).count("1")
            add(record, "lost", missed + max(0, distance - WINDOW))
            record["window"] = ((window << distance) | 1) & MASK32 if distance < WINDOW else 1
            record["depth"] = min(WINDOW, depth + distance)
            record["highest"] = seq
            record["candidate_ok"] = 0
            return

        if distance == 0:
            add(record, "duplicate")
        else:
            position = -distance
            if position < depth:
                if window >> position & 1:
                    add(record, "duplicate")
                else:
                    add(record, "reordered")
                    record["window"] = window | (1 << position)
            else:
                add(record, "reordered")
                for bit in range(depth, position):
                    window &= ~(1 << bit)
                record["window"] = (window | (1 << position)) & MASK32
                record["depth"] = position + 1
        record["candidate_ok"] = 0

    # Host operations
    def words(self, stream):
        record = self.record(stream)
        words = [0] * 32
        if record is None:
            words[9] = ALL_ONES
            return words
        words[0] = record["frames"] & MASK32
        words[1] = record["frames"] >> 32
        words[2] = record["bytes"] & MASK32
        words[3] = record["bytes"] >> 32
        words[4] = record["lost"]
        words[5] = record["duplicate"]
        words[6] = record["reordered"]
        words[7] = record["late"] | record["resyncs"] << 16
        words[8] = record["latency_error"]
        words[9] = record["latency_min"]
        words[10] = record["latency_max"]
        words[11] = record["latency_sum"] & MASK32
        words[12] = record["latency_sum"] >> 32
        words[13] = record["jitter"]
        words[14] = record["highest"]
        words[15] = record["window"]
        words[16] = zeros(record["window"])
        words[17] = record["last_transit"]
        words[18] = (record["epoch"] | record["depth"] << 16 | record["candidate_ok"] << 24
                     | record["generation"] << 28)
        words[19] = record["candidate"]
        words[20] = 1
        if self.upgrade:
            words[24:32] = record["bins"]
        return words

    def snapshot(self, stream):
        return self.words(stream)

    def read_clear(self, stream):
        words = self.words(stream)
        self.records.pop(stream, None)
        return words

    def clear_all(self):
        self.generation = (self.generation + 1) & 0xF
        self.records = {}

    def reset(self):
        self.generation = 0
        self.records = {}


def record_fields(words):
    """Decode record buffer words into named fields, for readable reports."""
    fields = {
        "frames": words[0] | words[1] << 32,
        "bytes": words[2] | words[3] << 32,
        "lost": words[4], "duplicate": words[5], "reordered": words[6],
        "late": words[7] & 0xFFFF, "resyncs": words[7] >> 16,
        "latency_error": words[8], "latency_min": words[9], "latency_max": words[10],
        "latency_sum": words[11] | words[12] << 32, "jitter": words[13],
        "highest": words[14], "window": words[15], "pending": words[16],
        "last_transit": words[17], "epoch": words[18] & 0xFFFF,
        "depth": words[18] >> 16 & 0x3F, "candidate_ok": words[18] >> 24 & 1,
        "generation": words[18] >> 28, "candidate": words[19], "not_empty": words[20],
    }
    for index in range(BINS):
        fields["bin_%d" % index] = words[24 + index]
    return fields
