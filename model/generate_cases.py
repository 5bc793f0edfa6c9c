#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results to tests/cases/, one folder per run."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

from rx_deaggregator_model import (
    ACCEPTED, BEHIND, COMPLETION, COUNTERS, DUPLICATE, ERROR, MALFORMED, NONPOSTED, OUTSIDE, POSTED,
    REG_FRAMES_ACCEPTED, REG_FRAMES_DUPLICATE, REG_FRAMES_ERROR, REG_FRAMES_MALFORMED, REG_FRAMES_OVERFLOW,
    REG_IDENTITY, REG_SOURCE_BASE, REG_SOURCE_CONTROL, REG_SOURCE_STATUS, REG_STATUS, REG_TLPS_ISSUED, SOURCES,
    VERDICT_NAMES, WINDOW,
    ReferenceModel, build_frame, encode_tlp, parse_frame, sequence_distance, source_register, CLASS_NAMES,
)

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "model/generate_cases.py"

# Script operations, numbered as the testbench decodes them
OPERATIONS = {
    "end": 0x00, "open": 0x01, "close": 0x02, "queue": 0x03, "pace": 0x04, "credit": 0x05,
    "capacity": 0x06, "wait_sent": 0x07, "wait_drain": 0x08, "wait_cycles": 0x09, "read_check": 0x0A,
    "write": 0x0B, "core_reset": 0x0C, "txf_reset": 0x0D, "mark_acks": 0x0E, "expect_ack": 0x0F,
    "measure_begin": 0x10, "measure_end": 0x11, "check_ack": 0x12, "check_grants": 0x13,
    "check_counters": 0x14, "wait_tlps": 0x15, "check_waiting": 0x16, "wait_issued": 0x17,
    "retransmit": 0x18, "credit_probe": 0x19, "wait_empty": 0x1A, "check_status": 0x1B,
    "wait_resent": 0x1C, "counter_race": 0x1D, "check_race": 0x1E, "wait_class_issued": 0x1F,
    "report": 0x20, "check_unused": 0x21, "rate_begin": 0x22, "rate_end": 0x23, "txf_period": 0x24,
}

CREDIT_AT_ONCE, CREDIT_HOLD, CREDIT_DELAYED = 0, 1, 2

# Figure numbers of measure_end, named by their lane figure, and of report
FIGURES = ("beat_rate_pct", "single_source_beat_rate_pct", "one_beat_lane_pct", "three_beat_lane_pct",
           "mixed_lane_pct", "four_starts_lane_pct", "paired_classes_lane_pct", "posted_stream_lane_pct",
           "one_unit_lane_pct")
REPORTS = ("frames_overflow",)
RATES = ("busy_source_read_rate",)

# Flags of core_reset and txf_reset
FIRST_CYCLE_ACCESS = 1
REQUEST_DURING_RESET = 2

# Flag of read_check: the value assumes that no frame was lost to descriptor overflow
NO_OVERFLOW = 1

# One source alone at line rate fills 31 lanes in every 32. The limit is one lane below that over a
# 512-cycle window, because the window may cut a frame.
LINE_RATE_PCT = 96.77

ALL_ONES = 0xFFFFFFFF


@dataclass
class Tlp:
    ident: int
    source: int
    cls: int
    first_unit: int
    units: int
    frame: int
    position: int
    deliverable: bool


@dataclass
class Frame:
    index: int
    source: int
    sequence: int
    beat_first: int
    beat_count: int
    tlp_first: int
    tlp_count: int
    ordinal: int
    verdict: int
    deliverable: bool
    error: bool = False
    inject_window: bool = False
    inject_grant: bool = False
    error_noise: bool = False

    def classes(self, case):
        return [case.tlps[self.tlp_first + k].cls for k in range(self.tlp_count)]


class Case:
    """One run: its frames, TLPs, beats and script, kept in step with the reference model."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ReferenceModel(seed)
        self.beats = []
        self.frames = []
        self.tlps = []
        self.script = []
        self.pending = [deque() for _ in range(SOURCES)]
        self.numbers = [[0, 0, 0] for _ in range(SOURCES)]
        self.epoch = [0] * SOURCES
        self.epoch_base = [0] * SOURCES
        self.next_sequence = [0] * SOURCES
        self.tlps_known = True

    # Script

    def emit(self, operation, comment, arg=0, address=0, value=0, extra=0):
        self.script.append((OPERATIONS[operation], arg, address, value & ALL_ONES, extra & ALL_ONES, comment))

    # Frames and TLPs

    def ordinal(self, source, sequence):
        return (self.epoch[source] << 17) | sequence_distance(sequence, self.epoch_base[source])

    def add_frame(self, source, sequence, content, verdict=ACCEPTED, count=None, beats=None,
                  zero_length_last=False, **flags):
        """A frame of fresh TLPs; content lists (class, units) pairs."""
        index = len(self.frames)
        deliverable = verdict == ACCEPTED
        tlp_first = len(self.tlps)
        ordinal = self.ordinal(source, sequence)
        payloads = []
        unit = 1
        for number, (cls, units) in enumerate(content):
            ident = len(self.tlps)
            zero_length = zero_length_last and number == len(content) - 1
            payloads.append(encode_tlp(cls, units, ident, self.rng, zero_length=zero_length))
            self.tlps.append(Tlp(ident, source, cls, unit & 0x3F, units & 0x3F, index,
                                 ordinal * 32 + number, deliverable))
            unit += units
        frame_beats = build_frame(sequence, source, payloads, self.rng, count=count, beats=beats)
        frame = Frame(index, source, sequence, len(self.beats), len(frame_beats), tlp_first, len(content),
                      ordinal, verdict, deliverable, **flags)
        self.beats.extend(frame_beats)
        self.frames.append(frame)
        parsed = parse_frame(frame_beats)
        if deliverable:
            assert not parsed.malformed, parsed.malformed
            assert [(t.first_unit, t.units, t.cls) for t in parsed.tlps] == \
                [(t.first_unit, t.units, t.cls) for t in self.tlps[tlp_first:]]
        if verdict == MALFORMED:
            assert parsed.malformed
        return frame

    def copy_frame(self, original, verdict, **flags):
        """The same beats sent again, or with frame_error, under another verdict."""
        frame = Frame(len(self.frames), original.source, original.sequence, original.beat_first,
                      original.beat_count, original.tlp_first, original.tlp_count, original.ordinal,
                      verdict, False, **flags)
        self.frames.append(frame)
        return frame

    def stream(self, source, count, content, **flags):
        """count frames of source in sequence order from its next sequence number."""
        frames = []
        for _ in range(count):
            sequence = self.next_sequence[source]
            frames.append(self.add_frame(source, sequence, content(self.rng), **flags))
            self.next_sequence[source] = (sequence + 1) & 0xFFFF
        return frames

    # Model side of the sender

    def numbers_for(self, frame):
        counts = [0, 0, 0]
        for cls in frame.classes(self):
            counts[cls] += 1
        return [(self.numbers[frame.source][cls], counts[cls]) for cls in range(3)]

    def may_send(self, frame):
        state = self.model.sources[frame.source]
        if not frame.inject_window and sequence_distance(frame.sequence, state.base) >= WINDOW:
            return False
        return frame.inject_grant or self.model.may_send(frame.source, self.numbers_for(frame))

    def send(self, frame):
        if not frame.inject_grant and frame.verdict == ACCEPTED:
            for cls, (first, count) in enumerate(self.numbers_for(frame)):
                self.numbers[frame.source][cls] = (first + count) % 256
        verdict, _ = self.model.receive(self.beats[frame.beat_first:frame.beat_first + frame.beat_count],
                                        frame.error)
        assert verdict == frame.verdict, \
            f"{self.name}: frame {frame.index} (source {frame.source}, sequence {frame.sequence:#x}) " \
            f"is {VERDICT_NAMES[verdict]}, planned {VERDICT_NAMES[frame.verdict]}"

    def pump(self, drain=True):
        """Send every queued frame that the window and grants let through, draining as needed."""
        self.model.allocate_grants()
        while True:
            progress = False
            for queue in self.pending:
                while queue and self.may_send(queue[0]):
                    self.send(queue.popleft())
                    progress = True
            if not any(self.pending) or not drain:
                return
            if not progress and not self.model.drain():
                return

    # Operations

    def open(self, source, base):
        self.emit("open", f"open source {source} at base {base:#06x}", arg=source, value=base)
        self.model.register_write(source_register(REG_SOURCE_BASE, source), base)
        self.model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
        self.epoch[source] += 1
        self.epoch_base[source] = base
        self.next_sequence[source] = base
        self.numbers[source] = [0, 0, 0]
        self.model.allocate_grants()

    def open_and_expect(self, source, base):
        self.mark_acks(source)
        self.open(source, base)
        self.expect_ack(source, (base - 1) & 0xFFFF)

    def close(self, source):
        self.emit("close", f"close source {source}", arg=source)
        self.model.register_write(source_register(REG_SOURCE_CONTROL, source), 0)
        self.pending[source].clear()

    def capacity(self, cls, value):
        self.emit("capacity", f"crossbar holds {value} {('posted', 'non-posted', 'completion')[cls]} credits",
                  arg=cls, value=value)
        self.model.set_crossbar(cls, capacity=value)

    def credit(self, cls, mode, delay=0, modelled=True):
        name = ("posted", "non-posted", "completion")[cls]
        words = {CREDIT_AT_ONCE: "returned at once", CREDIT_HOLD: "held back",
                 CREDIT_DELAYED: f"returned after {delay} cycles"}[mode]
        self.emit("credit", f"{name} credits {words}", arg=cls, value=mode, extra=delay)
        if modelled:
            self.model.set_crossbar(cls, hold=mode == CREDIT_HOLD)
            self.pump()

    def pace(self, percent, junk=False):
        self.emit("pace", f"beats offered in {percent}% of cycles" + (", junk between beats" if junk else ""),
                  value=percent, extra=int(junk))

    def queue(self, frames):
        frames = list(frames)
        start = 0
        while start < len(frames):
            end = start + 1
            while end < len(frames) and frames[end].index == frames[end - 1].index + 1:
                end += 1
            first = frames[start]
            self.emit("queue", f"queue frames {first.index} to {frames[end - 1].index}",
                      value=first.index, extra=end - start)
            start = end
        for frame in frames:
            self.pending[frame.source].append(frame)
        self.pump()

    def interleave(self, streams):
        """Queue the frames of several streams so that the sender can alternate between them."""
        self.queue(frame for stream in streams for frame in stream)

    def settle(self):
        self.pump()
        self.model.drain()

    def wait_sent(self):
        self.emit("wait_sent", "wait until every queued frame is sent")
        self.settle()
        assert not any(self.pending), f"{self.name}: frames that can never be sent"

    def wait_drain(self):
        self.emit("wait_drain", "wait until every accepted TLP is issued and acknowledged")
        self.pump()
        self.model.drain()
        assert not any(self.pending), f"{self.name}: frames that can never be sent"
        for source, state in enumerate(self.model.sources):
            assert not state.slots, f"{self.name}: source {source} keeps frames that can never issue"

    def wait_cycles(self, cycles):
        self.emit("wait_cycles", f"wait {cycles} cycles", value=cycles)
        self.settle()
        self.model.elapse(cycles)

    def wait_empty(self, source):
        self.emit("wait_empty", f"wait until source {source} is empty", arg=source)
        self.settle()
        assert self.model.empty(source), f"{self.name}: source {source} never empties"

    def read_check(self, address, value, mask=ALL_ONES, comment=None, flags=0):
        self.emit("read_check", comment or f"read {address:#06x}, expect {value:#010x} under {mask:#010x}",
                  arg=flags, address=address, value=value, extra=mask)

    def write(self, address, value, comment=None):
        self.emit("write", comment or f"write {value:#010x} to {address:#06x}", address=address, value=value)
        self.model.register_write(address, value)

    def check_counters(self, include_tlps=True):
        self.emit("check_counters", "counters against the frames sent and TLPs seen")
        for name, address in COUNTERS:
            if name == "tlps" and not (include_tlps and self.tlps_known):
                continue
            self.read_check(address, self.model.counters[name], comment=f"{name} counter",
                            flags=NO_OVERFLOW)

    def check_acks(self):
        for source, state in enumerate(self.model.sources):
            if state.open:
                sequence = self.model.acknowledgement(source)[0]
                self.emit("check_ack", f"last acknowledgement of source {source} is {sequence:#06x}",
                          arg=source, value=sequence)
                self.read_check(source_register(REG_SOURCE_BASE, source), state.base,
                                comment=f"window base of source {source}")

    def check_idle_state(self):
        self.check_acks()
        self.emit("check_status", "credits held equal the crossbar's capacity")
        self.emit("check_grants", "grants cover the free credits, at most 32 unused a source")

    def check_source_status(self, source, slots=None, mask=0x3):
        state = self.model.sources[source]
        value = int(state.open) | (int(self.model.empty(source)) << 1)
        if slots is not None:
            assert slots == len(state.slots), f"{self.name}: source {source} holds {len(state.slots)} frames"
            value |= self.model.slot_map(source) << 4
            mask |= 0xF0
        self.read_check(source_register(REG_SOURCE_STATUS, source), value, mask,
                        comment=f"status of source {source}")

    def mark_acks(self, source):
        self.emit("mark_acks", f"count acknowledgements of source {source} from here", arg=source)

    def expect_ack(self, source, sequence):
        self.emit("expect_ack", f"an acknowledgement of {sequence:#06x} from source {source} follows the mark",
                  arg=source, value=sequence)

    def core_reset(self, low_cycles, phase_ps, flags=0, first_frame=None):
        self.emit("core_reset", f"core reset for {low_cycles} cycles, {phase_ps} ps after an edge",
                  arg=flags, address=first_frame.index if first_frame else 0, value=low_cycles, extra=phase_ps)
        self.model.reset_core()
        for queue in self.pending:
            queue.clear()
        self.tlps_known = True
        if first_frame:
            self.send(first_frame)

    def txf_reset(self, low_cycles, phase_ps, flags=0, first_frame=None):
        self.emit("txf_reset", f"framer reset for {low_cycles} framer cycles, {phase_ps} ps after an edge",
                  arg=flags, address=first_frame.index if first_frame else 0, value=low_cycles, extra=phase_ps)
        if first_frame:
            self.pending[first_frame.source].append(first_frame)
            self.pump()
        self.emit("wait_resent", "every open source is acknowledged again")

    def wait_issued(self, frames, posted_only=False):
        for frame in frames:
            self.emit("wait_issued", f"wait until the {'posted ' if posted_only else ''}TLPs of frame "
                      f"{frame.index} are issued", arg=int(posted_only), value=frame.index)
        self.settle()

    def check_waiting(self, frame, cls):
        self.emit("check_waiting", f"the {('posted', 'non-posted', 'completion')[cls]} TLPs of frame "
                  f"{frame.index} are not issued yet", arg=cls, value=frame.index)

    def measure(self, figure, warmup, cycles, min_input_permille=0, min_lane_pct=0.0):
        self.wait_cycles(warmup)
        self.emit("measure_begin", f"start measuring {FIGURES[figure]}", arg=figure)
        self.wait_cycles(cycles)
        limit = f", at least {min_lane_pct:.2f}" if min_lane_pct else ""
        self.emit("measure_end", f"report {FIGURES[figure]}{limit}", arg=figure, value=min_input_permille,
                  extra=round(100 * min_lane_pct))

    def check_unused(self, source, cls):
        unused = self.model.sources[source].unused[cls]
        self.emit("check_unused", f"source {source} holds {unused} unused {CLASS_NAMES[cls]} grants", arg=source,
                  value=unused, extra=cls)

    def rate(self, rate, source, cls, warmup, cycles, min_per_1000):
        self.wait_cycles(warmup)
        self.emit("rate_begin", f"start counting the {CLASS_NAMES[cls]} TLPs of source {source}", arg=source,
                  value=cls)
        self.wait_cycles(cycles)
        self.emit("rate_end", f"report {RATES[rate]}, at least {min_per_1000} per 1000 cycles", arg=source,
                  value=cls | rate << 16, extra=min_per_1000)

    def txf_period(self, period_ps):
        self.emit("txf_period", f"txf_clk period {period_ps} ps", value=period_ps)

    # Output

    def write_files(self, folder):
        # The testbench's tables (MAX_BEATS, MAX_FRAMES, MAX_TLPS and MAX_STEPS) read no more than
        # these, and drop the rest with no more than a warning. The script ends with one more step.
        for what, count, limit in (("beats", len(self.beats), 8192), ("frames", len(self.frames), 1024),
                                   ("TLPs", len(self.tlps), 8192), ("steps", len(self.script) + 1, 512)):
            if count > limit:
                sys.exit(f"{self.name}: {count} {what}, more than the testbench's {limit}")
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by {GENERATOR} for the run {self.name}; do not edit\n"
        with open(folder / "beats.hex", "w") as out:
            out.write(header)
            for beat in self.beats:
                out.write(beat[::-1].hex() + "\n")
        with open(folder / "frames.hex", "w") as out:
            out.write(header)
            for f in self.frames:
                word = (f.sequence | f.source << 16 | f.error << 19 | f.inject_window << 20
                        | f.inject_grant << 21 | f.deliverable << 22 | f.error_noise << 23 | f.verdict << 24
                        | f.beat_count << 32 | f.beat_first << 40 | f.tlp_first << 64 | f.tlp_count << 88
                        | f.ordinal << 96)
                out.write(f"{word:032x} // {f.index}: source {f.source} sequence {f.sequence:#06x} "
                          f"{VERDICT_NAMES[f.verdict]}\n")
        with open(folder / "tlps.hex", "w") as out:
            out.write(header)
            for t in self.tlps:
                word = (t.position | t.frame << 32 | t.first_unit << 44 | t.units << 50 | t.cls << 56
                        | t.source << 58 | t.deliverable << 61)
                out.write(f"{word:016x}\n")
        self.emit("end", "end of run")
        with open(folder / "script.hex", "w") as out:
            out.write(header)
            for operation, arg, address, value, extra, comment in self.script:
                word = operation | arg << 8 | address << 16 | value << 32 | extra << 64
                out.write(f"{word:024x} // {comment}\n")


# Frame contents

def lanes_partition(rng, lanes, largest):
    sizes = []
    while lanes:
        size = rng.randint(1, min(largest, lanes))
        sizes.append(size)
        lanes -= size
    return sizes


def workload_content(rng):
    """1,984 bytes of TLPs in multiples of 64 bytes, mostly posted writes."""
    content = []
    granted = {NONPOSTED: 0, COMPLETION: 0}
    for lanes in lanes_partition(rng, 31, 8):
        roll = rng.random()
        cls = POSTED if roll < 0.7 else NONPOSTED if roll < 0.85 else COMPLETION
        if cls != POSTED and granted[cls] == 4:
            cls = POSTED
        if cls == NONPOSTED:
            lanes = min(lanes, 2)
        if cls != POSTED:
            granted[cls] += 1
        content.append((cls, 2 * lanes))
    padding = 31 - sum(units for _, units in content) // 2
    content.extend((POSTED, 2) for _ in range(padding))
    rng.shuffle(content)
    return content


def posted_content(units_list):
    return lambda rng: [(POSTED, units) for units in units_list]


def one_beat_content(rng):
    return rng.choice(([(POSTED, 2)], [(POSTED, 1), (POSTED, 1)], [(POSTED, 3)], [(POSTED, 1), (POSTED, 2)]))


def three_beat_content(rng):
    """Nine or ten units, so that the issue bus has room to spare at one beat per cycle."""
    layouts = ([4, 4, 2], [2, 2, 2, 2, 2], [4, 2, 2, 1], [6, 4], [2, 2, 4, 1])
    content = [(POSTED, units) for units in rng.choice(layouts)]
    if rng.random() < 0.3:
        content[-1] = (COMPLETION, content[-1][1])
    return content


def mixed_content(rng):
    return [(rng.choice((POSTED, POSTED, POSTED, NONPOSTED, COMPLETION)), rng.choice((1, 2, 3, 4)))
            for _ in range(rng.randint(1, 6))]


def four_start_content(rng):
    classes = [POSTED] * 32
    for slot in rng.sample(range(32), 4):
        classes[slot] = rng.choice((NONPOSTED, COMPLETION))
    return [(cls, 1) for cls in classes]


def full_posted_content(rng):
    return [(POSTED, 2)] * 31


def reads_among_writes(rng):
    """31 TLPs of 64 bytes: a read first, often a second at a random place, and posted writes.

    A read that starts its frame continues no earlier TLP, so only the lane choice's order between request and
    posted heads decides how long it waits behind the posted writes queued after it.
    """
    classes = [NONPOSTED] + [POSTED] * 30
    if rng.random() < 0.5:
        classes[rng.randrange(1, 31)] = NONPOSTED
    return [(cls, 2) for cls in classes]


def paired_class_content(rng):
    """31 TLPs of 64 bytes with non-posted and completion pairs at even places, so release takes 16 cycles."""
    classes = [POSTED] * 31
    places = rng.sample(range(0, 30, 2), rng.randint(1, 4))
    for place in places:
        cls = rng.choice((NONPOSTED, COMPLETION))
        classes[place] = classes[place + 1] = cls
    return [(cls, 2) for cls in classes]


# Runs

def workload():
    case = Case("workload", 1)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    bases = [0x0010, 0x2000, 0x4321, 0x6000, 0x8000, 0xA5A0, 0xC000, 0xFFF8]
    for source in range(SOURCES):
        case.open_and_expect(source, bases[source])
    case.pace(100)
    case.interleave(case.stream(source, 20, workload_content) for source in range(SOURCES))
    case.measure(0, 300, 2048, min_lane_pct=95)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()

    for source in range(1, SOURCES):
        case.close(source)
        case.wait_empty(source)
    case.queue(case.stream(0, 48, workload_content))
    case.measure(1, 150, 512, min_lane_pct=LINE_RATE_PCT)
    case.wait_drain()
    case.check_counters()

    case.queue(case.stream(0, 48, paired_class_content))
    case.measure(6, 150, 512, min_lane_pct=LINE_RATE_PCT)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def short_frames():
    case = Case("short_frames", 2)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    for source in range(SOURCES):
        case.open_and_expect(source, 0x1000 * source + 0x0FFE)
    case.pace(100)
    case.interleave(case.stream(source, 40, one_beat_content) for source in range(SOURCES))
    case.measure(2, 48, 200, min_input_permille=700)
    case.wait_drain()
    case.check_counters()

    case.interleave(case.stream(source, 16, three_beat_content) for source in range(SOURCES))
    case.measure(3, 48, 256, min_input_permille=850)
    case.wait_drain()
    case.check_counters()

    def one_or_three(rng):
        return one_beat_content(rng) if rng.random() < 0.5 else three_beat_content(rng)

    case.interleave(case.stream(source, 24, one_or_three) for source in range(SOURCES))
    case.measure(4, 48, 200, min_input_permille=750)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def nonposted_hold():
    case = Case("nonposted_hold", 3)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 160)
    case.capacity(COMPLETION, 128)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.credit(NONPOSTED, CREDIT_HOLD)
    for source, base in ((0, 0x0100), (1, 0x7FFE), (2, 0x0200)):
        case.open_and_expect(source, base)
    case.pace(100)

    reads = case.stream(1, 4, lambda rng: [(NONPOSTED, 1)] * 32, inject_grant=True)
    blocked = case.stream(2, 1, lambda rng: [(NONPOSTED, 1)] + [(POSTED, 2)] * 6, inject_grant=True)
    behind = case.stream(2, 3, posted_content([2, 4, 2]))
    passing = case.stream(0, 12, full_posted_content)
    case.interleave([reads, blocked + behind, passing])
    case.wait_sent()
    case.wait_issued(blocked + behind, posted_only=True)
    case.wait_issued(passing)
    case.wait_cycles(64)
    for frame in reads + blocked:
        case.check_waiting(frame, NONPOSTED)
    case.check_source_status(1, slots=4)
    case.check_source_status(2, slots=4)
    case.check_acks()
    case.check_counters()

    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.wait_drain()
    case.check_counters()
    case.check_acks()

    def granted_reads(rng):
        return [(POSTED, 2), (NONPOSTED, 1), (NONPOSTED, 1), (POSTED, 4)]

    case.interleave([case.stream(1, 4, granted_reads), case.stream(2, 4, granted_reads),
                     case.stream(0, 4, granted_reads)])
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()

    # Completion backlog
    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_HOLD)
    case.core_reset(4, 300)
    for source, base in ((3, 0x0400), (4, 0x9000), (5, 0x0500)):
        case.open_and_expect(source, base)
    completions = [case.stream(source, 4, lambda rng: [(COMPLETION, 1)] * 32, inject_grant=True)
                   for source in (3, 4)]
    held = case.stream(5, 1, lambda rng: [(COMPLETION, 1)] + [(POSTED, 2)] * 6, inject_grant=True)
    after = case.stream(5, 3, posted_content([2, 4, 2]))
    case.interleave(completions + [held + after])
    case.wait_sent()
    case.wait_issued(held + after, posted_only=True)
    case.wait_cycles(64)
    for frame in completions[0] + completions[1] + held:
        case.check_waiting(frame, COMPLETION)
    case.check_source_status(3, slots=4)
    case.check_source_status(4, slots=4)
    case.check_acks()
    case.check_counters()

    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.wait_drain()
    case.check_counters()
    case.check_acks()
    case.interleave([case.stream(3, 4, mixed_content), case.stream(4, 4, mixed_content),
                     case.stream(5, 4, mixed_content)])
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def posted_hold():
    case = Case("posted_hold", 4)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_HOLD)
    for source in range(6):
        case.open_and_expect(source, 0x3FFE + 0x1111 * source)
    case.pace(100)

    def posted_frames(rng):
        return [(POSTED, rng.choice((1, 2, 4, 6))) for _ in range(rng.randint(1, 5))]

    def requests_ahead(rng):
        return [(NONPOSTED, 1), (COMPLETION, 2), (NONPOSTED, 2)] + posted_frames(rng)

    # One source only, because the block may hold a request behind another source's earlier posted write
    case.queue(case.stream(4, 1, requests_ahead, inject_grant=True))
    case.wait_sent()
    case.wait_cycles(100)
    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.emit("wait_class_issued", "reads ahead of the held writes issue", arg=NONPOSTED)
    case.emit("wait_class_issued", "completions ahead of the held writes issue", arg=COMPLETION)
    case.interleave(case.stream(source, 10, posted_frames) for source in range(4))
    case.wait_cycles(600)
    for source in range(4):
        case.check_source_status(source, slots=4)
    case.check_acks()
    case.check_counters()

    case.credit(POSTED, CREDIT_AT_ONCE)
    case.wait_drain()
    case.check_counters()
    case.interleave(case.stream(source, 8, mixed_content) for source in range(6))
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def resets():
    case = Case("resets", 5)
    case.capacity(POSTED, 96)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    traffic = list(range(7))
    bases = [0x0100 * (source + 1) for source in traffic]
    outside_sequence = [0]

    def outside_frame():
        frame = case.add_frame(7, outside_sequence[0], [(POSTED, 1)], verdict=OUTSIDE, inject_window=True,
                               inject_grant=True)
        outside_sequence[0] += 1
        return frame

    def reopen(step):
        for source in traffic:
            bases[source] = (bases[source] + step) & 0xFFFF
            case.open_and_expect(source, bases[source])

    def after_core_reset():
        for source in range(SOURCES):
            case.read_check(source_register(REG_SOURCE_CONTROL, source), 0, comment=f"source {source} closed")
            case.read_check(source_register(REG_SOURCE_BASE, source), 0, comment=f"source {source} base")
            case.check_source_status(source, slots=0, mask=0xFFFFFFFF)
        case.check_counters()
        case.emit("check_status", "credits held equal the crossbar's capacity")

    for source in traffic:
        case.open_and_expect(source, bases[source])
    case.pace(100)
    case.interleave(case.stream(source, 12, mixed_content) for source in traffic)
    case.wait_cycles(400)
    case.core_reset(8, 370, FIRST_CYCLE_ACCESS, outside_frame())
    after_core_reset()

    reopen(0x40)
    case.interleave(case.stream(source, 12, mixed_content) for source in traffic)
    case.wait_cycles(300)
    case.txf_reset(6, 500, FIRST_CYCLE_ACCESS, outside_frame())
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()

    for low, phase, flags in ((3, 100, REQUEST_DURING_RESET), (4, 550, FIRST_CYCLE_ACCESS), (5, 900, 0)):
        case.interleave(case.stream(source, 3, mixed_content) for source in traffic)
        case.wait_cycles(60 + phase // 10)
        case.core_reset(low, phase, flags, outside_frame() if flags & FIRST_CYCLE_ACCESS else None)
        after_core_reset()
        reopen(0x20)

    for low, phase in ((3, 200), (4, 700), (8, 1100)):
        case.interleave(case.stream(source, 4, mixed_content) for source in traffic)
        case.wait_cycles(40 + phase // 20)
        case.txf_reset(low, phase)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def counter_resets():
    """Core resets that cut runs of counted one-beat frames, one kind of frame to a run.

    The pin falls after the cycle's falling edge, so the sender's last beat is a first beat that the
    block takes two cycles before the reset's first synchronized cycle, and its counter event is raised
    in the cycle before it. Every counter reads zero after the reset all the same. Each run is longer
    than the wait before the reset, so the sender is still in it when the pin falls.
    """
    case = Case("counter_resets", 16)
    case.capacity(POSTED, 96)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    traffic = list(range(7))
    bases = [0x0100 * (source + 1) for source in traffic]
    outside_sequence = [0]

    def outside_frame():
        frame = case.add_frame(7, outside_sequence[0], [(POSTED, 1)], verdict=OUTSIDE, inject_window=True,
                               inject_grant=True)
        outside_sequence[0] = (outside_sequence[0] + 1) & 0xFFFF
        return frame

    def reopen():
        for source in traffic:
            bases[source] = (bases[source] + 0x20) & 0xFFFF
            case.open_and_expect(source, bases[source])

    def after_core_reset():
        for source in range(SOURCES):
            case.read_check(source_register(REG_SOURCE_CONTROL, source), 0, comment=f"source {source} closed")
            case.read_check(source_register(REG_SOURCE_BASE, source), 0, comment=f"source {source} base")
            case.check_source_status(source, slots=0, mask=0xFFFFFFFF)
        case.check_counters()
        case.emit("check_status", "credits held equal the crossbar's capacity")

    def cut(runs, phase):
        case.interleave(runs)
        case.wait_cycles(12)
        case.core_reset(4, phase)
        after_core_reset()
        reopen()

    def in_window(verdict, content, **flags):
        return [[case.add_frame(source, (bases[source] + k) & 0xFFFF, content, verdict=verdict, **flags)
                 for k in range(WINDOW)] for source in traffic]

    for source in traffic:
        case.open_and_expect(source, bases[source])
    case.pace(100)
    one_unit = [(POSTED, 1)]
    # Accepted at their start, then dropped on frame_error: FRAMES_ACCEPTED and FRAMES_ERROR
    cut(in_window(ERROR, one_unit, error=True), 600)
    # No TLP counted: FRAMES_ACCEPTED and FRAMES_MALFORMED
    cut(in_window(MALFORMED, [], count=0), 700)
    # Behind the window of an open source: FRAMES_BEHIND
    cut([[case.add_frame(0, (bases[0] - 1 - k) & 0xFFFF, one_unit, verdict=BEHIND, inject_window=True,
                         inject_grant=True) for k in range(32)]], 800)
    # For a closed source: FRAMES_OUTSIDE
    cut([[outside_frame() for _ in range(32)]], 650)
    # Copies of frames that hold their slots, since no posted credit comes: FRAMES_DUPLICATE
    case.credit(POSTED, CREDIT_HOLD)
    case.core_reset(4, 300)
    after_core_reset()
    reopen()
    held = case.stream(0, WINDOW, posted_content([1]))
    case.queue(held)
    case.wait_sent()
    case.wait_cycles(24)
    case.check_source_status(0, slots=WINDOW)
    cut([[case.copy_frame(held[k % WINDOW], DUPLICATE, inject_window=True, inject_grant=True)
          for k in range(32)]], 750)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.interleave(case.stream(source, 3, mixed_content) for source in traffic)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


# Runs that the sign-off configurations give as an extra bench, beside design.json's twelve, the
# most that design.json may hold; written and checked with RUNS
EXTRA_RUNS = (counter_resets,)


def credit_start():
    case = Case("credit_start", 6)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.capacity(cls, 255)
        case.credit(cls, CREDIT_HOLD)
    case.emit("credit_probe", "offer credits while credit_ready is low, then 3, 2 and 1 in its first cycle")
    case.core_reset(6, 250)
    for cls, count in ((POSTED, 3), (NONPOSTED, 2), (COMPLETION, 1)):
        case.model.credits[cls] = count
    case.read_check(REG_STATUS, 0x01020301, comment="only the credits of the first ready cycle count")

    case.open_and_expect(0, 0x0500)
    case.pace(100)
    three = case.stream(0, 1, posted_content([2, 1, 4]))
    case.queue(three)
    case.wait_issued(three)
    case.read_check(REG_STATUS, 0x01020001, comment="three posted credits spent")
    starved = case.stream(0, 1, posted_content([2]))
    case.queue(starved)
    case.wait_cycles(100)
    case.check_waiting(starved[0], POSTED)

    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    case.queue(case.stream(0, 8, mixed_content))
    case.wait_drain()
    case.read_check(REG_STATUS, 0xFFFFFF01, comment="every counter holds 255 credits")
    case.check_counters()
    case.check_idle_state()

    # Grant burst
    for cls in (NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_HOLD)
    case.core_reset(4, 400)
    for source in range(1, SOURCES):
        case.open_and_expect(source, 0x2000 * source + 0x0FFF)
    for cls in (NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    case.wait_cycles(400)
    case.check_idle_state()
    return case


def window():
    case = Case("window", 7)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.capacity(cls, 64)
    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.credit(POSTED, CREDIT_HOLD)
    case.open_and_expect(2, 0xFFFC)
    case.open_and_expect(3, 0x0100)
    case.pace(70, junk=True)

    g0 = case.add_frame(2, 0xFFFC, [(POSTED, 2), (POSTED, 5)])
    g1 = case.add_frame(2, 0xFFFD, [(POSTED, 1), (POSTED, 8), (POSTED, 2)], error_noise=True)
    g2 = case.add_frame(2, 0xFFFE, [(POSTED, 3), (POSTED, 3)])
    g3 = case.add_frame(2, 0xFFFF, [(POSTED, 1)] * 32)
    error_copy = case.copy_frame(g2, ERROR, error=True)
    malformed = [
        case.add_frame(2, 0xFFFE, [], verdict=MALFORMED, count=0),
        case.add_frame(2, 0xFFFE, [(POSTED, 1)] * 33, verdict=MALFORMED),
        case.add_frame(2, 0xFFFE, [(POSTED, 2), (POSTED, 2), (POSTED, 10)], verdict=MALFORMED, beats=2),
        case.add_frame(2, 0xFFFE, [(POSTED, 2), (POSTED, 3), (POSTED, 2)], verdict=MALFORMED, count=4),
        case.add_frame(2, 0xFFFE, [(POSTED, 16)] * 4, verdict=MALFORMED),
        case.add_frame(2, 0xFFFE, [(POSTED, 2)], verdict=MALFORMED, beats=3),
        case.add_frame(2, 0xFFFE, [(POSTED, 2), (POSTED, 1)], verdict=MALFORMED, zero_length_last=True, beats=2),
    ]
    duplicate = case.copy_frame(g1, DUPLICATE, inject_window=True, inject_grant=True)
    ahead = case.add_frame(2, 0x0000, [(POSTED, 2)], verdict=OUTSIDE, inject_window=True)
    far_ahead = case.add_frame(2, 0x4000, [(POSTED, 2)], verdict=OUTSIDE, inject_window=True)
    closed = case.add_frame(6, 0x0000, [(POSTED, 2)], verdict=OUTSIDE, inject_window=True)
    exact = case.add_frame(3, 0x0100, [(POSTED, 7), (POSTED, 8)], error_noise=True)
    exact_duplicate = case.copy_frame(exact, DUPLICATE, inject_window=True, inject_grant=True)
    case.queue([g0, g1])
    for frame in [error_copy] + malformed:
        case.queue([frame])
        case.wait_sent()
        case.wait_cycles(24)
        for address in (REG_FRAMES_ACCEPTED, REG_FRAMES_ERROR, REG_FRAMES_MALFORMED, REG_FRAMES_DUPLICATE):
            case.read_check(address, case.model.register_read(address),
                            comment=f"counter {address:#06x} after frame {frame.index}")
    case.queue([g2, g3, duplicate, ahead, far_ahead])
    case.queue([closed, exact, exact_duplicate])
    case.wait_sent()
    case.wait_cycles(50)
    case.check_source_status(2, slots=4)
    case.check_source_status(3, slots=1)
    case.check_counters()

    case.credit(POSTED, CREDIT_AT_ONCE)
    case.wait_drain()
    case.check_acks()
    case.check_counters()

    case.mark_acks(2)
    case.queue([case.copy_frame(g2, BEHIND, inject_window=True, inject_grant=True)])
    case.expect_ack(2, 0xFFFF)
    case.next_sequence[2] = 0x0000
    case.next_sequence[3] = 0x0101
    case.queue(case.stream(2, 8, mixed_content))
    case.queue(case.stream(3, 6, mixed_content))
    case.wait_drain()
    case.check_acks()

    base = case.model.sources[2].base
    case.mark_acks(2)
    oldest_behind = (base - 0x8000) & 0xFFFF
    case.queue([case.add_frame(2, oldest_behind, [(POSTED, 2)], verdict=BEHIND, inject_window=True)])
    case.expect_ack(2, (base - 1) & 0xFFFF)
    case.queue([case.add_frame(2, (base + 0x7FFF) & 0xFFFF, [(POSTED, 2)], verdict=OUTSIDE,
                               inject_window=True)])
    case.queue(case.stream(2, 4, mixed_content))
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def registers():
    case = Case("registers", 8)
    case.capacity(POSTED, 64)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    case.read_check(REG_IDENTITY, 0x52584431, comment="identity")
    case.write(REG_IDENTITY, 0, comment="identity is read-only")
    case.read_check(REG_IDENTITY, 0x52584431, comment="identity unchanged")
    case.emit("check_status", "credits held equal the crossbar's capacity")
    for address in (0x0001, 0x0008, 0x000C, 0x00FC, 0x010C, 0x0180, 0x01FC, 0x0202, 0x0220, 0x0300,
                    0x1000, 0x8000, 0xFFFC):
        case.write(address, ALL_ONES, comment=f"write to unlisted {address:#06x} is ignored")
        case.read_check(address, 0, comment=f"unlisted {address:#06x} reads zero")
    case.check_counters()

    for source in range(SOURCES):
        case.check_source_status(source, slots=0, mask=0xFFFFFFFF)
        case.write(source_register(REG_SOURCE_BASE, source), 0xABC00000 | (0x1234 + 0x1111 * source))
        case.read_check(source_register(REG_SOURCE_BASE, source), (0x1234 + 0x1111 * source) & 0xFFFF,
                        comment=f"base of closed source {source} takes bits 15:0")
        case.write(source_register(REG_SOURCE_CONTROL, source), 2, comment="bit 0 clear on a closed source")
        case.read_check(source_register(REG_SOURCE_CONTROL, source), 0)
    for source in range(SOURCES):
        base = (0x1234 + 0x1111 * source) & 0xFFFF
        case.mark_acks(source)
        case.emit("open", f"the testbench takes source {source} as open at {base:#06x}", arg=source,
                  value=base, extra=1)
        case.write(source_register(REG_SOURCE_CONTROL, source), 1, comment=f"open source {source}")
        case.expect_ack(source, (base - 1) & 0xFFFF)
        case.epoch[source] += 1
        case.epoch_base[source] = case.next_sequence[source] = base
        case.read_check(source_register(REG_SOURCE_CONTROL, source), 1)
        case.check_source_status(source, slots=0)
        case.write(source_register(REG_SOURCE_BASE, source), 0x5555, comment="base of an open source is kept")
        case.read_check(source_register(REG_SOURCE_BASE, source), (0x1234 + 0x1111 * source) & 0xFFFF)
        case.write(source_register(REG_SOURCE_CONTROL, source), 1, comment="opening an open source")
        case.read_check(source_register(REG_SOURCE_CONTROL, source), 1)
    case.model.allocate_grants()
    case.pace(80)
    case.interleave(case.stream(source, 3, mixed_content) for source in range(SOURCES))
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()

    for name, address in COUNTERS:
        value = 0xA5A50000 | address
        case.write(address, value, comment=f"load the {name} counter")
        case.read_check(address, value, comment=f"{name} counter holds the written value")
    case.write(REG_FRAMES_ACCEPTED, ALL_ONES, comment="accepted counter one below the wrap")
    case.write(REG_TLPS_ISSUED, 0xFFFFFFFE, comment="TLP counter two below the wrap")
    case.queue(case.stream(3, 1, posted_content([1, 2, 3])))
    case.wait_drain()
    case.read_check(REG_FRAMES_ACCEPTED, 0, comment="accepted counter wraps to zero")
    case.read_check(REG_TLPS_ISSUED, 1, comment="TLP counter wraps through zero")
    for name, address in COUNTERS:
        case.write(address, 0, comment=f"clear the {name} counter")

    case.credit(POSTED, CREDIT_HOLD)
    case.core_reset(4, 250)
    case.open_and_expect(4, 0x0040)
    held = case.stream(4, 3, posted_content([2, 2]))
    case.queue(held)
    case.wait_sent()
    case.wait_cycles(100)
    case.close(4)
    case.read_check(source_register(REG_SOURCE_STATUS, 4), 0, 0x3, comment="closed but not empty")
    case.write(source_register(REG_SOURCE_BASE, 4), 0x0999, comment="base write while not empty is ignored")
    case.read_check(source_register(REG_SOURCE_BASE, 4), 0x0040)
    case.write(source_register(REG_SOURCE_CONTROL, 4), 1, comment="open while not empty is ignored")
    case.read_check(source_register(REG_SOURCE_CONTROL, 4), 0)
    case.queue([case.add_frame(4, 0x0043, [(POSTED, 2)], verdict=OUTSIDE, inject_window=True)])
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.wait_issued(held)
    case.wait_empty(4)
    case.check_source_status(4, slots=0, mask=0xF3)
    case.read_check(source_register(REG_SOURCE_BASE, 4), 0x0040, comment="no window advance after a close")
    case.open_and_expect(4, 0x0777)
    case.queue(case.stream(4, 3, mixed_content))
    case.wait_drain()
    case.check_counters()

    case.open_and_expect(5, 0x0100)
    case.pace(100)
    case.interleave(case.stream(source, 6, workload_content) for source in (4, 5))
    case.wait_cycles(80)
    case.emit("counter_race", "load the TLP counter while TLPs issue", address=REG_TLPS_ISSUED, value=0x10000)
    case.wait_drain()
    case.emit("check_race", "the TLP counter took the write and every later TLP", address=REG_TLPS_ISSUED)
    case.tlps_known = False
    case.check_counters()
    case.check_idle_state()
    return case


def review_a():
    case = Case("review_a", 9)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 72)
    case.capacity(COMPLETION, 64)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.credit(NONPOSTED, CREDIT_DELAYED, delay=200)
    for source in range(3):
        case.open_and_expect(source, 0x0C00 + source)
    case.pace(100)

    def reads_first(rng):
        return [(NONPOSTED, 1)] + [(POSTED, 2)] * rng.randint(3, 6) + [(NONPOSTED, 1)]

    def mostly_posted(rng):
        return [(POSTED, rng.choice((2, 4)))] * rng.randint(4, 8)

    readers = case.stream(0, 16, reads_first)
    writers = [case.stream(source, 24, mostly_posted) for source in (1, 2)]
    case.interleave([readers] + writers)
    posted = sum(cls == POSTED for stream in writers for frame in stream for cls in frame.classes(case))
    case.emit("wait_tlps", "posted TLPs keep flowing while reads wait for grants", arg=POSTED,
              value=posted * 3 // 4)
    case.credit(NONPOSTED, CREDIT_HOLD, modelled=False)
    case.wait_cycles(200)
    case.emit("wait_class_issued", "every read sent against a grant issues with no credit returned",
              arg=NONPOSTED)
    case.credit(NONPOSTED, CREDIT_DELAYED, delay=200)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def review_b():
    case = Case("review_b", 10)
    case.capacity(POSTED, 64)
    case.capacity(NONPOSTED, 200)
    case.capacity(COMPLETION, 64)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.credit(NONPOSTED, CREDIT_HOLD)
    case.open_and_expect(4, 100)
    case.open_and_expect(5, 0x0300)
    case.pace(100)

    filler = case.stream(5, 4, lambda rng: [(NONPOSTED, 1)] * 32, inject_grant=True)
    first = case.stream(4, 1, lambda rng: [(POSTED, 2), (NONPOSTED, 1)], inject_grant=True)
    rest = case.stream(4, 3, posted_content([2, 3]))
    case.queue(filler)
    case.wait_sent()
    case.queue(first + rest)
    case.wait_sent()
    case.wait_issued(first + rest, posted_only=True)
    case.wait_cycles(300)
    case.check_waiting(first[0], NONPOSTED)
    case.check_source_status(4, slots=4, mask=0xF3)
    case.check_acks()
    case.queue([case.add_frame(4, 104, [(POSTED, 2)], verdict=OUTSIDE, inject_window=True)])
    case.wait_sent()
    case.check_counters()

    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.wait_drain()
    case.check_acks()
    case.queue(case.stream(4, 6, mixed_content))
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def review_e():
    case = Case("review_e", 11)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.capacity(cls, 64)
    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.credit(POSTED, CREDIT_HOLD)
    case.open_and_expect(3, 0x0000)
    case.open_and_expect(6, 0x0000)
    case.pace(100)

    stale = [case.add_frame(3, sequence, [(POSTED, 2), (POSTED, 3)]) for sequence in (1, 2)]
    for frame in stale:
        frame.deliverable = False
        for tlp in case.tlps[frame.tlp_first:frame.tlp_first + frame.tlp_count]:
            tlp.deliverable = False
    case.queue(stale)
    case.queue(case.stream(6, 2, posted_content([2])))
    case.wait_sent()
    case.wait_cycles(50)
    case.check_source_status(3, slots=2)
    case.close(3)
    case.wait_empty(3)
    case.check_source_status(3, slots=0, mask=0xF3)
    case.write(source_register(REG_SOURCE_BASE, 3), 0, comment="base of source 3 back to zero")
    case.open_and_expect(3, 0x0000)
    fresh = case.stream(3, 8, mixed_content)
    case.queue(fresh)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.wait_drain()
    case.check_acks()
    case.check_counters()

    case.credit(POSTED, CREDIT_HOLD)
    case.core_reset(5, 600)
    case.open_and_expect(3, 0x0020)
    case.open_and_expect(6, 0x0020)
    queued = case.stream(3, 3, posted_content([2, 2, 1]))
    case.queue(queued)
    case.wait_sent()
    case.wait_cycles(100)
    case.close(3)
    case.check_source_status(3, mask=0x3)
    case.write(source_register(REG_SOURCE_BASE, 3), 0x0000, comment="ignored while source 3 drains")
    case.read_check(source_register(REG_SOURCE_BASE, 3), 0x0020)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.wait_issued(queued)
    case.wait_empty(3)
    case.read_check(source_register(REG_SOURCE_BASE, 3), 0x0020, comment="no window advance after a close")
    case.write(source_register(REG_SOURCE_BASE, 3), 0x0000)
    case.open_and_expect(3, 0x0000)
    case.queue(case.stream(3, 4, mixed_content))
    case.queue(case.stream(6, 4, mixed_content))
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def four_starts():
    case = Case("four_starts", 12)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    for source in range(SOURCES):
        case.open_and_expect(source, 0x0400 * source)
    case.pace(100)
    case.interleave(case.stream(source, 12, four_start_content) for source in range(SOURCES))
    case.measure(5, 100, 512)
    case.wait_drain()
    case.emit("report", "report the frames lost to descriptor overflow", arg=REPORTS.index("frames_overflow"),
              address=REG_FRAMES_OVERFLOW)
    case.check_counters()
    case.check_idle_state()
    return case


def posted_stream():
    case = Case("posted_stream", 13)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    case.credit(NONPOSTED, CREDIT_AT_ONCE)
    case.credit(COMPLETION, CREDIT_AT_ONCE)
    case.credit(POSTED, CREDIT_HOLD)
    for source in range(SOURCES):
        case.open_and_expect(source, 0x0200 * source + 0x0100)
    case.pace(100)

    # Posted credits held back at first fill the posted queue and every window, so that posted writes stand
    # ready behind each read of source 0 once the credits return
    readers = case.stream(0, 12, reads_among_writes)
    writers = [case.stream(source, 12, full_posted_content) for source in range(1, SOURCES)]
    case.interleave([readers] + writers)
    case.wait_cycles(300)
    case.credit(POSTED, CREDIT_AT_ONCE)
    case.measure(7, 100, 1024, min_lane_pct=95)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def idle_grants():
    case = Case("idle_grants", 14)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 64)
    case.capacity(COMPLETION, 64)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    for source in range(SOURCES):
        case.open_and_expect(source, 0x1000 * source + 0x0800)
    case.wait_cycles(200)
    case.check_idle_state()
    for source in range(SOURCES):
        case.check_unused(source, NONPOSTED)
    case.pace(100)

    def reads(count):
        return lambda rng: [(NONPOSTED, 1)] * count

    # Source 0 starts from the idle reserve, then reads 16 at a time while sources 1 to 7 stay open and idle
    case.queue(case.stream(0, 2, reads(4)) + case.stream(0, 40, reads(16)))
    case.rate(0, 0, NONPOSTED, 300, 1000, 350)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()

    # Falling idle takes no grant back
    case.wait_cycles(1100)
    for source in range(SOURCES):
        case.check_unused(source, NONPOSTED)

    # Spend every grant with credits held back, wait less than the window, then more
    for quiet in (700, 1100):
        case.credit(NONPOSTED, CREDIT_HOLD)
        case.queue(case.stream(0, 9, reads(4)))
        case.wait_drain()
        case.check_unused(0, NONPOSTED)
        case.wait_cycles(quiet)
        case.credit(NONPOSTED, CREDIT_AT_ONCE)
        case.wait_cycles(100)
        for source in range(SOURCES):
            case.check_unused(source, NONPOSTED)

    case.queue(case.stream(0, 1, reads(4)))
    case.wait_drain()
    case.check_unused(0, NONPOSTED)
    case.check_counters()
    case.check_idle_state()
    return case


def one_unit_stream():
    case = Case("one_unit_stream", 15)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)
    case.open_and_expect(0, 0x0E00)
    case.pace(100)

    # A frame of 32 one-unit TLPs takes 9 beats in and 16 out, so the issue bus sets the rate, less about one
    # beat per frame change (94%). The run asks for 90%. A realigner that waits a cycle before it starts the row
    # of a TLP behind a shared row falls to 67%.
    case.queue(case.stream(0, 24, lambda rng: [(POSTED, 1)] * 32))
    case.measure(8, 100, 256, min_lane_pct=90)
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    return case


def slow_framer():
    case = Case("slow_framer", 16)
    case.capacity(POSTED, 128)
    case.capacity(NONPOSTED, 255)
    case.capacity(COMPLETION, 255)
    for cls in (POSTED, NONPOSTED, COMPLETION):
        case.credit(cls, CREDIT_AT_ONCE)

    # With txf_clk at a tenth of its rate the ack FIFO stays full, and its read pointer passes every value
    # while the write side waits on it. Three sources keep the rotation from lining up with the eight entries,
    # so an entry overwritten too early shows as an acknowledgement that goes back.
    case.txf_period(12800)
    for source in range(3):
        case.open_and_expect(source, 0x0100 * (source + 1))
    case.pace(100)
    case.interleave(case.stream(source, 8, one_beat_content) for source in range(3))
    case.wait_drain()
    case.check_counters()
    case.check_idle_state()
    case.txf_period(1280)
    case.wait_cycles(100)
    return case


RUNS = (workload, short_frames, nonposted_hold, posted_hold, resets, credit_start, window, registers,
        review_a, review_b, review_e, four_starts, posted_stream, idle_grants, one_unit_stream, slow_framer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    chosen = [run for run in RUNS + EXTRA_RUNS if not arguments.runs or run.__name__ in arguments.runs]
    for run in chosen:
        case = run()
        case.write_files(arguments.out / case.name)
        print(f"{case.name}: {len(case.frames)} frames, {len(case.tlps)} TLPs, {len(case.beats)} beats, "
              f"{len(case.script)} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
