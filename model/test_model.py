import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chaffinch_model as model


def single_stave_words(stave, sample_i, subband=1):
    """Beam words of snapshot 0 with one non-zero sample, all beams broadside."""
    samples = [[(0, 0)] * model.SUBBANDS for _ in range(model.STAVES)]
    samples[stave][subband] = (sample_i, 0)
    chip = model.Chaffinch()
    chip.write_snapshot(0, model.stave_words_from_samples(samples))
    return chip.process(0, average_shift=0)


class SingleStaveCheck:
    """Hand-worked beam words of one sample I = 2047, Q = 0 at phase 0 (sin 3, cos 1023).

    y = ((2047 x 1023) >> 10, (-2047 x 3) >> 10) = (2045, -6), a = (255, -1).
    Inside the overlap a = b, so the products are (1, 0, 1, 1), g = 255,
    S = (255, 0), P = 2, amplitude isqrt(512) = 22, coherence 255 >> 2 = 63.
    Below stave 24 b = 0, so pp = 0, g = 0, S = 0 (phase 284), P = 1,
    amplitude 16.
    """

    overlap_word = 22 << 18 | 0 << 8 | 63
    subaperture_a_word = 16 << 18 | 284 << 8 | 0

    @staticmethod
    def assert_words(words, expected):
        assert len(words) == model.BEAMS
        for beam, word in enumerate(words):
            assert word == expected, f"beam {beam}: {word:08x}, expected {expected:08x}"


class SineTable(unittest.TestCase):
    def test_endpoints(self):
        self.assertEqual(model.SINE[0], 3)
        self.assertEqual(model.SINE[255], 1023)
        self.assertEqual(len(model.SINE), 256)

    def test_monotonic(self):
        self.assertTrue(all(low <= high for low, high in zip(model.SINE, model.SINE[1:])))

    def test_quadrant_symmetry(self):
        for phase in range(4096):
            sine, cosine = model.sine_cosine(phase)
            opposite = model.sine_cosine((phase + 2048) % 4096)
            quarter = model.sine_cosine((phase + 1024) % 4096)
            self.assertEqual(opposite, (-sine, -cosine))
            self.assertEqual(quarter[0], cosine)
            self.assertLessEqual(abs(sine * sine + cosine * cosine - 1023 * 1023), 2 * 1023)

    def test_axes(self):
        self.assertEqual(model.sine_cosine(0), (3, 1023))
        self.assertEqual(model.sine_cosine(1024), (1023, -3))
        self.assertEqual(model.sine_cosine(2048), (-3, -1023))
        self.assertEqual(model.sine_cosine(3072), (-1023, 3))


class BeamTable(unittest.TestCase):
    def test_entry_round_trip(self):
        for fields in [(0, 0, 0), (4095, 511, 1023), (1, -512, 0), (2120, -7, 441)]:
            self.assertEqual(model.decode_entry(model.encode_entry(*fields)), fields)

    def test_negative_step_bits(self):
        self.assertEqual(model.encode_entry(0, -1, 0), 0x3FF << 10)

    def test_coarse_delay_limits(self):
        self.assertEqual(model.coarse_delay(-1), 0)
        self.assertEqual(model.coarse_delay(127), 0)
        self.assertEqual(model.coarse_delay(128), 1)
        self.assertEqual(model.coarse_delay(767), 5)
        self.assertEqual(model.coarse_delay(33216), 5)


class StaveWords(unittest.TestCase):
    def test_word_order(self):
        self.assertEqual(model.word_position(0), (0, 0, 0))
        self.assertEqual(model.word_position(1), (0, 0, 1))
        self.assertEqual(model.word_position(2), (0, 1, 0))
        self.assertEqual(model.word_position(7), (0, 3, 1))
        self.assertEqual(model.word_position(8), (1, 0, 0))
        self.assertEqual(model.word_position(511), (63, 3, 1))

    def test_bank_word(self):
        word = model.bank_word(-2048, 2047)
        self.assertEqual(word, 0x7FF800)
        self.assertEqual(model.bank_sample(word), (-2048, 2047))


class Lane(unittest.TestCase):
    def test_single_stave_overlap(self):
        SingleStaveCheck.assert_words(single_stave_words(30, 2047), SingleStaveCheck.overlap_word)

    def test_single_stave_subaperture_a(self):
        SingleStaveCheck.assert_words(single_stave_words(5, 2047), SingleStaveCheck.subaperture_a_word)

    def test_wrong_value_fails(self):
        with self.assertRaises(AssertionError):
            SingleStaveCheck.assert_words(single_stave_words(30, 1000), SingleStaveCheck.overlap_word)

    def test_rotated_order_gives_same_sums(self):
        generator = random.Random(5)
        slots = [[model.bank_word(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
                  for _ in range(model.SAMPLES_PER_SLOT)] for _ in range(model.SLOTS)]
        entries = [model.encode_entry(1567, 11, 0), model.encode_entry(2849, -7, 441),
                   model.encode_entry(4095, 511, 1023), model.encode_entry(2048, -512, 0)]
        entries += [generator.getrandbits(32) for _ in range(6)]
        for entry in entries:
            for subband in range(model.SUBBANDS):
                direct = model.subaperture_sums(entry, slots, 9, subband)
                for lane in range(8):
                    self.assertEqual(model.subaperture_sums(entry, slots, 9, subband, lane=lane), direct)

    def test_accumulators_match_formulas(self):
        for lane in range(8):
            seen = set()
            for stave, bank, phase, delay in model.accumulator_order(lane, 1567, -13, 900):
                self.assertEqual(bank, stave // 8)
                self.assertEqual(phase, model.stave_phase(stave, 1567))
                self.assertEqual(delay, model.stave_delay(stave, -13, 900))
                seen.add(stave)
            self.assertEqual(seen, set(range(model.STAVES)))

    def test_no_bank_conflict(self):
        orders = [list(model.accumulator_order(lane, 0, 0, 0)) for lane in range(8)]
        for t in range(model.PASS_CYCLES):
            banks = [order[t][1] for order in orders]
            self.assertEqual(len(set(banks)), len(banks))

    def test_full_scale_fits(self):
        slots = [[model.bank_word(-2048, -2048)] * model.SAMPLES_PER_SLOT for _ in range(model.SLOTS)]
        for phase_step in range(0, 4096, 7):
            sums = model.subaperture_sums(model.encode_entry(phase_step, 0, 0), slots, 0, 0)
            model.cross_products(*model.lane_result(*sums))


class Correlator(unittest.TestCase):
    def test_coherence_without_power(self):
        self.assertEqual(model.subband_coherence((0, 0, 0, 0)), 0)
        self.assertEqual(model.subband_coherence((5, -3, 0, 7)), 0)
        self.assertEqual(model.subband_coherence((5, -3, 9, 0)), 0)

    def test_coherence_saturates(self):
        self.assertEqual(model.subband_coherence((3, 4, 5, 5)), 255)
        self.assertEqual(model.subband_coherence((3, 4, 2, 5)), 255)
        self.assertEqual(model.subband_coherence((-761, 0, 761, 761)), 255)

    def test_coherence_quotient(self):
        self.assertEqual(model.subband_coherence((1, 0, 1, 2)), 128)
        self.assertEqual(model.subband_coherence((0, 0, 10, 10)), 0)
        self.assertEqual(model.subband_coherence((9, 3, 10, 10)), 230)
        self.assertEqual(model.subband_coherence((9, 9, 13, 13)), 245)

    def test_blend_stays_between(self):
        for average, product in [(0, 100), (100, 0), (-7, 6), (6, -7), (-32768, 32767), (32767, -32768)]:
            for shift in range(8):
                result = model.blend(average, product, shift)
                self.assertLessEqual(min(average, product), result)
                self.assertLessEqual(result, max(average, product))
        self.assertEqual(model.blend(0, -1, 2), -1)
        self.assertEqual(model.blend(0, 100, 0), 100)

    def test_load_replaces(self):
        self.assertEqual(model.update_averages((5, 5, 5, 5), (1, 2, 3, 4), 3, load=True), (1, 2, 3, 4))

    def test_correlator_word(self):
        self.assertEqual(model.correlator_word((-1, 1, 2, 3)), 0xFFFF000100020003)


class SquareRoot(unittest.TestCase):
    def test_hand_values(self):
        for value, root in [(0, 0), (1, 1), (3, 1), (4, 2), (255, 15), (256, 16), (512, 22), (13113344, 3621)]:
            self.assertEqual(model.isqrt(value), root)

    def test_against_library(self):
        for value in list(range(70000)) + [2 ** 26 - 1, 2 ** 26, 256 * 262136]:
            self.assertEqual(model.isqrt(value), math.isqrt(value))


class Cordic(unittest.TestCase):
    def test_axes(self):
        size = 1 << 20
        self.assertEqual(model.cordic_phase(size, 0), 0)
        self.assertEqual(model.cordic_phase(0, size), 256)
        self.assertEqual(model.cordic_phase(-size, 0), 512)
        self.assertEqual(model.cordic_phase(0, -size), 768)

    def test_diagonals(self):
        size = 1 << 20
        self.assertEqual(model.cordic_phase(size, size), 128)
        self.assertEqual(model.cordic_phase(-size, size), 384)
        self.assertEqual(model.cordic_phase(-size, -size), 640)
        self.assertEqual(model.cordic_phase(size, -size), 896)

    def test_zero_vector(self):
        self.assertEqual(model.cordic_phase(0, 0), (sum(model.ATAN_TABLE) + 32) >> 6)
        self.assertEqual(model.cordic_phase(0, 0), 284)

    def test_accuracy(self):
        generator = random.Random(3)
        for _ in range(2000):
            angle = generator.uniform(-math.pi, math.pi)
            size = generator.randint(1 << 16, 1 << 25)
            phase = model.cordic_phase(round(size * math.cos(angle)), round(size * math.sin(angle)))
            expected = angle * 1024 / (2 * math.pi)
            error = (phase - expected + 512) % 1024 - 512
            self.assertLessEqual(abs(error), 1.0)

    def test_beam_word(self):
        self.assertEqual(model.beam_word(3621, 1023, 255), 3621 << 18 | 0x3FF << 8 | 0xFF)
        self.assertEqual(model.beam_fields(model.beam_word(22, 1020, 63)), (22, -4, 63))


class Schedule(unittest.TestCase):
    def test_slow_arrivals_all_processed(self):
        schedule = model.predict_schedule(model.regular_frames(12, 9000))
        self.assertEqual(schedule.processed_numbers(), list(range(12)))
        self.assertEqual(schedule.counters["SKIP_COUNT"], 0)
        self.assertEqual(schedule.counters["DROP_COUNT"], 0)

    def test_fast_arrivals(self):
        schedule = model.predict_schedule(model.regular_frames(20, 3000))
        self.assertEqual(schedule.processed_numbers(), [0, 1, 2, 14, 15, 16])
        self.assertEqual([a["number"] for a in schedule.arrivals if a["kind"] == model.DROPPED],
                         [3, 4, 5, 6, 7, 8, 17, 18, 19])
        self.assertEqual(schedule.counters["SKIP_COUNT"], 14)
        self.assertEqual(schedule.hazards, [])

    def test_two_in_flight(self):
        schedule = model.predict_schedule(model.regular_frames(30, 5300), lanes=6)
        overlaps = [later for earlier, later in zip(schedule.processed, schedule.processed[1:])
                    if later["start"] < earlier["end"]]
        self.assertTrue(overlaps)
        self.assertEqual(schedule.processed_numbers(), list(range(30)))

    def test_core_reset_processes_sixth_arrival(self):
        schedule = model.predict_schedule(model.regular_frames(20, 9000), core_resets=[40000])
        self.assertEqual(schedule.processed_numbers(), [0, 1, 2, 3] + list(range(10, 20)))
        self.assertEqual(schedule.skipped, [5, 6, 7, 8, 9])

    def test_ping_loads_next_start(self):
        schedule = model.predict_schedule(model.regular_frames(8, 9000), pings=[30000, 31000])
        self.assertEqual([entry["load"] for entry in schedule.processed],
                         [False, False, False, True, True, False, False, False])

    def test_abandoned_frame(self):
        frames = [(2000, 3178), (11000, 12178), (12000, 13178), (20000, 21178)]
        schedule = model.predict_schedule(frames)
        self.assertEqual(schedule.counters["FRAME_ERRORS"], 1)
        self.assertEqual([a["arrival"] for a in schedule.arrivals if a["kind"] == model.WRITTEN], [0, 2, 3])
        self.assertEqual(schedule.processed_numbers(), [0, 1, 2])

    def test_random_traffic_keeps_windows(self):
        generator = random.Random(11)
        for lanes in (3, 4, 5, 6):
            time = 1000
            frames = []
            for _ in range(120):
                time += generator.choice([1300, 3000, 6000, 8192, 12000, 20000])
                frames.append((time, time + 1178))
            schedule = model.simulate_schedule(frames, lanes)
            self.assertEqual(schedule.hazards, [])
            numbers = {a["arrival"]: a["number"] for a in schedule.arrivals if a["arrival"] is not None}
            for entry in schedule.processed:
                for age, arrival in zip(range(model.MAX_COARSE_DELAY, -1, -1), entry["window"]):
                    if arrival is not None:
                        self.assertEqual(numbers[arrival], (entry["number"] - age) % model.NUMBERS)
            self.assertEqual(len(schedule.processed) + len(schedule.skipped), len(frames))

    def test_predicted_beams_match_in_order_run(self):
        generator = random.Random(2)
        snapshots = [[generator.getrandbits(12) for _ in range(model.WORDS_PER_SNAPSHOT)] for _ in range(7)]
        table = [0] * model.PAIRS
        table[model.pair_number(3, 2)] = model.encode_entry(700, 11, 0)
        expected = model.Chaffinch(table).run(snapshots, average_shift=0)
        schedule = model.predict_schedule(model.regular_frames(7, 3000))
        beams = model.predict_beams(snapshots, schedule, table, average_shift=0)
        for entry, words in zip(schedule.processed, beams):
            self.assertEqual(words, expected[entry["number"]])


if __name__ == "__main__":
    unittest.main()
