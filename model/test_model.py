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

    # The square-root unit keeps a 14-bit remainder of at most twice the
    # root, so its bit 13 stays 0 while every amplitude is below 4096.
    def test_full_scale_amplitude(self):
        samples = [[(-2048, -2048)] * model.SUBBANDS for _ in range(model.STAVES)]
        chip = model.Chaffinch()
        chip.write_snapshot(0, model.stave_words_from_samples(samples))
        amplitudes = {model.beam_fields(word)[0] for word in chip.process(0, average_shift=0)}
        self.assertEqual(amplitudes, {3616})

    def test_amplitude_bound(self):
        # Rounding adds less than one to each part of y and of a, and an
        # average never exceeds the largest product, so P is at most eight
        # times the largest power.
        rotation = max(math.hypot(*model.sine_cosine(phase)) for phase in range(0, 4096, 4))
        largest_y = math.hypot(2048, 2048) * rotation / 1024 + math.sqrt(2)
        largest_a = 40 * largest_y / 8 + math.sqrt(2)
        largest_power = math.floor(largest_a * largest_a / 32768)
        self.assertLess(model.isqrt(256 * 8 * largest_power), 4096)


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


class CircularPhase(unittest.TestCase):
    """The beam phase is the angle of the coherence-weighted vector sum."""

    @staticmethod
    def subband(degrees):
        angle = math.radians(degrees)
        return (round(10000 * math.cos(angle)), round(10000 * math.sin(angle)), 10000, 10000)

    def beam_phase(self, degrees):
        averages = [self.subband(angle) for angle in degrees]
        coherences = [model.subband_coherence(m) for m in averages]
        self.assertEqual(len(set(coherences)), 1)
        self.assertGreater(coherences[0], 250)
        return model.beam_fields(model.beam_output(averages))[1] % 1024

    def test_opposite_phases_near_half_turn(self):
        phase = self.beam_phase([179, 179, -179, -179])
        self.assertLessEqual(abs(phase - 512), 1)
        self.assertGreater(min(phase, 1024 - phase), 500)

    def test_phases_near_zero(self):
        phase = self.beam_phase([1, 1, -1, -1])
        self.assertLessEqual(min(phase, 1024 - phase), 1)

    def test_phase_is_angle_of_weighted_sum(self):
        generator = random.Random(5)
        for _ in range(300):
            averages = []
            for _ in range(model.SUBBANDS):
                angle = generator.uniform(-math.pi, math.pi)
                power_a = generator.randint(1000, 20000)
                power_b = generator.randint(1000, 20000)
                size = generator.uniform(0.2, 1.0) * math.sqrt(power_a * power_b)
                averages.append((round(size * math.cos(angle)), round(size * math.sin(angle)), power_a, power_b))
            coherences = [model.subband_coherence(m) for m in averages]
            s_re = sum(g * m[0] for m, g in zip(averages, coherences))
            s_im = sum(g * m[1] for m, g in zip(averages, coherences))
            if math.hypot(s_re, s_im) < 1 << 16:
                continue
            expected = math.atan2(s_im, s_re) * 1024 / (2 * math.pi)
            phase = model.beam_fields(model.beam_output(averages))[1]
            self.assertLessEqual(abs((phase - expected + 512) % 1024 - 512), 1.0)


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

    def test_ping_marks_next_frame(self):
        # Snapshot 3 is received from 29000 and starts after both pings, so it
        # blends; snapshot 4, whose frame starts at 38000, is the one that loads.
        schedule = model.predict_schedule(model.regular_frames(8, 9000), pings=[30000, 31000])
        self.assertGreater(schedule.processed[3]["start"], 30000 + 24)
        self.assertEqual([entry["load"] for entry in schedule.processed],
                         [False, False, False, False, True, False, False, False])

    def test_ping_with_snapshot_queued(self):
        # Snapshot 3 is stored at 28178 and waits for snapshot 2 until 35948,
        # so the ping at 30000 leaves it blending; snapshot 4 loads.
        frames = [(2000, 3178), (5000, 6178), (8000, 9178), (27000, 28178), (38000, 39178), (49000, 50178)]
        schedule = model.predict_schedule(frames, lanes=3, pings=[30000])
        self.assertGreater(schedule.processed[3]["start"], 30000 + 24)
        self.assertEqual([(entry["number"], entry["load"]) for entry in schedule.processed],
                         [(0, False), (1, False), (2, False), (3, False), (4, True), (5, False)])

    def test_skipped_mark_passes_on(self):
        # Snapshot 10 is marked and written but skipped, since 8 was dropped.
        schedule = model.predict_schedule(model.regular_frames(20, 3000), pings=[31000])
        self.assertIn(10, schedule.skipped)
        self.assertEqual([(entry["number"], entry["load"]) for entry in schedule.processed],
                         [(0, False), (1, False), (2, False), (14, True), (15, False), (16, False)])

    def test_dropped_mark_stays_pending(self):
        # Snapshot 5 is marked but dropped; 9 takes the mark and is skipped.
        frames = model.regular_frames(20, 3000)
        schedule = model.predict_schedule(frames, pings=[16000])
        self.assertIn((5, model.DROPPED), [(a["number"], a["kind"]) for a in schedule.arrivals])
        self.assertEqual([entry["number"] for entry in schedule.processed if entry["load"]], [14])

    def test_abandoned_mark_stays_pending(self):
        frames = [(2000, 3178), (11000, 12178), (20000, 21178), (30000, 31178), (30500, 31678),
                  (40000, 41178), (50000, 51178)]
        schedule = model.predict_schedule(frames, pings=[25000])
        self.assertEqual(schedule.counters["FRAME_ERRORS"], 1)
        self.assertEqual([(entry["number"], entry["load"]) for entry in schedule.processed],
                         [(0, False), (1, False), (2, False), (3, True), (4, False), (5, False)])

    def test_mark_survives_stave_reset(self):
        # The reset at 35500 cuts the marked frame of snapshot 3; the first
        # snapshot written after the restart loads.
        schedule = model.predict_schedule(model.regular_frames(8, 11000), lanes=3, pings=[33000],
                                          stave_resets=[35500])
        self.assertEqual([(entry["number"], entry["load"]) for entry in schedule.processed],
                         [(0, False), (1, False), (2, False), (0, True), (1, False), (2, False), (3, False)])

    def test_discarded_mark_passes_on(self):
        # Snapshot 1 is marked and stored when the stave reset comes, and the
        # grant discards it; the first snapshot after the restart loads.
        frames = [(2000, 3178), (5000, 6178), (8000, 9178), (20000, 21178), (31000, 32178), (42000, 43178)]
        schedule = model.predict_schedule(frames, lanes=3, pings=[3000], stave_resets=[10000])
        self.assertEqual(schedule.hazards, [])
        self.assertEqual([(entry["number"], entry["load"]) for entry in schedule.processed],
                         [(0, False), (0, True), (1, False), (2, False)])
        self.assertEqual(schedule.counters["SKIP_COUNT"], 0)

    def test_core_reset_forgets_received_marks(self):
        # Snapshot 4 is marked and in flight at the core reset at 40000, so it
        # is abandoned with its load. A mark that arrives after the reset, on
        # snapshot 5, passes over the skips to snapshot 10.
        frames = model.regular_frames(20, 9000)
        for pings, loads in (([30000], []), ([41000], [10])):
            schedule = model.predict_schedule(frames, core_resets=[40000], pings=pings)
            self.assertEqual(schedule.skipped, [5, 6, 7, 8, 9])
            self.assertEqual([entry["number"] for entry in schedule.processed if entry["load"]], loads)

    def test_stave_reset_waits_for_snapshot_in_flight(self):
        schedule = model.predict_schedule(model.regular_frames(8, 11000), lanes=3, stave_resets=[26000])
        self.assertEqual(schedule.hazards, [])
        self.assertEqual(schedule.processed_numbers(), [0, 1, 2, 0, 1, 2, 3])
        self.assertTrue(all(entry["defined"] for entry in schedule.processed))
        in_flight = schedule.processed[2]
        self.assertLess(in_flight["start"], 26000)
        restart = [a for a in schedule.arrivals if a["kind"] == model.RESTART][1]
        self.assertGreater(restart["time"], in_flight["end"] + 589)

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


class LoadFrameRegister(unittest.TestCase):
    def test_reset_value(self):
        self.assertEqual(model.load_frame([]), 0)
        self.assertEqual(model.load_frame([False] * 9), 0)

    def test_last_load_and_count(self):
        self.assertEqual(model.load_frame([False, False, True]), 0x0001_0003)
        self.assertEqual(model.load_frame([True, False, False, True, False, False]), 0x0002_0004)

    def test_halves_change_together(self):
        register = model.LoadFrame()
        for frame, load in enumerate([False, True, True, False, True], start=1):
            before = register.value
            register.count(load)
            if load:
                self.assertEqual(register.value, (before >> 16) + 1 << 16 | frame)
                self.assertEqual(register.value & 0xFFFF, register.snapshot_count)
            else:
                self.assertEqual(register.value, before)

    def test_frame_half_wraps_with_snapshot_count(self):
        self.assertEqual(model.load_frame([False] * 65534 + [True]), 0x0001_FFFF)
        self.assertEqual(model.load_frame([False] * 65535 + [True]), 0x0001_0000)
        self.assertEqual(model.load_frame([True] + [False] * 65535 + [True]), 0x0002_0001)

    def test_count_half_wraps(self):
        register = model.LoadFrame()
        for _ in range(65535):
            register.count(True)
        self.assertEqual(register.value, 0xFFFF_FFFF)
        register.count(True)
        self.assertEqual(register.value, 0x0000_0000)
        register.count(False)
        register.count(True)
        self.assertEqual(register.value, 0x0001_0002)

    def test_reset_clears_both_halves(self):
        register = model.LoadFrame()
        register.count(True)
        register.count(False)
        register.reset()
        self.assertEqual((register.value, register.snapshot_count), (0, 0))


class LoadFrameSchedule(unittest.TestCase):
    def test_pings_sharing_one_snapshot_load_once(self):
        # Both pings come before the frame of snapshot 4, which loads as the
        # fifth frame counted.
        pings = [30000, 31000]
        schedule = model.predict_schedule(model.regular_frames(8, 9000), pings=pings)
        self.assertEqual(len(pings), 2)
        self.assertEqual(schedule.load_frame, 0x0001_0005)

    def test_spaced_pings_load_each(self):
        # Pings further apart than one frame interval (11,000 core cycles) and
        # the sampling window (7 core cycles) each mark a snapshot of their own.
        spacing = 11000 + 7
        for offset in range(0, 11000, 250):
            pings = [13000 + offset + k * spacing for k in range(3)]
            schedule = model.simulate_schedule(model.regular_frames(12, 11000), lanes=3, pings=pings)
            self.assertEqual(len(schedule.processed), 12)
            loads = [number for number, entry in enumerate(schedule.processed, start=1) if entry["load"]]
            self.assertEqual(len(loads), 3, f"pings at {pings}")
            self.assertEqual(schedule.load_frame, 3 << 16 | loads[-1])

    def test_closer_pings_may_share(self):
        frames = model.regular_frames(12, 11000)
        schedule = model.predict_schedule(frames, lanes=3, pings=[25000, 33000])
        self.assertEqual(schedule.load_frame, 0x0001_0004)
        schedule = model.predict_schedule(frames, lanes=3, pings=[20000, 28000])
        self.assertEqual(schedule.load_frame, 0x0002_0004)

    def test_skipped_loads_merge(self):
        # Snapshots 10 and 11 are marked by pings 3,500 cycles apart, and both
        # are skipped; their loads reach snapshot 14 as one.
        schedule = model.predict_schedule(model.regular_frames(20, 3000), pings=[31000, 34500])
        self.assertIn(10, schedule.skipped)
        self.assertIn(11, schedule.skipped)
        self.assertEqual(schedule.processed_numbers()[3], 14)
        self.assertEqual(schedule.load_frame, 0x0001_0004)

    def test_core_reset_clears(self):
        frames = model.regular_frames(20, 9000)
        schedule = model.predict_schedule(frames, core_resets=[40000], pings=[1000])
        self.assertTrue(schedule.processed[0]["load"])
        self.assertEqual(schedule.counters["SNAPSHOT_COUNT"], 10)
        self.assertEqual(schedule.load_frame, 0)
        schedule = model.predict_schedule(frames, core_resets=[40000], pings=[1000, 41000])
        self.assertEqual(schedule.load_frame, 0x0001_0001)

    def test_load_cut_by_core_reset_never_counts(self):
        # Snapshot 4 has taken its load and is in flight at the reset.
        schedule = model.predict_schedule(model.regular_frames(20, 9000), core_resets=[40000], pings=[30000])
        self.assertEqual(schedule.counters["SNAPSHOT_COUNT"], 10)
        self.assertEqual(schedule.load_frame, 0)

    def test_stave_reset_keeps_load_frame(self):
        frames = [(2000, 3178), (5000, 6178), (8000, 9178), (20000, 21178), (31000, 32178), (42000, 43178)]
        schedule = model.predict_schedule(frames, lanes=3, pings=[1000, 3000], stave_resets=[10000])
        self.assertEqual([entry["load"] for entry in schedule.processed], [True, True, False, False])
        self.assertEqual(schedule.load_frame, 0x0002_0002)


if __name__ == "__main__":
    unittest.main()
