# Register bursts and held domains

from . import registers
from .analyzer import COUNTERS

COUNTER_BASE = (0x1000, 0x1100)
LINK_BASE = (0x0100, 0x0140)
LINK_UP_STATE = 5

# Windows of the units that a CONTROL bit holds in reset, and the bits
HELD_WINDOWS = {"core": (0x1000, 0x1200), "sdram": (0x3000, 0x3100)}
CONTROL_BIT = {"core": 0, "sdram": 2}
STATUS_BIT = {"core": 6, "sdram": 4}

# STATUS with both links up and both PLLs locked
STATUS_RUNNING = 0x0F
RESET_RESPONSE = {"any_of": [0x00000000, 0xFFFFFFFF]}
REFUSED_STATUS = {"any_of": [{"underrun": 0, "error": 1}, {"underrun": 1, "error": 0},
                             {"underrun": 1, "error": 1}]}
CLEAN_STATUS = {"underrun": 0, "error": 0}

# Host time: address and wait clocks, 8 clocks a word at 62.5 MHz, status read
REQUEST_US = 0.6
WORD_US = 0.128
STATUS_US = 0.2
OPERATION_US = {"counter_snapshot": 1, "reset_hold": 3, "reset_release": 8, "burst": 0, "transactions": 0}

# Back-to-back transactions at 62.5 MHz: command, address and 8 clocks a word,
# 24 wait clocks of a read, 6 clocks of a status read, and the CS_N high time.
# Written words are read back singly after a pause long enough for any write
# still queued to have reached its register.
CLOCK_NS = 16
SELECT_NS = 12
CHECK_PAUSE_US = 10
GAP_NS = (50, 1000)
TRANSACTION_WORDS = 1024

# Link register words of a stopped link clock: state 0, epoch kept
STOPPED_STATE = {"clear": 0x0000FFFF, "limits": []}


class BurstError(Exception):
    pass


def burst_us(operation):
    words = operation.get("words", 1)
    us = REQUEST_US + words * WORD_US + STATUS_US
    if operation.get("singles"):
        us += words * (REQUEST_US + WORD_US) + STATUS_US
    return us


def transaction_ns(item, gap_ns):
    if "write" in item:
        clocks = 10 + 8 * len(item["values"])
    elif "read" in item:
        clocks = 34 + 8 * item.get("words", 1)
    else:
        clocks = 6
    return gap_ns + SELECT_NS + clocks * CLOCK_NS


def transactions_us(operation):
    gap_ns = operation.get("gap_ns", GAP_NS[0])
    us = STATUS_US + sum(transaction_ns(item, gap_ns) for item in operation["items"]) / 1000.0
    if operation.get("check"):
        us += CHECK_PAUSE_US + len(written_addresses(operation)) * (REQUEST_US + WORD_US) + STATUS_US
    return us


def written_addresses(operation):
    # Every word written, in the order first written
    addresses = []
    for item in operation["items"]:
        if "write" in item:
            for index in range(len(item["values"])):
                if item["write"] + 4 * index not in addresses:
                    addresses.append(item["write"] + 4 * index)
    return addresses


def check_transactions(operation):
    items = operation.get("items")
    if not isinstance(items, list) or not items:
        raise BurstError("transactions needs a list of items")
    gap_ns = operation.get("gap_ns", GAP_NS[0])
    if not isinstance(gap_ns, int) or not GAP_NS[0] <= gap_ns <= GAP_NS[1]:
        raise BurstError("transactions gap_ns from %d to %d" % GAP_NS)
    for item in items:
        if not isinstance(item, dict) or len(set(item) & {"write", "read", "status"}) != 1:
            raise BurstError("a transaction item is one write, read or status: %r" % (item,))
        address = item.get("write", item.get("read", 0))
        if not isinstance(address, int) or address % 4 or address < 0:
            raise BurstError("transaction address must be a multiple of four")
        if "write" in item:
            values = item.get("values")
            if not isinstance(values, list) or not 1 <= len(values) <= TRANSACTION_WORDS \
                    or not all(isinstance(value, int) and 0 <= value < 2**32 for value in values):
                raise BurstError("a write item needs 1 to %d values of 32 bits" % TRANSACTION_WORDS)
            if set(item) - {"write", "values"}:
                raise BurstError("unknown write item keys %s" % sorted(set(item) - {"write", "values"}))
        if "read" in item and not (isinstance(item.get("words", 1), int)
                                   and 1 <= item.get("words", 1) <= TRANSACTION_WORDS):
            raise BurstError("a read item reads 1 to %d words" % TRANSACTION_WORDS)


def check(operation):
    kind = operation["op"]
    if kind == "transactions":
        check_transactions(operation)
    if kind in ("reset_hold", "reset_release") and operation.get("domain") not in HELD_WINDOWS:
        raise BurstError("%s holds only the %s domains" % (kind, " and ".join(HELD_WINDOWS)))
    if kind == "burst":
        address, words = operation.get("address"), operation.get("words", 1)
        if not isinstance(address, int) or address % 4 or address < 0:
            raise BurstError("burst address must be a multiple of four")
        if not isinstance(words, int) or not 1 <= words <= 1024:
            raise BurstError("burst words from 1 to 1,024")


class Host:
    """What a register word reads in the model, with domains held in reset."""

    def __init__(self, analyzer, receivers, image, quiet_links):
        self.analyzer = analyzer
        self.receivers = receivers
        self.quiet_links = quiet_links
        self.held = set()
        self.stopped = set()
        self.written = {}
        try:
            words = registers.read_header()[image]
        except (registers.RegisterError, OSError) as error:
            raise BurstError(str(error))
        self.words = {word["address"]: word for word in words}

    def in_held(self, address):
        return any(HELD_WINDOWS[domain][0] <= address < HELD_WINDOWS[domain][1] for domain in self.held)

    def hold(self, domain):
        self.held.add(domain)
        self.analyzer.reset_domain(domain, 0)

    def release(self, domain):
        self.held.discard(domain)

    def word(self, address):
        if self.in_held(address):
            return RESET_RESPONSE

        # Counter shadows of the last SNAPSHOT
        for port, base in enumerate(COUNTER_BASE):
            if base <= address < base + 8 * len(COUNTERS):
                value = self.analyzer.ports[port].shadow[COUNTERS[(address - base) // 8]]
                return value >> 32 if address & 4 else value & 0xFFFFFFFF

        # Registers whose value follows the state the model keeps
        if address == 0x0010:
            return sum(1 << CONTROL_BIT[domain] for domain in self.held)
        if address == 0x0014:
            return STATUS_RUNNING | sum(1 << STATUS_BIT[domain] for domain in self.held)
        if address in (0x3000, 0x3004, 0x3008):
            return self.analyzer.capture_config()[(address - 0x3000) // 4]
        ring = self.analyzer.ring
        if address in (0x3010, 0x3014, 0x3018):
            return (len(ring.records), ring.drops, ring.overwrites)[(address - 0x3010) // 4]
        for port, base in enumerate(LINK_BASE):
            if port in self.stopped and address == base:
                return STOPPED_STATE
            receiver = self.receivers[port]
            known = {0x00: receiver.epoch << 16 | LINK_UP_STATE, 0x0C: receiver.lost_frames,
                     0x10: receiver.crc_errors, 0x14: receiver.framing_errors, 0x1C: 0}
            if address - base in known:
                if not self.quiet_links:
                    raise BurstError("a burst of the link registers needs a case without link events")
                return known[address - base]

        # Every other word as written, as the C header gives it, or zero where it gives none
        if address in self.written:
            return self.written[address]
        if address not in self.words:
            return 0
        return registers.expected(self.words[address])

    def status(self, address, words):
        held = any(self.in_held(address + 4 * index) for index in range(words))
        return REFUSED_STATUS if held else CLEAN_STATUS

    def burst(self, operation, label, expected):
        """Expected words of one burst, its singles and its status."""
        address, words = operation["address"], operation.get("words", 1)
        if operation.get("singles") and self.held:
            raise BurstError("%s: single reads are compared only with no domain held" % label)
        reads = expected["reads"]
        for index in range(words):
            at = address + 4 * index
            reads["%s@0x%04x" % (label, at)] = {"address": at, "value": self.word(at)}
            if operation.get("singles"):
                reads["%s.single@0x%04x" % (label, at)] = {"address": at, "value": self.word(at)}
                expected.setdefault("same_reads", []).append(
                    ["%s@0x%04x" % (label, at), "%s.single@0x%04x" % (label, at)])
        reads[label + ".status"] = self.status(address, words)
        if operation.get("singles"):
            reads[label + ".single_status"] = CLEAN_STATUS

    def write(self, address, value, time_ps):
        """Apply one written word, or refuse a write whose effect the model does not know."""
        if self.in_held(address):
            raise BurstError("a write into the held window at 0x%04x" % address)
        word = self.words.get(address)
        if word is None or word["access"] == "R":
            return
        name = word["name"]
        if address == 0x3000:
            self.analyzer.write_control(value)
        elif address in (0x3004, 0x3008):
            self.analyzer.write_rate((address - 0x3004) // 4, value, time_ps)
        elif address == 0x0020:
            if value & 1:
                self.analyzer.snapshot_counters()
        elif address == 0x001C:
            self.analyzer.irq_enable = value & 1
            self.written[address] = value & word["bits"]
        elif name == "CAPTURE_RELEASE" and not self.analyzer.ring.records:
            pass
        elif name in ("EYE_CMD", "IRQ_STATUS", "MEMTEST_CTRL", "CONTROL") and value == (
                self.word(address) if word["access"] == "RW" else 0):
            pass
        elif word["access"] == "RW" and name not in ("CONTROL", "STREAM_CMD"):
            if value & ~word["bits"] & 0xFFFFFFFF:
                raise BurstError("0x%08x sets bits of %s that it does not keep" % (value, name))
            for mask, shift, maximum in word["limits"]:
                if (value & mask) >> shift > maximum:
                    raise BurstError("0x%08x is above the limit of %s" % (value, name))
            if name == "EYE_DWELL" and value == 0:
                raise BurstError("EYE_DWELL of 0")
            self.written[address] = value
            # Histogram edges, E1 to E7 of each port
            for port, base in enumerate((0x4004, 0x4044)):
                if base <= address < base + 28 and self.analyzer.upgrade:
                    self.analyzer.ports[port].tracker.edges[(address - base) // 4] = value
        else:
            raise BurstError("the model does not know the effect of 0x%08x written to %s" % (value, name))

    def transactions(self, operation, label, expected, time_ps):
        """Expected reads and status bits of back-to-back transactions, and the words written."""
        gap_ns = operation.get("gap_ns", GAP_NS[0])
        reads = expected["reads"]
        now_ps = time_ps + int(STATUS_US * 1e6)
        for number, item in enumerate(operation["items"]):
            now_ps += int(transaction_ns(item, gap_ns) * 1000)
            if "write" in item:
                for index, value in enumerate(item["values"]):
                    self.write(item["write"] + 4 * index, value, now_ps)
            elif "read" in item:
                for index in range(item.get("words", 1)):
                    at = item["read"] + 4 * index
                    reads["%s.%d@0x%04x" % (label, number, at)] = {"address": at, "value": self.word(at)}
            else:
                reads["%s.%d.status" % (label, number)] = dict(CLEAN_STATUS)
        if operation.get("check"):
            for at in written_addresses(operation):
                reads["%s.check@0x%04x" % (label, at)] = {"address": at, "value": self.word(at)}
            reads[label + ".check.status"] = dict(CLEAN_STATUS)
