"""Transaction-level reference model of rx_deaggregator."""

import random
from dataclasses import dataclass, field

SOURCES = 8
SEQUENCE_MODULUS = 1 << 16
HALF_SEQUENCE = 1 << 15
GRANT_MODULUS = 256

UNIT_BYTES = 32
LANE_BYTES = 64
BEAT_BYTES = 128
UNITS_PER_BEAT = 4
MAX_BEATS = 16
MAX_TLPS = 32
WINDOW = 4

GRANT_LIMIT = 32
IDLE_GRANT_LIMIT = 4
IDLE_CYCLES = 1024
CREDIT_LIMIT = 255

POSTED, NONPOSTED, COMPLETION = 0, 1, 2
CLASS_NAMES = ("posted", "non-posted", "completion")

IDENTITY = 0x52584431

# Register map
REG_IDENTITY = 0x0000
REG_STATUS = 0x0004
REG_SOURCE_CONTROL = 0x0100
REG_SOURCE_BASE = 0x0104
REG_SOURCE_STATUS = 0x0108
REG_FRAMES_ACCEPTED = 0x0200
REG_FRAMES_BEHIND = 0x0204
REG_FRAMES_OUTSIDE = 0x0208
REG_FRAMES_DUPLICATE = 0x020C
REG_FRAMES_ERROR = 0x0210
REG_FRAMES_MALFORMED = 0x0214
REG_FRAMES_OVERFLOW = 0x0218
REG_TLPS_ISSUED = 0x021C

COUNTERS = (
    ("accepted", REG_FRAMES_ACCEPTED),
    ("behind", REG_FRAMES_BEHIND),
    ("outside", REG_FRAMES_OUTSIDE),
    ("duplicate", REG_FRAMES_DUPLICATE),
    ("error", REG_FRAMES_ERROR),
    ("malformed", REG_FRAMES_MALFORMED),
    ("overflow", REG_FRAMES_OVERFLOW),
    ("tlps", REG_TLPS_ISSUED),
)

# Frame verdicts, in the numbering that the testbench reads from the frame table
ACCEPTED, ERROR, MALFORMED, DUPLICATE, BEHIND, OUTSIDE = range(6)
VERDICT_NAMES = ("accepted", "error", "malformed", "duplicate", "behind", "outside")


def source_register(offset, source):
    return offset + 16 * source


def sequence_distance(later, earlier):
    return (later - earlier) % SEQUENCE_MODULUS


# TLP headers

def tlp_class(fmt, tlp_type):
    has_data = bool(fmt & 0b010)
    if tlp_type == 0b00000 and has_data:
        return POSTED
    if tlp_type >> 3 == 0b10:
        return POSTED
    if tlp_type >> 1 == 0b0101:
        return COMPLETION
    return NONPOSTED


def tlp_doublewords(first_doubleword):
    byte0, _, byte2, byte3 = first_doubleword[:4]
    fmt = byte0 >> 5
    header = 4 if fmt & 1 else 3
    length = ((byte2 & 0x3) << 8) | byte3
    data = (length or 1024) if fmt & 0b010 else 0
    digest = byte2 >> 7
    return header + data + digest


def tlp_units(first_doubleword):
    return (tlp_doublewords(first_doubleword) * 4 + UNIT_BYTES - 1) // UNIT_BYTES


def decode_class(first_doubleword):
    return tlp_class(first_doubleword[0] >> 5, first_doubleword[0] & 0x1F)


def encode_tlp(cls, units, ident, rng, zero_length=False):
    """Bytes of a TLP of class cls that fills exactly units units, with ident in bytes 4 to 7.

    With zero_length the Length field is 0, which means 1,024 doublewords, and only the first unit
    is returned, for frames whose last TLP runs past the last beat.
    """
    if units == 1 and not zero_length and rng.random() < 0.5:
        fmt, tlp_type = {
            POSTED: (0b001, rng.choice((0b10000, 0b10010, 0b10100))),
            NONPOSTED: (rng.choice((0b000, 0b001)), rng.choice((0b00000, 0b00001))),
            COMPLETION: (0b000, rng.choice((0b01010, 0b01011))),
        }[cls]
        digest = rng.randint(0, 1)
        length = rng.randrange(1024)
        doublewords = (4 if fmt & 1 else 3) + digest
    else:
        fmt, tlp_type = rng.choice({
            POSTED: ((0b010, 0b00000), (0b011, 0b00000), (0b011, 0b10001)),
            NONPOSTED: ((0b010, 0b00010), (0b010, 0b00100), (0b011, 0b01100), (0b010, 0b01101), (0b011, 0b01110)),
            COMPLETION: ((0b010, 0b01010), (0b010, 0b01011)),
        }[cls])
        header = 4 if fmt & 1 else 3
        if zero_length:
            digest, length, doublewords = 0, 0, UNIT_BYTES // 4
        else:
            doublewords = rng.randint(max(8 * (units - 1) + 1, header + 1), 8 * units)
            digest = rng.randint(0, 1) if doublewords - header >= 2 else 0
            length = doublewords - header - digest
    body = bytearray(rng.randbytes(doublewords * 4))
    body[0] = (fmt << 5) | tlp_type
    body[2] = (digest << 7) | (body[2] & 0x7C) | ((length >> 8) & 0x3)
    body[3] = length & 0xFF
    body[4:8] = ident.to_bytes(4, "little")
    assert tlp_class(fmt, tlp_type) == cls
    if zero_length:
        return bytes(body)
    assert tlp_units(body) == units
    return bytes(body) + bytes(units * UNIT_BYTES - len(body))


# Frames

def frame_header(sequence, source, count, rng):
    header = bytearray(rng.randbytes(UNIT_BYTES))
    header[0] = sequence & 0xFF
    header[1] = (sequence >> 8) & 0xFF
    header[2] = (header[2] & 0xF8) | (source & 0x7)
    header[3] = (header[3] & 0xC0) | (count & 0x3F)
    return bytes(header)


def build_frame(sequence, source, tlps, rng, count=None, beats=None):
    """Beats of a frame holding the given TLP byte strings; count and beats may be forced."""
    body = frame_header(sequence, source, len(tlps) if count is None else count, rng) + b"".join(tlps)
    if beats is None:
        beats = -(-len(body) // BEAT_BYTES)
    body = body[: beats * BEAT_BYTES]
    body += rng.randbytes(beats * BEAT_BYTES - len(body))
    return [body[k * BEAT_BYTES:(k + 1) * BEAT_BYTES] for k in range(beats)]


@dataclass
class ParsedTlp:
    first_unit: int
    units: int
    cls: int


@dataclass
class ParsedFrame:
    sequence: int
    source: int
    count: int
    tlps: list
    malformed: str = ""


def parse_frame(beats):
    """Header and TLP boundaries of a frame, following the interface's frame rules."""
    data = b"".join(beats)
    sequence = data[0] | (data[1] << 8)
    source = data[2] & 0x7
    count = data[3] & 0x3F
    frame = ParsedFrame(sequence, source, count, [])
    total_units = len(beats) * UNITS_PER_BEAT
    if len(beats) > MAX_BEATS:
        frame.malformed = "more than 16 beats"
        return frame
    if count == 0 or count > MAX_TLPS:
        frame.malformed = f"TLP count {count}"
        return frame
    unit = 1
    for _ in range(count):
        if unit >= total_units:
            frame.malformed = "frame ends before the counted TLPs"
            return frame
        first = data[unit * UNIT_BYTES:unit * UNIT_BYTES + 4]
        units = tlp_units(first)
        if unit + units > total_units:
            frame.malformed = "TLP runs past the last beat"
            return frame
        frame.tlps.append(ParsedTlp(unit, units, decode_class(first)))
        unit += units
    if unit < (len(beats) - 1) * UNITS_PER_BEAT:
        frame.malformed = "padding outside the last beat"
    return frame


# Block model

@dataclass
class Slot:
    sequence: int
    tlps: list
    issued: list = field(default_factory=list)
    released: bool = False


@dataclass
class SourceState:
    open: bool = False
    base: int = 0
    slots: dict = field(default_factory=dict)
    grants: list = field(default_factory=lambda: [0, 0, 0])
    unused: list = field(default_factory=lambda: [0, 0, 0])
    quiet: list = field(default_factory=lambda: [IDLE_CYCLES] * 3)
    ack_marked: bool = False


class ReferenceModel:
    """Window, slots, counters, delivery, credits, grants and acknowledgements of the block.

    The crossbar is part of the model at this level: per class it has a capacity, which it returns
    at once, or it holds its credits back, and then only the credits that the block holds can be
    spent. Timing is left out, so the model states what holds whenever the block is idle. Only the
    idle rule of the grants needs time, and the caller passes it with elapse().
    """

    def __init__(self, seed=1):
        self.rng = random.Random(seed)
        self.capacity = [0, 0, 0]
        self.hold = [True, True, True]
        self.reset_core()

    def reset_core(self):
        self.sources = [SourceState() for _ in range(SOURCES)]
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.credits = [0 if self.hold[cls] else self.capacity[cls] for cls in range(3)]
        self.grant_turn = [0, 0, 0]
        self.issued_trace = []

    def set_crossbar(self, cls, hold=None, capacity=None):
        if capacity is not None:
            assert capacity <= CREDIT_LIMIT
            self.capacity[cls] = capacity
        if hold is not None:
            self.hold[cls] = hold
        if not self.hold[cls]:
            self.credits[cls] = self.capacity[cls]

    # Register port

    def empty(self, source):
        return not self.sources[source].slots

    def slot_map(self, source):
        """One bit per slot of the source, set while the slot holds a frame."""
        return sum(1 << (sequence % 4) for sequence in self.sources[source].slots)

    def register_read(self, address):
        if address == REG_IDENTITY:
            return IDENTITY
        if address == REG_STATUS:
            return 1 | (self.credits[0] << 8) | (self.credits[1] << 16) | (self.credits[2] << 24)
        for name, counter_address in COUNTERS:
            if address == counter_address:
                return self.counters[name] & 0xFFFFFFFF
        if 0x100 <= address < 0x180:
            source, offset = (address - 0x100) // 16, (address - 0x100) % 16
            state = self.sources[source]
            if offset == 0:
                return int(state.open)
            if offset == 4:
                return state.base
            if offset == 8:
                return (int(state.open) | (int(self.empty(source)) << 1) | (self.slot_map(source) << 4)
                        | state.grants[NONPOSTED] << 16 | state.grants[COMPLETION] << 24)
        return 0

    def register_write(self, address, value):
        for name, counter_address in COUNTERS:
            if address == counter_address:
                self.counters[name] = value & 0xFFFFFFFF
                return
        if not 0x100 <= address < 0x180:
            return
        source, offset = (address - 0x100) // 16, (address - 0x100) % 16
        state = self.sources[source]
        closed_and_empty = not state.open and self.empty(source)
        if offset == 0 and value & 1 and closed_and_empty:
            state.open = True
            state.grants = [0, 0, 0]
            state.unused = [0, 0, 0]
            state.quiet = [IDLE_CYCLES] * 3
            state.ack_marked = True
        elif offset == 0 and not value & 1 and state.open:
            self.close(source)
        elif offset == 4 and closed_and_empty:
            state.base = value & 0xFFFF

    def close(self, source):
        """Frames handed over before the close still issue; every other frame is discarded."""
        self.release()
        state = self.sources[source]
        state.open = False
        state.ack_marked = False
        for sequence, slot in list(state.slots.items()):
            if not slot.released:
                del state.slots[sequence]
        self.free_closed(source)

    def free_closed(self, source):
        state = self.sources[source]
        for sequence, slot in list(state.slots.items()):
            if len(slot.issued) == len(slot.tlps):
                del state.slots[sequence]
        if not state.slots:
            state.unused = [0, 0, 0]

    # Frame input

    def receive(self, beats, error=False):
        """Verdict of one frame, with the counters and acknowledgement marks it causes."""
        parsed = parse_frame(beats)
        state = self.sources[parsed.source]
        distance = sequence_distance(parsed.sequence, state.base)
        if not state.open:
            verdict = OUTSIDE
        elif distance < WINDOW:
            verdict = DUPLICATE if parsed.sequence in state.slots else ACCEPTED
        elif distance >= HALF_SEQUENCE:
            verdict = BEHIND
            state.ack_marked = True
        else:
            verdict = OUTSIDE
        if verdict == ACCEPTED:
            self.counters["accepted"] += 1
            if error:
                verdict = ERROR
            elif parsed.malformed:
                verdict = MALFORMED
            else:
                state.slots[parsed.sequence] = Slot(parsed.sequence, parsed.tlps)
        if verdict != ACCEPTED:
            self.counters[VERDICT_NAMES[verdict]] += 1
        return verdict, parsed

    # Release and issue

    def release(self):
        """Hand over each open source's complete frames from the base, in sequence order."""
        for state in self.sources:
            if not state.open:
                continue
            for offset in range(WINDOW):
                slot = state.slots.get((state.base + offset) % SEQUENCE_MODULUS)
                if slot is None:
                    break
                slot.released = True

    def stream(self, source):
        """The source's handed-over TLPs in stream order, as (slot, index) pairs."""
        state = self.sources[source]
        ordered = sorted(state.slots.values(), key=lambda slot: sequence_distance(slot.sequence, state.base))
        return [(slot, index) for slot in ordered if slot.released for index in range(len(slot.tlps))]

    def has_credit(self, cls):
        return not self.hold[cls] or self.credits[cls] > 0

    def legal_next(self):
        """Every TLP that may issue now under the ordering rules and the credits."""
        self.release()
        choices = []
        for source in range(SOURCES):
            blocked = set()
            for slot, index in self.stream(source):
                if index in slot.issued:
                    continue
                cls = slot.tlps[index].cls
                if cls not in blocked and POSTED not in blocked and self.has_credit(cls):
                    choices.append((source, slot, index))
                blocked.add(cls)
        return choices

    def issue(self, source, slot, index):
        cls = slot.tlps[index].cls
        if self.hold[cls]:
            self.credits[cls] -= 1
        state = self.sources[source]
        if state.unused[cls] > 0:
            state.unused[cls] -= 1
        state.quiet[cls] = 0
        slot.issued.append(index)
        self.counters["tlps"] += 1
        self.issued_trace.append((source, slot.sequence, index))
        if state.open:
            self.advance(source)
        else:
            self.free_closed(source)

    def advance(self, source):
        state = self.sources[source]
        while True:
            slot = state.slots.get(state.base)
            if slot is None or len(slot.issued) < len(slot.tlps):
                return
            del state.slots[state.base]
            state.base = (state.base + 1) % SEQUENCE_MODULUS
            state.ack_marked = True

    def drain(self, rng=None):
        """Issue TLPs in a legal order, chosen at random, until none can issue."""
        rng = rng or self.rng
        issued = []
        while choices := self.legal_next():
            choice = rng.choice(choices)
            self.issue(*choice)
            issued.append(choice)
        self.allocate_grants()
        return issued

    # Grants

    def elapse(self, cycles):
        """Let cycles pass with nothing issued."""
        for state in self.sources:
            state.quiet = [min(IDLE_CYCLES, quiet + cycles) for quiet in state.quiet]

    def idle(self, source, cls):
        """A source is idle in a class once it has issued nothing of it for IDLE_CYCLES, or since it opened."""
        return self.sources[source].quiet[cls] >= IDLE_CYCLES

    def grant_cap(self, source, cls):
        return IDLE_GRANT_LIMIT if self.idle(source, cls) else GRANT_LIMIT

    def allocate_grants(self):
        """Grant free credits one at a time in rotating order, as the engine does over many cycles.

        A source is granted only while it holds fewer unused grants than its cap. Grants are never taken back,
        so a source that falls idle keeps what it holds above the idle cap.
        """
        for cls in (NONPOSTED, COMPLETION):
            while True:
                free = self.credits[cls] - sum(state.unused[cls] for state in self.sources)
                takers = [s for s in range(SOURCES)
                          if self.sources[s].open and self.sources[s].unused[cls] < self.grant_cap(s, cls)]
                if free <= 0 or not takers:
                    break
                turn = self.grant_turn[cls]
                source = min(takers, key=lambda s: (s - turn) % SOURCES)
                self.grant_turn[cls] = (source + 1) % SOURCES
                state = self.sources[source]
                state.unused[cls] += 1
                state.grants[cls] = (state.grants[cls] + 1) % GRANT_MODULUS
                state.ack_marked = True

    def may_send(self, source, numbers):
        """Whether the sender may send TLPs numbered numbers[cls] (first, count) against the grants."""
        state = self.sources[source]
        for cls in (NONPOSTED, COMPLETION):
            first, count = numbers[cls]
            if count and (state.grants[cls] - (first + count)) % GRANT_MODULUS >= GRANT_MODULUS // 2:
                return False
        return True

    # Acknowledgements

    def acknowledgement(self, source):
        state = self.sources[source]
        return ((state.base - 1) % SEQUENCE_MODULUS, state.grants[NONPOSTED], state.grants[COMPLETION])

    def take_marks(self):
        """The acknowledgements that the marks since the last call send, one per open source."""
        marked = [s for s in range(SOURCES) if self.sources[s].ack_marked and self.sources[s].open]
        for state in self.sources:
            state.ack_marked = False
        return {source: self.acknowledgement(source) for source in marked}


# Ordering rules as a checker

def check_order(streams, trace):
    """Faults of an issue trace against the ordering rules; an empty list means a legal order.

    streams maps each source to its TLPs in stream order, as (name, class) pairs; trace lists the
    names in issue order, lane 0 ahead of lane 1. Every order that the rules leave free is accepted.
    """
    where = {}
    for source, tlps in streams.items():
        for position, (name, cls) in enumerate(tlps):
            where[name] = (source, position, cls)
    issued = set()
    faults = []
    for name in trace:
        if name not in where:
            faults.append(f"{name} belongs to no stream")
            continue
        if name in issued:
            faults.append(f"{name} issued twice")
            continue
        source, position, cls = where[name]
        for earlier, earlier_class in streams[source][:position]:
            if earlier in issued:
                continue
            if earlier_class == cls:
                faults.append(f"{name} passed {earlier} of its own class")
            elif earlier_class == POSTED:
                faults.append(f"{name} passed the posted TLP {earlier}")
        issued.add(name)
    return faults


def missing(streams, trace):
    return [name for tlps in streams.values() for name, _ in tlps if name not in set(trace)]


# Descriptor rate of the boundary tracker

def descriptor_drops(frames, starts_per_beat, depth=32):
    """Frames dropped by a descriptor FIFO of the given depth, for frames sent back to back.

    frames lists, per frame, the number of TLP starts in each beat. The FIFO takes every start of a
    beat and writes starts_per_beat of them per cycle; a frame whose starts would overflow it drops.
    """
    level = 0
    dropped = []
    for number, beats in enumerate(frames):
        lost = False
        for starts in beats:
            if not lost and level + starts > depth:
                lost = True
            if not lost:
                level += starts
            level = max(0, level - starts_per_beat)
        if lost:
            dropped.append(number)
    return dropped
