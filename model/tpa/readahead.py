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
OPERATION_US = {"counter_snapshot": 1, "reset_hold": 3, "reset_release": 8, "burst": 0}


class BurstError(Exception):
    pass


def burst_us(operation):
    words = operation.get("words", 1)
    us = REQUEST_US + words * WORD_US + STATUS_US
    if operation.get("singles"):
        us += words * (REQUEST_US + WORD_US) + STATUS_US
    return us


def check(operation):
    kind = operation["op"]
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
            receiver = self.receivers[port]
            known = {0x00: receiver.epoch << 16 | LINK_UP_STATE, 0x0C: receiver.lost_frames,
                     0x10: receiver.crc_errors, 0x14: receiver.framing_errors, 0x1C: 0}
            if address - base in known:
                if not self.quiet_links:
                    raise BurstError("a burst of the link registers needs a case without link events")
                return known[address - base]

        # Every other word as the C header gives it, and zero where it gives none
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
