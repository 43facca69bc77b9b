#!/usr/bin/env python3
# ============================================================================
# generate_cases.py : test vectors in tests/cases from the model
# ============================================================================

import argparse
import filecmp
import pathlib
import random
import sys
import tempfile

import rtp_model as model
import stimulus
from solver import solve

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

NOMINAL = model.pack_config(mirror_cx=16384, mirror_cy=16384, mirror_scale=16384,
                            peak_threshold=8, sideband_distance=1)


# ----------------------------------------------------------------------------
# File output
# ----------------------------------------------------------------------------

def write_hex(path, words, width):
    digits = width // 4
    lines = [f"{len(words):0{digits}x}"]
    for word in words:
        assert 0 <= word < 1 << width
        lines.append(f"{word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def stream_words(events):
    seed_words = []
    hit_words = []
    for tracks, hits in events:
        seed_words += model.pack_event(tracks)
        hit_words += [model.pack_hit(x, y) for x, y in hits] + [model.HIT_EOE]
    return seed_words, hit_words


def write_case(folder, name, configs, events, every_config=False):
    """configs: (first event, word) pairs; events: (tracks, hits) in order.
    every_config adds the results of all events under each configuration."""
    seed_words, hit_words = stream_words(events)
    results, pairs = model.run(configs, seed_words, hit_words)

    write_hex(folder / f"{name}_config.hex", [word for _, word in configs], 64)
    write_hex(folder / f"{name}_config_events.hex", [first for first, _ in configs], 32)
    write_hex(folder / f"{name}_seed.hex", seed_words, 64)
    write_hex(folder / f"{name}_hit.hex", hit_words, 64)
    write_hex(folder / f"{name}_result.hex", results, 32)
    write_hex(folder / f"{name}_pairs.hex", pairs, 32)
    if every_config:
        blocks = []
        for _, word in configs:
            blocks += model.run([(0, word)], seed_words, hit_words)[0]
        write_hex(folder / f"{name}_config_result.hex", blocks, 32)
    return len(events), len(hit_words), sum(pairs), len(results)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_basic(rng):
    events = []
    for track_count in (3, 5, 2):
        events.append(stimulus.physics_event(rng, track_count, run_length=(6, 10)))
    return [(0, NOMINAL)], events


# Sustained workload (specification, section 12.1) and the random case of
# the same draw (section 12.3), with the seeds of the random case's spread
WORKLOAD_EVENTS = 2
WORKLOAD_TRACKS = 32
WORKLOAD_SEED = 2
SPREAD_SEEDS = range(WORKLOAD_SEED + 1, WORKLOAD_SEED + 9)
BALANCE_PERCENT = 1


class BalanceError(Exception):
    """An event of a balanced case whose pairs are split unevenly."""


def track_pairs(tracks, hits):
    """Pairs of each track: the hits inside its box. They do not depend on
    the order of the tracks."""
    pairs = [0] * len(tracks)
    for x, y in hits:
        mask = model.box_mask(tracks, x, y)
        for i in range(len(tracks)):
            pairs[i] += mask >> i & 1
    return pairs


def partition_pairs(tracks, hits):
    """Pairs that each partition receives from an event's hits: for every hit,
    the boxes of the partition's tracks (track i on partition i mod 4) that
    contain it."""
    counts = [0] * model.PARTITIONS
    for i, pairs in enumerate(track_pairs(tracks, hits)):
        counts[i % model.PARTITIONS] += pairs
    return counts


def split_is_off(counts):
    """True when the largest count exceeds the smallest by more than
    BALANCE_PERCENT of the smallest."""
    return 100 * max(counts) > (100 + BALANCE_PERCENT) * min(counts)


def check_balance(name, events):
    """Counts every event's split again; raises BalanceError on the first one
    that is off."""
    for index, (tracks, hits) in enumerate(events):
        counts = partition_pairs(tracks, hits)
        if split_is_off(counts):
            raise BalanceError(
                f"case {name}, event {index}: partitions receive {counts} pairs, "
                f"the largest more than {BALANCE_PERCENT}% above the smallest")


def balanced_order(tracks, hits):
    """Seed order that gives the partitions the same pairs (specification,
    section 12.1, steps 2 to 4), from the model's pair count of each track."""
    weights = track_pairs(tracks, hits)
    slots = len(tracks) // model.PARTITIONS
    if slots * model.PARTITIONS != len(tracks):
        raise BalanceError(f"{len(tracks)} tracks do not fill the partitions evenly")
    groups = [[] for _ in range(model.PARTITIONS)]
    sums = [0] * model.PARTITIONS

    # heaviest first, each to the lightest partition with a free slot
    for i in sorted(range(len(tracks)), key=lambda i: (-weights[i], i)):
        p = min((p for p in range(model.PARTITIONS) if len(groups[p]) < slots),
                key=lambda p: (sums[p], p))
        groups[p].append(i)
        sums[p] += weights[i]

    # exchanges between the heaviest and the lightest partition
    while split_is_off(sums):
        high = sums.index(max(sums))
        low = sums.index(min(sums))
        best = None
        for a in groups[high]:
            for b in groups[low]:
                moved = weights[a] - weights[b]
                gap = abs((sums[high] - moved) - (sums[low] + moved))
                if 0 < moved and gap < sums[high] - sums[low] and (best is None or (gap, a, b) < best):
                    best = (gap, a, b)
        if best is None:
            raise BalanceError(f"no exchange narrows the split {sums}")
        _, a, b = best
        moved = weights[a] - weights[b]
        groups[high][groups[high].index(a)] = b
        groups[low][groups[low].index(b)] = a
        sums[high] -= moved
        sums[low] += moved

    # each partition's tracks in the order drawn, at positions p, p + 4, ...
    order = [0] * len(tracks)
    for p, group in enumerate(groups):
        for k, i in enumerate(sorted(group)):
            order[p + model.PARTITIONS * k] = i
    return order


def random_events(rng, run_shuffle=None, seed_order=None):
    events = []
    for _ in range(WORKLOAD_EVENTS):
        events.append(stimulus.physics_event(rng, WORKLOAD_TRACKS, run_length=(8, 24),
                                             background=0.1, cherenkov=(0.02, 0.12),
                                             angle=(-0.4, 0.4), run_shuffle=run_shuffle,
                                             seed_order=seed_order))
    return events


def case_workload(rng):
    """The events of the random case of the same seed, each with its tracks
    in the seed order that balances the partitions' pairs."""
    return [(0, NOMINAL)], random_events(rng, seed_order=balanced_order)


def case_random(rng, run_shuffle=None):
    return [(0, NOMINAL)], random_events(rng, run_shuffle=run_shuffle)


def case_stale_boxes(rng):
    near, near_hits = stimulus.physics_event(rng, 20, run_length=(8, 16))

    # boxes 20..31 of the first event lie on the other side of the detector
    # from every box of the second event
    far, far_hits = stimulus.physics_event(rng, 12, run_length=(8, 16),
                                           angle=(0.25, 0.4), cherenkov=(0.02, 0.1))
    second, second_hits = stimulus.physics_event(rng, 20, run_length=(8, 16),
                                                 angle=(-0.4, -0.05), cherenkov=(0.02, 0.1))

    stale = []
    for track in far:
        x_min, x_max, y_min, y_max = track["box"]
        found = 0
        for _ in range(1000):
            hit = (rng.randint(x_min, x_max), rng.randint(y_min, y_max))
            if model.box_mask(second, *hit) == 0:
                stale.append(hit)
                found += 1
                if found == 3:
                    break
        assert found, "stale box without a free pixel"

    first = near + far
    for hit in stale:
        assert model.box_mask(first, *hit) >> 20 and model.box_mask(second, *hit) == 0
    return [(0, NOMINAL)], [(first, near_hits + far_hits),
                            (second, stimulus.scatter(rng, second_hits, stale))]


def case_seed_race(rng):
    events = []
    for i in range(10):
        track_count = rng.randint(1, 3) if i % 2 == 0 else rng.randint(28, 32)
        events.append(stimulus.physics_event(rng, track_count, run_length=(4, 10)))
    return [(0, NOMINAL)], events


def fifo_bank_event(rng):
    """Eight tracks, whose first three hits all go to partition 3: A, inside
    the boxes of two of its tracks, then B and C back to back, with ring
    hits of track 3 after them, so that losing C changes its result. The
    event was drawn to load banks 0 to 2 of partition 3's idle hit FIFO
    behind a held head. In the bench the FIFO passes it unharmed under the
    bank-flag fault that it aimed at (mutant 8 of the top's draw), which is
    caught two events later instead, once this event has moved the FIFO's
    banks (Himlung-RTP run record "Surviving mutants of
    rtp_partition_signoff_4", section 9)."""
    partition_three = 0x88
    for _ in range(200):
        rings = []
        for _ in range(8):
            track = stimulus.random_track(rng, cherenkov=(0.02, 0.12))
            rings.append((track, stimulus.ring_hits(rng, track, 16)))
        tracks = [stimulus.seed_track(track, stimulus.ring_box(ring)) for track, ring in rings]
        own = [hit for hit in rings[3][1]
               if model.box_mask(tracks, *hit) & partition_three == partition_three]
        rest = [hit for hit in rings[3][1] if hit not in own]
        if not own or len(rest) < 12:
            continue
        first = own[0]
        for c in range(1, len(rest)):
            hits = [first, rest[0], rest[c]] + [hit for k, hit in enumerate(rest[1:]) if k + 1 != c]
            lost = hits[:2] + hits[3:]
            config = model.unpack_config(NOMINAL)
            full, _, _ = model.process_event(tracks, hits, config)
            without, _, _ = model.process_event(tracks, lost, config)
            if full != without:
                return tracks, hits
    raise ValueError("no event found whose result needs its third hit")


def case_short_events(rng):
    events = [fifo_bank_event(random.Random(51))]
    for _ in range(12):
        events.append(stimulus.sparse_event(rng, 8, rng.randint(2, 6)))
    return [(0, NOMINAL)], events


def stale_hits(rng, tracks, count):
    """Hits inside boxes of an earlier event; an empty event must not match them."""
    hits = []
    for track in rng.sample(tracks, count):
        x_min, x_max, y_min, y_max = track["box"]
        hits.append((rng.randint(x_min, x_max), rng.randint(y_min, y_max)))
    return hits


def case_merger_order(rng):
    events = []
    for track_count in (1, 5, 13, 32, 6):
        events.append(stimulus.physics_event(rng, track_count, run_length=(4, 10)))

    # the empty event uses the filter bank last loaded by the 32-track event
    events.append(([], stale_hits(rng, events[3][0], 4)))
    events.append(stimulus.physics_event(rng, 9, run_length=(4, 10)))
    events.append(([], []))
    events.append(([], []))
    events.append(stimulus.physics_event(rng, 2, run_length=(4, 10)))
    return [(0, NOMINAL)], events


ALTERED = model.pack_config(mirror_cx=16384, mirror_cy=16384, mirror_scale=12288,
                            peak_threshold=12, sideband_distance=3)


def case_config_change(rng):
    events = []
    for track_count in (8, 12, 5):
        events.append(stimulus.physics_event(rng, track_count, run_length=(8, 16)))
    for track_count in (8, 12, 6):
        events.append(stimulus.physics_event(rng, track_count, run_length=(8, 16),
                                             mirror_scale=12288))
    configs = [(0, NOMINAL), (3, ALTERED)]

    # the case must fail if either configuration is applied to every event
    words = stream_words(events)
    expected, _ = model.run(configs, *words)
    assert model.run([(0, NOMINAL)], *words)[0] != expected
    assert model.run([(0, ALTERED)], *words)[0] != expected
    return configs, events


# ----------------------------------------------------------------------------
# Configuration updates judged at the ports
# ----------------------------------------------------------------------------

# In these cases the event from which the second configuration applies
# depends on when the ports take the words, so the bench needs the results
# of every event under both configurations.
CENTRED = model.pack_config(mirror_cx=16384, mirror_cy=16384, mirror_scale=16384,
                            peak_threshold=0, sideband_distance=1)
SHIFTED = model.pack_config(mirror_cx=16984, mirror_cy=15484, mirror_scale=15000,
                            peak_threshold=0, sideband_distance=2)

# event 6 holds 32 tracks, so that an update sent after its first word
# lands while its seeds are still being taken
AHEAD_TRACKS = (3, 17, 1, 32, 9, 24, 32, 5, 12, 28, 2, 20)
AHEAD_RING_HITS = 54
AHEAD_HITS = 60


def either_config(events, first_shifted):
    """The two configurations, the second from event first_shifted. Each
    event must give different results under them, so that the bench can
    tell which one it used."""
    for index in range(len(events)):
        single = stream_words(events[index:index + 1])
        if model.run([(0, CENTRED)], *single)[0] == model.run([(0, SHIFTED)], *single)[0]:
            raise ValueError(f"event {index} gives the same results under both configurations")
    return [(0, CENTRED), (first_shifted, SHIFTED)]


def case_config_ahead(rng):
    events = []
    for track_count in AHEAD_TRACKS:
        longest = max(1, AHEAD_RING_HITS // track_count)
        tracks, hits = stimulus.physics_event(rng, track_count,
                                              run_length=(max(1, longest // 2), longest))
        assert len(hits) <= AHEAD_HITS
        events.append((tracks, hits))
    return either_config(events, 7), events


def case_config_boundary(rng):
    events = [stimulus.physics_event(rng, 4, run_length=(9, 9)) for _ in range(3)]
    for _, hits in events:
        assert len(hits) == 40
    return either_config(events, 2), events


def covering_event(rng, track_count, hit_count):
    """Tracks whose boxes all cover every hit of the event."""
    rings = []
    for index in range(track_count):
        track = stimulus.random_track(rng, cherenkov=(0.02, 0.12))
        count = hit_count // track_count + (index < hit_count % track_count)
        rings.append((track, stimulus.ring_hits(rng, track, count)))
    hits = [hit for _, ring in rings for hit in ring]
    box = stimulus.ring_box(hits)
    return [stimulus.seed_track(track, box) for track, _ in rings], hits


def case_config_boundary_queued(rng):
    events = [covering_event(rng, 32, 400)]
    events += [stimulus.physics_event(rng, 4, run_length=(9, 9)) for _ in range(2)]
    return either_config(events, 2), events


def case_seed_bank(rng):
    events = [stimulus.physics_event(rng, 2, run_length=(6, 10)) for _ in range(3)]
    return [(0, CENTRED)], events


# ----------------------------------------------------------------------------
# Peak finder paths
# ----------------------------------------------------------------------------

THRESHOLD_TEN = model.pack_config(mirror_cx=16384, mirror_cy=16384, mirror_scale=16384,
                                  peak_threshold=10, sideband_distance=1)
THRESHOLD_ZERO = model.pack_config(mirror_cx=16384, mirror_cy=16384, mirror_scale=16384,
                                   peak_threshold=0, sideband_distance=3)

# bin counts of each track and the expected (peak bin, signal)
PEAK_PATTERNS = [
    [
        ({0: 4, 1: 6, 2: 4, 4: 2}, 1, 11),
        ({27: 3, 29: 4, 30: 6, 31: 4}, 30, 10),
        ({15: 3, 16: 3, 17: 3}, 16, 0),
        ({8: 2, 10: 4, 11: 5, 12: 4, 14: 2}, 11, 0),
        ({5: 3, 6: 5, 7: 3, 20: 3, 21: 5, 22: 3}, 6, 11),
        ({-1: 2, -3: 1, 32: 2, 35: 1}, 1, 0),
        ({16: 1, 18: 5, 19: 9, 20: 5, 22: 2}, 19, 15),
        ({}, 1, 0),
    ],
    [
        ({5: 3, 9: 2, 10: 2, 11: 2, 15: 3}, 10, 0),
        ({20: 1}, 19, 1),
        ({0: 2, 1: 3, 2: 2, 6: 2}, 1, 4),
        ({25: 2, 26: 1, 29: 2, 30: 3, 31: 2}, 30, 4),
        ({12: 4, 13: 7, 14: 4, 8: 1}, 13, 14),
        ({}, 1, 0),
    ],
]


def placed_track(index, config, needed):
    """Track whose ring side spans a narrow angle range, and the detector pixels
    that land in each needed bin of its window."""
    angle = -0.35 + 0.07 * index
    physical = {"ex": 0.5, "ey": 0.0, "angle": angle, "cherenkov": 0.205, "window_shift": 0.0}
    ends = [stimulus.photon_hit(0.5, 0.0, angle + opening) for opening in (0.175, 0.235)]
    x = stimulus.clamp_pixel(ends[0][0])
    low, high = sorted(stimulus.clamp_pixel(y) for _, y in ends)
    track = stimulus.seed_track(physical, (x - 3, x + 3, low, high), scale=4096)
    cosines = {(column, y): solve(column, y, track, config)
               for column in range(x - 3, x + 4) for y in range(low, high + 1)}

    # The solver skips some cosine values near this angle, so the window
    # offset is moved until every needed bin has pixels.
    middle = sorted(cosines.values())[len(cosines) // 2]
    for shift in range(24):
        track["offset"] = middle - 32 + shift
        pixels = {}
        for pixel, cosine in sorted(cosines.items()):
            pixels.setdefault(model.histogram_bin(cosine, track), []).append(pixel)
        if all(target in pixels for target in needed):
            return track, pixels
    raise ValueError(f"no window offset reaches bins {sorted(needed)}")


def case_saturation(rng):
    configs = [(0, THRESHOLD_TEN), (1, THRESHOLD_ZERO)]
    events = []
    for event, patterns in enumerate(PEAK_PATTERNS):
        config = model.config_for_event(configs, event)
        tracks = []
        hits = []
        for index, (counts, _, _) in enumerate(patterns):
            track, pixels = placed_track(index, config, counts)
            tracks.append(track)
            run = []
            for target, count in counts.items():
                run += [rng.choice(pixels[target]) for _ in range(count)]
            rng.shuffle(run)
            hits += run
        for a in range(len(tracks)):
            for b in range(a):
                assert tracks[a]["box"][2] > tracks[b]["box"][3] or tracks[a]["box"][3] < tracks[b]["box"][2]
        events.append((tracks, hits))

    # the model must give the hand-computed peaks
    results, _ = model.run(configs, *stream_words(events))
    expected = [(peak, signal) for patterns in PEAK_PATTERNS for _, peak, signal in patterns]
    assert [(word >> 20 & 31, word & 0x3FFFF) for word in results] == expected
    return configs, events


CASES = {
    "basic": (case_basic, 1),
    "workload": (case_workload, WORKLOAD_SEED),
    "random": (case_random, WORKLOAD_SEED),
    "stale_boxes": (case_stale_boxes, 3),
    "seed_race": (case_seed_race, 4),
    "short_events": (case_short_events, 5),
    "merger_order": (case_merger_order, 6),
    "config_change": (case_config_change, 7),
    "saturation": (case_saturation, 8),
    "config_ahead": (case_config_ahead, 9),
    "config_boundary": (case_config_boundary, 10),
    "config_boundary_queued": (case_config_boundary_queued, 11),
    "seed_bank": (case_seed_bank, 12),
}

# cases that also list every event's results under each configuration
EVERY_CONFIG_CASES = ("config_ahead", "config_boundary", "config_boundary_queued")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

# cases whose every event must give the four partitions the same pairs
BALANCED_CASES = ("workload",)


def build_case(name, builder, seed):
    configs, events = builder(random.Random(seed))
    if name in BALANCED_CASES:
        check_balance(name, events)
    return configs, events


def generate(folder, verbose, cases=CASES):
    built = {name: build_case(name, builder, seed) for name, (builder, seed) in cases.items()}
    folder.mkdir(parents=True, exist_ok=True)
    for name, (configs, events) in built.items():
        counts = write_case(folder, name, configs, events, name in EVERY_CONFIG_CASES)
        if verbose:
            print("%-22s events %3d  hit words %5d  pairs %6d  results %4d" % ((name,) + counts))


def check(folder):
    with tempfile.TemporaryDirectory(prefix="cases_") as scratch:
        fresh = pathlib.Path(scratch)
        generate(fresh, verbose=False)
        expected = sorted(path.name for path in fresh.glob("*.hex"))
        present = sorted(path.name for path in folder.glob("*.hex"))
        problems = [f"missing {name}" for name in expected if name not in present]
        problems += [f"not generated {name}" for name in present if name not in expected]
        for name in expected:
            if name in present and not filecmp.cmp(fresh / name, folder / name, shallow=False):
                problems.append(f"differs {name}")
    for problem in problems:
        print(problem)
    print(f"{len(expected)} files compared, {len(problems)} differences")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Generate the test vectors in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES_FOLDER,
                        help="case folder (default tests/cases)")
    parser.add_argument("--workload-seed", type=int,
                        help="write only the workload and random cases, built from this seed")
    parser.add_argument("--balance-check", metavar="CASE",
                        help="build one case, check the pair split of each of its events "
                             "as the workload's is checked, and write nothing")
    arguments = parser.parse_args()
    try:
        if arguments.check:
            return check(arguments.cases)
        if arguments.balance_check is not None:
            if arguments.balance_check not in CASES:
                parser.error(f"no case {arguments.balance_check}")
            builder, seed = CASES[arguments.balance_check]
            _, events = build_case(arguments.balance_check, builder, seed)
            check_balance(arguments.balance_check, events)
            for index, (tracks, hits) in enumerate(events):
                print(f"event {index}: pairs of partitions 0..3 {partition_pairs(tracks, hits)}")
            return 0
        if arguments.workload_seed is not None:
            # other seeds must never land among the committed vectors
            if (arguments.cases.resolve() == CASES_FOLDER.resolve()
                    and arguments.workload_seed != WORKLOAD_SEED):
                parser.error("a workload of another seed needs its own --cases folder")
            generate(arguments.cases, verbose=True,
                     cases={"workload": (case_workload, arguments.workload_seed),
                            "random": (case_random, arguments.workload_seed)})
            return 0
        generate(arguments.cases, verbose=True)
        return 0
    except BalanceError as error:
        print(f"generate_cases: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
