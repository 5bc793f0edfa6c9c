"""Self-test of the reference model and the case generator: python3 -m unittest discover model"""

import itertools
import random
import tempfile
import unittest
from pathlib import Path

import generate_cases
from rx_deaggregator_model import (
    ACCEPTED, BEHIND, COMPLETION, DUPLICATE, ERROR, GRANT_LIMIT, IDLE_CYCLES, IDLE_GRANT_LIMIT, MALFORMED, NONPOSTED, OUTSIDE,
    POSTED, SOURCES,
    REG_SOURCE_BASE, REG_SOURCE_CONTROL, REG_SOURCE_STATUS, ReferenceModel, build_frame, check_order,
    descriptor_drops, encode_tlp, missing, parse_frame, source_register, tlp_class, tlp_units,
)


def first_doubleword(fmt, tlp_type, length=0, digest=0):
    return bytes([(fmt << 5) | tlp_type, 0, (digest << 7) | (length >> 8), length & 0xFF])


def frame(sequence, source, content, rng, **forced):
    tlps = [encode_tlp(cls, units, 0, rng) for cls, units in content]
    return build_frame(sequence, source, tlps, rng, **forced)


def opened(base=0, source=0):
    model = ReferenceModel()
    model.register_write(source_register(REG_SOURCE_BASE, source), base)
    model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
    return model


class TlpHeaders(unittest.TestCase):

    def test_classes(self):
        self.assertEqual(tlp_class(0b010, 0b00000), POSTED)
        self.assertEqual(tlp_class(0b011, 0b00000), POSTED)
        self.assertEqual(tlp_class(0b001, 0b10100), POSTED)
        self.assertEqual(tlp_class(0b011, 0b10010), POSTED)
        self.assertEqual(tlp_class(0b000, 0b00000), NONPOSTED)
        self.assertEqual(tlp_class(0b010, 0b00100), NONPOSTED)
        self.assertEqual(tlp_class(0b011, 0b01110), NONPOSTED)
        self.assertEqual(tlp_class(0b000, 0b01010), COMPLETION)
        self.assertEqual(tlp_class(0b010, 0b01011), COMPLETION)

    def test_sizes(self):
        self.assertEqual(tlp_units(first_doubleword(0b000, 0b00000, length=1000)), 1)
        self.assertEqual(tlp_units(first_doubleword(0b010, 0b00000, length=5)), 1)
        self.assertEqual(tlp_units(first_doubleword(0b010, 0b00000, length=6)), 2)
        self.assertEqual(tlp_units(first_doubleword(0b011, 0b00000, length=4, digest=1)), 2)
        self.assertEqual(tlp_units(first_doubleword(0b010, 0b00000, length=0)), 129)

    def test_encoder_round_trip(self):
        rng = random.Random(3)
        for cls in (POSTED, NONPOSTED, COMPLETION):
            for units in range(1, 64):
                tlp = encode_tlp(cls, units, 0x1234, rng)
                self.assertEqual(len(tlp), 32 * units)
                self.assertEqual(tlp_units(tlp), units)
                self.assertEqual(tlp_class(tlp[0] >> 5, tlp[0] & 0x1F), cls)
                self.assertEqual(int.from_bytes(tlp[4:8], "little"), 0x1234)


class Frames(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(5)

    def test_well_formed(self):
        parsed = parse_frame(frame(7, 3, [(POSTED, 2), (NONPOSTED, 1), (COMPLETION, 4)], self.rng))
        self.assertEqual((parsed.sequence, parsed.source, parsed.count, parsed.malformed), (7, 3, 3, ""))
        self.assertEqual([(t.first_unit, t.units, t.cls) for t in parsed.tlps],
                         [(1, 2, POSTED), (3, 1, NONPOSTED), (4, 4, COMPLETION)])

    def test_boundaries_that_are_legal(self):
        self.assertFalse(parse_frame(frame(0, 0, [(POSTED, 1)] * 32, self.rng)).malformed)
        self.assertFalse(parse_frame(frame(0, 0, [(POSTED, 63)], self.rng)).malformed)
        self.assertFalse(parse_frame(frame(0, 0, [(POSTED, 3)], self.rng, beats=2)).malformed)

    def test_malformed(self):
        cases = {
            "TLP count 0": frame(0, 0, [], self.rng, count=0),
            "TLP count 33": frame(0, 0, [(POSTED, 1)] * 33, self.rng),
            "TLP runs past the last beat": frame(0, 0, [(POSTED, 2), (POSTED, 9)], self.rng, beats=2),
            "frame ends before the counted TLPs": frame(0, 0, [(POSTED, 3), (POSTED, 4)], self.rng, count=3),
            "more than 16 beats": frame(0, 0, [(POSTED, 16)] * 4, self.rng),
            "padding outside the last beat": frame(0, 0, [(POSTED, 2)], self.rng, beats=3),
        }
        for reason, beats in cases.items():
            self.assertEqual(parse_frame(beats).malformed, reason)


class Window(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(7)

    def send(self, model, sequence, source=0, error=False, content=((POSTED, 2),)):
        return model.receive(frame(sequence, source, list(content), self.rng), error)[0]

    def test_verdicts_across_the_wrap(self):
        model = opened(base=0xFFFE)
        self.assertEqual(self.send(model, 0xFFFE), ACCEPTED)
        self.assertEqual(self.send(model, 0x0001), ACCEPTED)
        self.assertEqual(self.send(model, 0x0001), DUPLICATE)
        self.assertEqual(self.send(model, 0x0002), OUTSIDE)
        self.assertEqual(self.send(model, 0x7FFD), OUTSIDE)
        self.assertEqual(self.send(model, 0x7FFE), BEHIND)
        self.assertEqual(self.send(model, 0xFFFD), BEHIND)
        self.assertEqual(self.send(model, 0x0000, source=1), OUTSIDE)
        self.assertEqual(model.counters["accepted"], 2)
        self.assertEqual(model.counters["duplicate"], 1)
        self.assertEqual(model.counters["outside"], 3)
        self.assertEqual(model.counters["behind"], 2)

    def test_dropped_after_acceptance_frees_the_slot(self):
        model = opened(base=10)
        self.assertEqual(self.send(model, 10, error=True), ERROR)
        self.assertEqual(model.receive(frame(10, 0, [], self.rng, count=0))[0], MALFORMED)
        self.assertEqual(self.send(model, 10), ACCEPTED)
        self.assertEqual((model.counters["accepted"], model.counters["error"], model.counters["malformed"]), (3, 1, 1))

    def test_base_moves_only_when_every_tlp_issued(self):
        model = opened(base=100)
        model.set_crossbar(POSTED, hold=True)
        model.credits[POSTED] = 1
        model.set_crossbar(NONPOSTED, hold=False, capacity=8)
        self.send(model, 100, content=[(POSTED, 1), (POSTED, 1)])
        self.send(model, 101, content=[(NONPOSTED, 1)])
        model.take_marks()
        model.drain()
        self.assertEqual(model.acknowledgement(0)[0], 99)
        self.assertEqual(model.register_read(source_register(REG_SOURCE_STATUS, 0)) >> 4 & 0xF, 0b0011)
        model.set_crossbar(POSTED, hold=False, capacity=8)
        model.drain()
        self.assertEqual(model.acknowledgement(0)[0], 101)
        self.assertIn(0, model.take_marks())

    def test_behind_marks_the_acknowledgement(self):
        model = opened(base=5)
        model.take_marks()
        self.assertEqual(self.send(model, 4), BEHIND)
        self.assertEqual(model.take_marks(), {0: (4, 0, 0)})

    def test_close_discards_frames_not_handed_over(self):
        model = opened(base=0)
        model.set_crossbar(POSTED, hold=True)
        self.send(model, 1)
        self.send(model, 2)
        model.register_write(source_register(REG_SOURCE_CONTROL, 0), 0)
        self.assertTrue(model.empty(0))
        model.register_write(source_register(REG_SOURCE_BASE, 0), 0x40)
        self.assertEqual(model.register_read(source_register(REG_SOURCE_BASE, 0)), 0x40)

    def test_close_keeps_frames_handed_over(self):
        model = opened(base=0)
        model.set_crossbar(POSTED, hold=True)
        self.send(model, 0)
        model.register_write(source_register(REG_SOURCE_CONTROL, 0), 0)
        self.assertFalse(model.empty(0))
        model.register_write(source_register(REG_SOURCE_BASE, 0), 0x40)
        model.register_write(source_register(REG_SOURCE_CONTROL, 0), 1)
        self.assertEqual(model.register_read(source_register(REG_SOURCE_CONTROL, 0)), 0)
        model.set_crossbar(POSTED, hold=False, capacity=4)
        model.drain()
        self.assertTrue(model.empty(0))
        self.assertEqual(model.register_read(source_register(REG_SOURCE_BASE, 0)), 0)


class Grants(unittest.TestCase):

    def test_grants_cover_free_credits(self):
        model = ReferenceModel()
        for source in range(3):
            model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
            for cls in (NONPOSTED, COMPLETION):
                model.sources[source].quiet[cls] = 0
        model.set_crossbar(NONPOSTED, hold=False, capacity=40)
        model.set_crossbar(COMPLETION, hold=False, capacity=200)
        model.allocate_grants()
        self.assertEqual(sum(state.unused[NONPOSTED] for state in model.sources), 40)
        self.assertEqual([state.unused[COMPLETION] for state in model.sources[:3]], [32, 32, 32])

    def test_idle_sources_hold_the_reserve(self):
        model = ReferenceModel()
        for source in range(SOURCES):
            model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
        model.set_crossbar(NONPOSTED, hold=True, capacity=64)
        model.credits[NONPOSTED] = 64
        model.allocate_grants()
        self.assertEqual([state.unused[NONPOSTED] for state in model.sources], [IDLE_GRANT_LIMIT] * SOURCES)

        # A read of source 0 issues, which makes it active, and the free credits go to it
        rng = random.Random(4)
        model.receive(frame(0, 0, [(NONPOSTED, 1)], rng))
        model.drain()
        self.assertFalse(model.idle(0, NONPOSTED))
        self.assertTrue(model.idle(0, COMPLETION))
        self.assertEqual(model.sources[0].unused[NONPOSTED], GRANT_LIMIT)
        self.assertEqual(model.sources[0].grants[NONPOSTED], GRANT_LIMIT + 1)

        # Falling idle keeps the grants held, and gives no more
        model.elapse(IDLE_CYCLES - 1)
        self.assertFalse(model.idle(0, NONPOSTED))
        model.elapse(1)
        self.assertTrue(model.idle(0, NONPOSTED))
        model.credits[NONPOSTED] = 80
        model.allocate_grants()
        self.assertEqual(model.sources[0].unused[NONPOSTED], GRANT_LIMIT)
        self.assertEqual(model.sources[0].grants[NONPOSTED], GRANT_LIMIT + 1)

    def test_idle_grants_keep_a_busy_source_going(self):
        """Seven idle sources and a busy one share 64 credits; the busy one never waits for a grant."""
        rng = random.Random(6)
        model = ReferenceModel()
        for source in range(SOURCES):
            model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
        model.set_crossbar(NONPOSTED, hold=False, capacity=64)
        model.allocate_grants()
        sent = 0
        for sequence in range(40):
            numbers = [(0, 0), (sent, 4), (0, 0)]
            self.assertTrue(model.may_send(0, numbers), f"frame {sequence} waits for grants")
            model.receive(frame(sequence, 0, [(NONPOSTED, 1)] * 4, rng))
            sent += 4
            model.drain()
        self.assertEqual(sum(model.sources[source].unused[NONPOSTED] for source in range(1, SOURCES)),
                         7 * IDLE_GRANT_LIMIT)


class Ordering(unittest.TestCase):

    streams = {0: [("p0", POSTED), ("n0", NONPOSTED), ("c0", COMPLETION), ("p1", POSTED), ("n1", NONPOSTED)],
               1: [("q0", POSTED), ("m0", NONPOSTED)]}

    def test_every_order_the_rules_leave_free_is_accepted(self):
        for trace in (["p0", "n0", "c0", "p1", "n1", "q0", "m0"],
                      ["q0", "p0", "c0", "m0", "n0", "p1", "n1"],
                      ["p0", "c0", "n0", "q0", "p1", "m0", "n1"]):
            self.assertEqual(check_order(self.streams, trace), [])

    def test_forbidden_orders_are_caught(self):
        self.assertIn("n0 passed the posted TLP p0", check_order(self.streams, ["n0", "p0"]))
        self.assertIn("n1 passed n0 of its own class", check_order(self.streams, ["p0", "c0", "p1", "n1"]))
        self.assertIn("n1 passed the posted TLP p1", check_order(self.streams, ["p0", "n0", "c0", "n1"]))
        self.assertIn("p0 issued twice", check_order(self.streams, ["p0", "p0"]))
        self.assertEqual(missing(self.streams, ["p0", "n0"]), ["c0", "p1", "n1", "q0", "m0"])

    def test_model_drains_in_legal_orders(self):
        rng = random.Random(11)
        for seed in range(20):
            model = ReferenceModel(seed)
            model.set_crossbar(POSTED, hold=False, capacity=64)
            model.set_crossbar(NONPOSTED, hold=False, capacity=64)
            model.set_crossbar(COMPLETION, hold=False, capacity=64)
            streams = {}
            for source in range(3):
                model.register_write(source_register(REG_SOURCE_CONTROL, source), 1)
                streams[source] = []
                for sequence in range(3):
                    content = [(rng.choice((POSTED, NONPOSTED, COMPLETION)), 1) for _ in range(rng.randint(1, 5))]
                    model.receive(frame(sequence, source, content, rng))
                    streams[source] += [((source, sequence, k), cls) for k, (cls, _) in enumerate(content)]
            model.drain()
            self.assertEqual(check_order(streams, model.issued_trace), [])
            self.assertEqual(missing(streams, model.issued_trace), [])

    def test_posted_pass_a_read_without_credit(self):
        model = opened(base=0)
        model.set_crossbar(POSTED, hold=False, capacity=64)
        rng = random.Random(2)
        model.receive(frame(0, 0, [(NONPOSTED, 1)] + [(POSTED, 1)] * 20, rng))
        issued = model.drain()
        self.assertEqual(len(issued), 20)
        self.assertEqual(model.acknowledgement(0)[0], 0xFFFF)


class DescriptorRate(unittest.TestCase):

    def test_four_starts_per_beat(self):
        frames = [[3] + [4] * 7 + [1]] * 20
        self.assertEqual(descriptor_drops(frames, 4), [])
        self.assertTrue(descriptor_drops(frames, 2))
        self.assertTrue(descriptor_drops(frames, 3))


class Contents(unittest.TestCase):

    def test_paired_classes_release_in_sixteen_cycles(self):
        rng = random.Random(5)
        for _ in range(200):
            content = generate_cases.paired_class_content(rng)
            self.assertEqual(sum(units for _, units in content), 62)
            runs = [len(list(group)) for _, group in itertools.groupby(cls for cls, _ in content)]
            self.assertEqual(sum((run + 1) // 2 for run in runs), 16)


class Cases(unittest.TestCase):

    def test_committed_cases_match_the_generator(self):
        committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            for run in generate_cases.RUNS + generate_cases.EXTRA_RUNS:
                case = run()
                case.write_files(Path(folder) / case.name)
                for name in ("beats.hex", "frames.hex", "tlps.hex", "script.hex"):
                    fresh = (Path(folder) / case.name / name).read_text()
                    self.assertEqual(fresh, (committed / case.name / name).read_text(), f"{case.name}/{name}")


if __name__ == "__main__":
    unittest.main()
