# ----------------------------------------------------------------------------
# test_dpd_model.py : worked and hand-computed cases of the model
# ----------------------------------------------------------------------------
import os
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as dm


def unity_set(taps=((4096, 0),)):
    gains = [[0] * dm.ENTRIES for _ in range(dm.STORE_TAPS)]
    for tap, (gain_i, gain_q) in enumerate(taps):
        gains[tap] = [dm.gain_word(gain_i, gain_q)] * dm.ENTRIES
    return gains


def fetch_beat_data(gains, entry):
    data = 0
    for tap in range(dm.STORE_TAPS):
        data |= gains[tap][entry] << (28 * tap)
    return data


# ============================================================================
# Envelope index
# ============================================================================

class EnvelopeIndex(unittest.TestCase):

    def test_worked_values(self):
        table = [
            ((0, 0), 0, 0),
            ((4096, 0), 16777216, 1),
            ((16384, 0), 268435456, 16),
            ((23170, 23170), 1073697800, 63),
            ((32767, 0), 1073676289, 63),
            ((23169, 0), 536802561, 31),
            ((-32768, -32768), 2147483648, 63),
        ]
        for (sample_i, sample_q), power, index in table:
            self.assertEqual(sample_i * sample_i + sample_q * sample_q, power)
            self.assertEqual(dm.envelope_index(sample_i, sample_q), index)

    def test_boundaries(self):
        self.assertEqual(dm.envelope_index(4095, 0), 0)
        self.assertEqual(dm.envelope_index(0, -4096), 1)
        self.assertEqual(dm.envelope_index(8192, 0), 4)
        self.assertEqual(dm.envelope_index(8191, 0), 3)
        self.assertEqual(dm.envelope_index(-32768, 0), 63)
        self.assertEqual(dm.envelope_index(32767, 32767), 63)

    def test_every_entry_on_the_circle(self):
        seen = set()
        for amplitude in range(0, 32768, 64):
            seen.add(dm.envelope_index(amplitude, 0))
        seen.add(dm.envelope_index(32767, 0))
        self.assertEqual(seen, set(range(64)))


# ============================================================================
# Blend, multiply, round
# ============================================================================

class Arithmetic(unittest.TestCase):

    def test_weights(self):
        self.assertEqual([dm.blend_weight(k, 3) for k in range(12)],
                         [3, 6, 9, 12, 15, 18, 21, 24, 27, 30, 32, 32])
        self.assertEqual(dm.blend_weight(30, 1), 31)
        self.assertEqual(dm.blend_weight(31, 1), 32)
        self.assertEqual(dm.blend_weight(0, 32), 32)
        self.assertEqual(dm.blend_weight(0, 0), 32)
        self.assertEqual(dm.blend_weight(0, 63), 32)

    def test_blend_gain(self):
        old = dm.gain_word(1000, -1000)
        new = dm.gain_word(3000, 1000)
        self.assertEqual(dm.gain_parts(dm.blend_gain(old, new, 16)), (2000, 0))
        self.assertEqual(dm.gain_parts(dm.blend_gain(old, new, 1)), (1062, -938))
        self.assertEqual(dm.gain_parts(dm.blend_gain(new, old, 1)), (2937, 937))
        self.assertEqual(dm.blend_gain(old, new, 32), new)
        self.assertEqual(dm.gain_parts(dm.blend_gain(dm.gain_word(-8192, 8191),
                                                     dm.gain_word(8191, -8192), 31)),
                         (7679, -7681))

    def test_round_saturate(self):
        cases = [(2047, 0), (2048, 1), (-2048, 0), (-2049, -1), (6143, 1), (6144, 2),
                 (32767 * 4096 + 2047, 32767), (32767 * 4096 + 2048, 32767),
                 (1 << 40, 32767), (-(1 << 40), -32768), (-32768 * 4096 - 2048, -32768)]
        for total, expected in cases:
            self.assertEqual(dm.round_part(total), expected)
        self.assertEqual(dm.round_saturate(2047, -2049), 0xFFFF0000)

    def test_multiply(self):
        sample = dm.sample_word(1000, -2000)
        self.assertEqual(dm.multiply(sample, dm.gain_word(0, 4096)), (8192000, 4096000))
        self.assertEqual(dm.multiply(sample, dm.gain_word(4096, 0)), (4096000, -8192000))
        self.assertEqual(dm.multiply(dm.sample_word(-32768, -32768), dm.gain_word(-8192, -8192)),
                         (0, 2 * 32768 * 8192))


# ============================================================================
# Lane
# ============================================================================

class Lane(unittest.TestCase):

    def lane_with(self, gains, beam=1, step=0, taps=4):
        lane = dm.LaneModel(taps)
        lane.load_idle(gains, beam, step)
        return lane

    def test_zero_until_first_accepted_tag(self):
        lane = dm.LaneModel()
        self.assertEqual(lane.push_slot(True, dm.sample_word(1000, 0)), (True, 0))
        self.assertEqual(lane.push_slot(True, dm.sample_word(1000, 0), True, 2), (True, 0))
        self.assertEqual(lane.refused_count, 1)
        lane.load_idle(unity_set(), 2, 5)
        self.assertEqual(lane.push_slot(True, dm.sample_word(1000, -7), True, 2),
                         (True, dm.sample_word(1000, -7)))
        self.assertEqual(lane.blend_done_count, 1)
        self.assertTrue(lane.free())

    def test_two_taps(self):
        lane = self.lane_with(unity_set(((4096, 0), (2048, 0))))
        lane.push_slot(True, dm.sample_word(301, 0), True, 1)
        self.assertEqual(lane.push_slot(True, dm.sample_word(1000, 0)),
                         (True, dm.sample_word(1151, 0)))

    def test_empty_slots(self):
        lane = self.lane_with(unity_set(((4096, 0), (4096, 0))))
        lane.push_slot(True, dm.sample_word(100, 200), True, 1)
        self.assertEqual(lane.push_slot(False, dm.sample_word(5, 5)), (False, 0))
        self.assertEqual(lane.push_slot(True, dm.sample_word(7, 0)), (True, dm.sample_word(7, 0)))

    def test_saturation(self):
        lane = self.lane_with(unity_set(((4096, 4096), (4096, 0))))
        lane.push_slot(True, dm.sample_word(30000, 0), True, 1)
        self.assertEqual(lane.push_slot(True, dm.sample_word(30000, 0)),
                         (True, dm.sample_word(32767, 30000)))
        self.assertEqual(lane.push_slot(True, dm.sample_word(-30000, -30000)),
                         (True, dm.sample_word(30000, -32768)))

    def test_index_of_each_tap(self):
        gains = [[0] * 64 for _ in range(4)]
        gains[0] = [dm.gain_word(64 * entry, 0) for entry in range(64)]
        gains[1] = [dm.gain_word(0, 64 * entry) for entry in range(64)]
        lane = self.lane_with(gains)
        lane.push_slot(True, dm.sample_word(16384, 0), True, 1)
        valid, result = lane.push_slot(True, dm.sample_word(4096, 0))
        self.assertEqual(dm.sample_parts(result), (64, 4096))

    def test_blend_step_three(self):
        lane = self.lane_with(unity_set())
        lane.push_slot(True, dm.sample_word(4096, 0), True, 1)
        lane.load_idle(unity_set(((0, 0),)), 2, 3)
        outputs = [lane.push_slot(True, dm.sample_word(4096, 0), k == 0, 2)[1] for k in range(12)]
        self.assertEqual([dm.sample_parts(y)[0] for y in outputs],
                         [4096 - 128 * w for w in [3, 6, 9, 12, 15, 18, 21, 24, 27, 30, 32, 32]])
        self.assertEqual(lane.blend_done_count, 2)

    def test_blend_counts_empty_slots(self):
        lane = self.lane_with(unity_set())
        lane.push_slot(True, dm.sample_word(4096, 0), True, 1)
        lane.load_idle(unity_set(((0, 0),)), 2, 8)
        lane.push_slot(True, dm.sample_word(4096, 0), True, 2)
        lane.push_slot(False)
        self.assertEqual(lane.push_slot(True, dm.sample_word(4096, 0)),
                         (True, dm.sample_word(4096 - 128 * 24, 0)))

    def test_tag_during_blend(self):
        lane = self.lane_with(unity_set())
        lane.push_slot(True, dm.sample_word(4096, 0), True, 1)
        lane.load_idle(unity_set(((0, 0),)), 2, 1)
        lane.push_slot(True, dm.sample_word(4096, 0), True, 2)
        lane.push_slot(True, dm.sample_word(4096, 0), True, 2)
        self.assertTrue(lane.last_tag.refused)
        self.assertEqual(lane.push_slot(True, dm.sample_word(4096, 0)),
                         (True, dm.sample_word(4096 - 128 * 3, 0)))
        self.assertFalse(lane.free())

    def test_refusal_during_fetch(self):
        gains = unity_set(((0, 4096),))
        lane = self.lane_with(unity_set())
        lane.push_slot(True, 0, True, 1)
        lane.start_fetch(4, 0)
        for entry in range(10):
            lane.write_beat(entry, fetch_beat_data(gains, entry))
        lane.push_slot(True, 0, True, 4)
        for entry in range(10, 64):
            lane.write_beat(entry, fetch_beat_data(gains, entry))
        self.assertFalse(lane.ready)
        self.assertTrue(lane.free())
        lane.push_slot(True, 0, True, 4)
        self.assertEqual(lane.push_slot(True, dm.sample_word(5, 0)), (True, dm.sample_word(5, 0)))
        lane.start_fetch(4, 0)
        for entry in reversed(range(64)):
            lane.write_beat(entry, fetch_beat_data(gains, entry))
        self.assertTrue(lane.ready)
        lane.push_slot(True, 0, True, 4)
        self.assertEqual(lane.push_slot(True, dm.sample_word(5, 0)), (True, dm.sample_word(0, 5)))
        self.assertEqual((lane.accepted_count, lane.refused_count), (2, 2))

    def test_wrong_beam_clears_ready(self):
        lane = self.lane_with(unity_set(), beam=3)
        lane.push_slot(True, 0, True, 4)
        self.assertFalse(lane.ready)
        self.assertEqual(lane.refused_beams, [4])
        lane.push_slot(True, 0, True, 3)
        self.assertTrue(lane.last_tag.refused)

    def test_disable(self):
        lane = self.lane_with(unity_set())
        lane.push_slot(True, dm.sample_word(9, 9), True, 1)
        lane.load_idle(unity_set(((0, 4096),)), 3, 4)
        lane.disable_lane()
        self.assertFalse(lane.ready)
        self.assertTrue(lane.free())
        self.assertEqual(lane.push_slot(True, dm.sample_word(9, 9)), (True, 0))
        lane.push_slot(True, dm.sample_word(9, 9), True, 3)
        self.assertTrue(lane.last_tag.refused)
        lane.load_idle(unity_set(((0, 4096),)), 3, 4)
        self.assertEqual(lane.push_slot(True, dm.sample_word(9, 0), True, 3),
                         (True, dm.sample_word(0, 9)))
        self.assertEqual(lane.blend_done_count, 2)

    def test_fetch_across_disable(self):
        lane = self.lane_with(unity_set())
        lane.push_slot(True, 0, True, 1)
        gains = unity_set(((-4096, 0),))
        lane.start_fetch(2, 9)
        for entry in range(30):
            lane.write_beat(entry, fetch_beat_data(gains, entry))
        lane.disable_lane()
        for entry in range(30, 64):
            lane.write_beat(entry, fetch_beat_data(gains, entry))
        self.assertFalse(lane.ready)
        self.assertTrue(lane.free())
        self.assertEqual(lane.push_slot(True, dm.sample_word(7, 0), True, 2), (True, 0))
        self.assertTrue(lane.last_tag.refused)
        lane.start_fetch(2, 9)
        for entry in range(64):
            lane.write_beat(entry, fetch_beat_data(gains, entry))
        self.assertTrue(lane.ready)
        self.assertEqual(lane.push_slot(True, dm.sample_word(7, 0), True, 2),
                         (True, dm.sample_word(-7, 0)))

    def test_reset(self):
        lane = self.lane_with(unity_set())
        lane.push_slot(True, dm.sample_word(9, 9), True, 1)
        lane.reset()
        self.assertEqual(lane.push_slot(True, dm.sample_word(9, 9)), (True, 0))
        lane.load_idle(unity_set(((4096, 0), (4096, 0))), 2, 7)
        self.assertEqual(lane.push_slot(True, dm.sample_word(3, 0), True, 2),
                         (True, dm.sample_word(12, 9)))


# ============================================================================
# Link, phase, sequencer, telemetry
# ============================================================================

class Link(unittest.TestCase):

    def test_pairing(self):
        link = dm.LinkModel()
        link.record(100, True, 0x11111111)
        link.record(101, False, 0)
        self.assertEqual(link.word(115), (True, 0x11111111))
        self.assertEqual(link.word(116), (False, 0))
        link.record(102, True, 0x22222222)
        self.assertEqual(link.word(116), (True, 0x22222222 << 32))

    def test_phase(self):
        phase = dm.PhaseModel()
        self.assertFalse(phase.sample(0, True))
        self.assertFalse(phase.sample(1, False))
        self.assertTrue(phase.sample(2, True))
        self.assertTrue(phase.link_edge(7))
        self.assertFalse(phase.link_edge(8))
        self.assertFalse(phase.link_edge(5))
        phase.sample(3, False)
        phase.sample(131, True)
        self.assertEqual(phase.phase_errors, 1)
        phase.rearm(140)
        phase.sample(141, False)
        self.assertFalse(phase.sample(150, True))
        phase.sample(151, False)
        self.assertTrue(phase.sample(171, True))
        self.assertTrue(phase.link_edge(176))


class Sequencer(unittest.TestCase):

    def periodic(self):
        sequencer = dm.SequencerModel()
        for entry in range(8):
            sequencer.schedule[entry] = dm.schedule_word(10 + entry, entry, 3, entry == 7)
        return sequencer

    def test_walk(self):
        sequencer = self.periodic()
        chosen = [sequencer.choose()]
        for _ in range(9):
            sequencer.accepted()
            chosen.append(sequencer.choose())
        self.assertEqual(chosen, [0, 1, 2, 3, 4, 5, 6, 7, 0, 1])

    def test_missing_tag(self):
        sequencer = self.periodic()
        for _ in range(3):
            sequencer.choose()
            sequencer.accepted()
        self.assertEqual(sequencer.choose(), 3)
        sequencer.refused(4)
        self.assertEqual(sequencer.choose(), 5)

    def test_repeated_tag(self):
        sequencer = self.periodic()
        sequencer.choose()
        sequencer.accepted()
        self.assertEqual(sequencer.choose(), 1)
        sequencer.refused(0)
        self.assertEqual(sequencer.choose(), 1)

    def test_no_match(self):
        sequencer = dm.SequencerModel()
        for entry in range(40):
            sequencer.schedule[entry] = dm.schedule_word(entry, 1, 0)
        sequencer.schedule[36] = dm.schedule_word(36, 5, 0)
        sequencer.choose()
        sequencer.accepted()
        self.assertEqual(sequencer.choose(), 1)
        sequencer.refused(5)
        self.assertEqual(sequencer.choose(), 1)
        sequencer.refused(5)
        sequencer.last_fetched = 4
        self.assertEqual(sequencer.choose(), 37)


class Telemetry(unittest.TestCase):

    def test_fields(self):
        report = (1 << 42) | (17 << 36) | (2 << 34) | (45 << 28) | dm.gain_word(-5, 6)
        self.assertEqual(dm.report_fields(report),
                         {"value": dm.gain_word(-5, 6), "entry": 45, "tap": 2, "set": 17, "op": 1})

    def test_add_saturates(self):
        field = dm.gain_word(8000, -8000)
        self.assertEqual(dm.gain_parts(dm.report_apply(field, dm.gain_word(500, -500))), (8191, -8192))
        self.assertEqual(dm.gain_parts(dm.report_apply(field, dm.gain_word(-500, 500))), (7500, -7500))

    def test_write(self):
        report = (1 << 42) | dm.gain_word(-1, 1)
        self.assertEqual(dm.report_apply(dm.gain_word(77, 77), report), dm.gain_word(-1, 1))

    def test_entry(self):
        entry = (0xAAAAAAA << 84) | (0x5555555 << 56) | 0x1234567
        report = (2 << 34) | dm.gain_word(1, 1)
        updated = dm.report_apply_entry(entry, report)
        self.assertEqual((updated >> 56) & 0xFFFFFFF, dm.report_apply(0x5555555, report))
        self.assertEqual(updated & ~(0xFFFFFFF << 56), entry & ~(0xFFFFFFF << 56))

    def test_store_mapping(self):
        self.assertEqual((dm.store_bank(37), dm.store_row(5, 37)), (5, 22))
        self.assertEqual((dm.store_bank(63), dm.store_row(63, 63)), (15, 255))


if __name__ == "__main__":
    unittest.main()
