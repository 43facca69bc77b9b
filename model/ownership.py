#!/usr/bin/env python3
# ============================================================================
# ownership.py : queue model of other track-to-partition assignments
# ============================================================================

import random

import generate_cases
import rtp_model as model
import schedule

PARTITIONS = schedule.PARTITIONS
MULTIPLIERS = 4
FIFO_DEPTH = 48


def assigned_stream(seed, rule):
    """The random case of a seed (specification, section 12.3) as queue
    entries, each event's tracks reordered so that track k of the new order
    goes to partition k mod 4."""
    _, events = generate_cases.case_random(random.Random(seed))
    seed_words, hit_words = generate_cases.stream_words(events)
    stream = []
    for tracks, hits in zip(model.frame_events(seed_words), model.split_hit_events(hit_words)):
        tracks = [tracks[i] for i in rule(tracks, hits)]
        counts = [len(range(p, len(tracks), PARTITIONS)) for p in range(PARTITIONS)]
        entries = []
        for x, y in hits:
            mask = model.box_mask(tracks, x, y)
            if mask:
                entries.append([bin(mask >> p & 0x11111111).count("1") for p in range(PARTITIONS)])
        entries.append(None)
        stream.append((counts, entries))
    return stream


def balanced(weights):
    """Heaviest track first to the lightest partition that has a free slot."""
    groups = [[] for _ in range(PARTITIONS)]
    loads = [0] * PARTITIONS
    slots = -(-len(weights) // PARTITIONS)
    for i in sorted(range(len(weights)), key=lambda i: -weights[i]):
        p = min((p for p in range(PARTITIONS) if len(groups[p]) < slots), key=lambda p: loads[p])
        groups[p].append(i)
        loads[p] += weights[i]
    order = []
    for k in range(slots):
        order += [group[k] for group in groups if k < len(group)]
    return order


# ----------------------------------------------------------------------------
# Assignment rules
# ----------------------------------------------------------------------------
def seed_order(tracks, hits):
    return list(range(len(tracks)))


def box_area(tracks, hits):
    areas = []
    for track in tracks:
        x_min, x_max, y_min, y_max = track["box"]
        areas.append((x_max - x_min + 1) * (y_max - y_min + 1))
    return balanced(areas)


# Knows every hit of the event before its tracks are placed, which the
# seed loader never does: a bound, not a design.
def pair_count(tracks, hits):
    pairs = [0] * len(tracks)
    for x, y in hits:
        mask = model.box_mask(tracks, x, y)
        for i in range(len(tracks)):
            pairs[i] += mask >> i & 1
    return balanced(pairs)


def main():
    seeds = [generate_cases.WORKLOAD_SEED] + list(generate_cases.SPREAD_SEEDS)
    print(f"Queue model by track assignment (M = {MULTIPLIERS}, FIFO {FIFO_DEPTH})")
    print("  rule          seed %d: load bound  queue model   other seeds: mean  min" % seeds[0])
    for name, rule in (("seed order", seed_order), ("box area", box_area), ("pair count", pair_count)):
        figures = []
        for seed in seeds:
            stream = assigned_stream(seed, rule)
            totals = schedule.partition_pairs(stream)
            figures.append((sum(totals) / (PARTITIONS * max(totals)),
                            schedule.ratio(stream, MULTIPLIERS, FIFO_DEPTH)))
        others = [model_ratio for _, model_ratio in figures[1:]]
        print("  %-12s  %18.3f  %11.3f  %18.3f  %5.3f" % (
            name, figures[0][0], figures[0][1], sum(others) / len(others), min(others)))


if __name__ == "__main__":
    main()
