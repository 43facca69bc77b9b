#!/usr/bin/env python3
# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import math
import pathlib
import random
import statistics
import tempfile
import unittest
import unittest.mock

import generate_cases
import rtp_model as model
import stimulus
from solver import solve

NOMINAL = model.pack_config(16384, 16384, 16384, 8, 1)


def plain_track(box=(100, 200, 300, 400), ux=8192, uy=0):
    return {"box": box, "ex": 4096, "ey": -820, "ux": ux, "uy": uy, "offset": 8000, "scale": 1600}


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

class WordFormats(unittest.TestCase):

    def test_config_fields(self):
        word = model.pack_config(1, 2, 3, 4, 3)
        self.assertEqual(word, 1 | 2 << 15 | 3 << 30 | 4 << 45 | 3 << 61)
        self.assertEqual(model.unpack_config(word | 1 << 63),
                         {"mirror_cx": 1, "mirror_cy": 2, "mirror_scale": 3,
                          "peak_threshold": 4, "sideband_distance": 3})

    def test_track_words(self):
        track = plain_track(uy=-1)
        word0, word1, word2 = model.pack_track(track, last=True)
        self.assertEqual(word0, 100 | 200 << 15 | 300 << 30 | 400 << 45 | 1 << 61)
        self.assertEqual(word1 >> 48, 0xFFFF)
        self.assertEqual(word2, 8000 | 1600 << 16)

    def test_result_word(self):
        self.assertEqual(model.pack_result(29, 30, 262143), 29 << 25 | 30 << 20 | 0x3FFFF)
        self.assertEqual(model.EMPTY_RESULT, 0xC0000000)


# ----------------------------------------------------------------------------
# Seed framing
# ----------------------------------------------------------------------------

class SeedFraming(unittest.TestCase):

    def test_events_and_marker(self):
        words = model.pack_event([plain_track(), plain_track()])
        words += model.pack_event([])
        words += model.pack_event([plain_track()])
        self.assertEqual([len(event) for event in model.frame_events(words)], [2, 0, 1])

    def test_reserved_kinds_dropped(self):
        words = [2 << 62, 3 << 62 | 1 << 61]
        words += model.pack_event([plain_track()])
        words += [2 << 62]
        self.assertEqual([len(event) for event in model.frame_events(words)], [1])

    def test_top_bits_of_words_one_and_two(self):
        # a negative uy sets bits 63:62 of word 1, which must still be track data
        track = plain_track(uy=-4096)
        event, = model.frame_events(model.pack_event([track]))
        self.assertEqual(event[0]["uy"], -4096)
        self.assertEqual(event[0]["ey"], -820)

    def test_records_after_the_thirty_second(self):
        tracks = [plain_track(box=(i, i, 0, 0)) for i in range(34)]
        words = model.pack_event(tracks) + model.pack_event([plain_track()])
        events = model.frame_events(words)
        self.assertEqual([len(event) for event in events], [32, 1])
        self.assertEqual(events[0][-1]["box"][0], 31)

    def test_thirty_two_with_last_flag(self):
        words = model.pack_event([plain_track()] * 32) + model.pack_event([])
        self.assertEqual([len(event) for event in model.frame_events(words)], [32, 0])

    def test_truncated_stream(self):
        with self.assertRaises(ValueError):
            model.frame_events(model.pack_event([plain_track()])[:2])


# ----------------------------------------------------------------------------
# Filter, histogram and peak finder
# ----------------------------------------------------------------------------

class Datapath(unittest.TestCase):

    def test_box_edges_inclusive(self):
        tracks = [plain_track(), plain_track(box=(150, 150, 400, 500))]
        self.assertEqual(model.box_mask(tracks, 100, 300), 0b01)
        self.assertEqual(model.box_mask(tracks, 150, 400), 0b11)
        self.assertEqual(model.box_mask(tracks, 201, 300), 0)
        self.assertEqual(model.box_mask(tracks, 150, 401), 0b10)

    def test_bin_floor(self):
        track = plain_track()
        self.assertEqual(model.histogram_bin(8000, track), 0)
        self.assertEqual(model.histogram_bin(7999, track), -1)
        self.assertEqual(model.histogram_bin(8005, track), 0)
        self.assertEqual(model.histogram_bin(8006, track), 1)

    def test_count_saturates(self):
        histogram = [0] * 32
        histogram[3] = 65534
        for _ in range(3):
            model.add_count(histogram, 3)
        model.add_count(histogram, 32)
        model.add_count(histogram, -1)
        self.assertEqual(histogram[3], 65535)
        self.assertEqual(sum(histogram), 65535)

    def test_peak_empty(self):
        self.assertEqual(model.find_peak([0] * 32, model.unpack_config(NOMINAL)), (1, 0))

    def test_peak_sidebands(self):
        config = model.unpack_config(model.pack_config(0, 0, 1, 0, 2))
        histogram = [0] * 32
        histogram[9:12] = [10, 20, 10]
        histogram[6] = 3
        histogram[14] = 4
        self.assertEqual(model.find_peak(histogram, config), (10, 40 - 10))

    def test_peak_threshold(self):
        histogram = [0] * 32
        histogram[20] = 5
        below = model.unpack_config(model.pack_config(0, 0, 1, 6, 0))
        equal = model.unpack_config(model.pack_config(0, 0, 1, 5, 0))
        self.assertEqual(model.find_peak(histogram, below), (19, 0))
        self.assertEqual(model.find_peak(histogram, equal), (19, 5))

    def test_peak_edge_windows(self):
        config = model.unpack_config(model.pack_config(0, 0, 1, 0, 0))
        histogram = [0] * 32
        histogram[31] = 7
        histogram[28] = 1
        self.assertEqual(model.find_peak(histogram, config), (30, 7 - 1))


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

class Streams(unittest.TestCase):

    def test_result_order_and_markers(self):
        tracks = [plain_track() for _ in range(6)]
        seeds = model.pack_event(tracks) + model.pack_event([])
        hits = [model.pack_hit(150, 350), model.pack_hit(0, 0), model.HIT_EOE, model.HIT_EOE]
        results, pairs = model.run([(0, NOMINAL)], seeds, hits)
        self.assertEqual([word >> 25 & 31 for word in results[:6]], list(range(6)))
        self.assertEqual([word >> 31 for word in results], [0, 0, 0, 0, 0, 1, 1])
        self.assertEqual(results[6], 0xC0000000)
        self.assertEqual(pairs, [6, 0, 0, 0])

    def test_config_from_event(self):
        track = plain_track()
        track["offset"] = solve(150, 350, track, model.unpack_config(NOMINAL)) - 8
        seeds = model.pack_event([track]) * 2
        hits = [model.pack_hit(150, 350), model.HIT_EOE] * 2
        loose = model.pack_config(16384, 16384, 16384, 1, 1)
        results, _ = model.run([(0, NOMINAL), (1, loose)], seeds, hits)
        self.assertEqual(results, [1 << 31 | 1 << 20, 1 << 31 | 1 << 20 | 1])

    def test_event_count_mismatch(self):
        with self.assertRaises(ValueError):
            model.run([(0, NOMINAL)], model.pack_event([plain_track()]), [])


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Geometry(unittest.TestCase):

    def test_solver_converges_on_generated_rings(self):
        rng = random.Random(11)
        config = model.unpack_config(NOMINAL)
        errors = []
        for _ in range(600):
            physical = stimulus.random_track(rng)
            side = rng.choice((-1.0, 1.0))
            x, y = stimulus.photon_hit(physical["ex"], physical["ey"],
                                       physical["angle"] + side * physical["cherenkov"])
            track = stimulus.seed_track(physical, (0, 0, 0, 0))
            cosine = solve(stimulus.clamp_pixel(x), stimulus.clamp_pixel(y), track, config)
            errors.append(abs(cosine / 8192.0 - math.cos(physical["cherenkov"])))
        self.assertLess(statistics.median(errors), 2e-4)
        self.assertLess(max(errors), 1e-3)

    def test_ring_lands_in_window(self):
        rng = random.Random(12)
        config = model.unpack_config(NOMINAL)
        inside = 0
        total = 0
        for _ in range(50):
            physical = stimulus.random_track(rng)
            ring = stimulus.ring_hits(rng, physical, 10)
            track = stimulus.seed_track(physical, stimulus.ring_box(ring))
            for x, y in ring:
                total += 1
                inside += 0 <= model.histogram_bin(solve(x, y, track, config), track) < 32
        self.assertGreater(inside / total, 0.99)


# ----------------------------------------------------------------------------
# Balanced workload (specification, section 12.1)
# ----------------------------------------------------------------------------

class Balance(unittest.TestCase):

    def test_split_limit(self):
        self.assertFalse(generate_cases.split_is_off([100, 101, 100, 100]))
        self.assertTrue(generate_cases.split_is_off([100, 102, 100, 100]))
        self.assertTrue(generate_cases.split_is_off([0, 1, 1, 1]))

    def test_workload_events_balanced(self):
        _, events = generate_cases.case_workload(random.Random(generate_cases.WORKLOAD_SEED))
        generate_cases.check_balance("workload", events)
        for tracks, hits in events:
            counts = generate_cases.partition_pairs(tracks, hits)
            self.assertLessEqual(100 * max(counts), 101 * min(counts))

    def test_same_draw_as_random_case(self):
        seed = generate_cases.WORKLOAD_SEED
        _, balanced = generate_cases.case_workload(random.Random(seed))
        _, drawn = generate_cases.case_random(random.Random(seed))
        for (tracks, hits), (drawn_tracks, drawn_hits) in zip(balanced, drawn):
            self.assertEqual(sorted(map(str, tracks)), sorted(map(str, drawn_tracks)))
            self.assertEqual(sorted(hits), sorted(drawn_hits))

    def test_check_fails_on_unbalanced_event(self):
        _, events = generate_cases.case_random(random.Random(generate_cases.WORKLOAD_SEED))
        with self.assertRaises(generate_cases.BalanceError):
            generate_cases.check_balance("random", events)

    def test_generation_stops_on_unbalanced_case(self):
        with tempfile.TemporaryDirectory() as folder:
            with self.assertRaises(generate_cases.BalanceError):
                with unittest.mock.patch.object(generate_cases, "BALANCED_CASES", ("random",)):
                    generate_cases.generate(pathlib.Path(folder), verbose=False)
            self.assertEqual(list(pathlib.Path(folder).iterdir()), [])


if __name__ == "__main__":
    unittest.main()
