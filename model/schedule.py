#!/usr/bin/env python3
# ============================================================================
# schedule.py : solver start schedule and dispatcher queue model
# ============================================================================

import argparse
import pathlib
import random
import sys

import generate_cases
import rtp_model as model

FRAME = 48
PLAN_MULTIPLIERS = 6
PARTITIONS = 4
CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# ----------------------------------------------------------------------------
# Static schedule
# ----------------------------------------------------------------------------

def frame_starts(multipliers):
    """Start cycle of each lane's pair inside the 48-cycle frame."""
    return [FRAME * lane // multipliers for lane in range(multipliers)]


def print_schedule():
    print("Static solver schedule (starts of one partition, pair rate of all four)")
    print("  M  starts in the frame              intervals          mean   pairs/kcycle  ratio  ratio(rounded)")
    for multipliers in range(4, 9):
        starts = frame_starts(multipliers)
        intervals = [b - a for a, b in zip(starts, starts[1:] + [starts[0] + FRAME])]
        mean = sum(intervals) / len(intervals)
        rate = 1000.0 * PARTITIONS * multipliers / FRAME

        # goal ratio against a lane that rounds the interval up to whole cycles
        rounded = -(-FRAME // multipliers)
        rounded_ratio = FRAME / (rounded * multipliers)

        print("  %d  %-32s %-18s %5.2f  %7.2f      %5.3f  %5.3f" % (
            multipliers,
            " ".join(str(start) for start in starts),
            " ".join(str(interval) for interval in intervals),
            mean, rate, rate * FRAME / (4000.0 * multipliers), rounded_ratio))
    print()


# ----------------------------------------------------------------------------
# Dispatcher queue model
# ----------------------------------------------------------------------------

def read_hex(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    return [int(line, 16) for line in lines[1:1 + count]]


def queue_entries(seed_words, hit_words):
    """Per event: the track count of each partition and the queued entries
    (per-partition pair counts of a hit, None for an end of event)."""
    events = model.frame_events(seed_words)
    hit_events = model.split_hit_events(hit_words)
    stream = []
    for tracks, hits in zip(events, hit_events):
        counts = [len(range(p, len(tracks), PARTITIONS)) for p in range(PARTITIONS)]
        entries = []
        for x, y in hits:
            mask = model.box_mask(tracks, x, y)
            if mask:
                entries.append([bin(mask >> p & 0x11111111).count("1") for p in range(PARTITIONS)])
        entries.append(None)
        stream.append((counts, entries))
    return stream


def wanted(entry, partition):
    """An end of event goes to every partition, a hit to those it pairs in."""
    return entry is None or entry[partition] > 0


def simulate(stream, multipliers, fifo_depth, queue_depth=256, solver_latency=160,
             scan_slot=36, seed_cycles_per_track=3, lookahead=1, eoe_cycles=None):
    """Cycle-approximate run: filter at one queued hit a cycle, queue,
    dispatcher with a sent flag per partition, partition FIFOs, and a pair
    sequencer that issues one pair or marker per solver start slot. Returns the
    cycle of every accepted pair, and appends the cycle at which the filter
    queues each end of event to eoe_cycles if given.

    lookahead is the number of queue entries the dispatcher serves at once.
    Each partition takes its oldest entry among them that it has not had.
    The design's dispatcher serves the head alone (1), and the whole queue
    (queue_depth) stands for a queue that every partition reads on its own.

    Register stages between the units, the late FIFO ready seen through the
    spine, track store write conflicts and result back-pressure are left out.
    The figures are not a bound on the RTL's, which came out above them for
    some workloads.
    """
    starts = set(frame_starts(multipliers))
    queue = []
    fifos = [[] for _ in range(PARTITIONS)]
    remaining = [0] * PARTITIONS
    scan_busy_until = [0] * PARTITIONS
    eoe_consumed = [[] for _ in range(PARTITIONS)]
    pair_cycles = []

    event = 0
    position = 0
    bank_ready = [None] * len(stream)
    next_load = 0
    loader_free = 0
    cycle = 0
    while True:
        # seed loader: at most one event ahead of the filter, and only into a
        # track store half that every partition has finished reading
        if (next_load < len(stream) and cycle >= loader_free and next_load <= event + 1
                and all(len(eoe_consumed[p]) >= next_load - 1 for p in range(PARTITIONS))):
            loader_free = cycle + seed_cycles_per_track * sum(stream[next_load][0]) + PARTITIONS
            bank_ready[next_load] = loader_free
            next_load += 1

        # filter: one entry a cycle once its event's bank is ready
        if (event < len(stream) and bank_ready[event] is not None and cycle >= bank_ready[event]
                and len(queue) < queue_depth):
            _, entries = stream[event]
            queue.append((event, entries[position], [False] * PARTITIONS))
            if entries[position] is None and eoe_cycles is not None:
                eoe_cycles.append(cycle)
            position += 1
            if position == len(entries):
                event += 1
                position = 0

        # dispatcher: deliver to every partition with room, pop what all have taken
        for p in range(PARTITIONS):
            if len(fifos[p]) >= fifo_depth:
                continue
            for head_event, head, sent in queue[:lookahead]:
                if wanted(head, p) and not sent[p]:
                    fifos[p].append((head_event, None if head is None else head[p]))
                    sent[p] = True
                    break
        while queue and all(queue[0][2][p] or not wanted(queue[0][1], p) for p in range(PARTITIONS)):
            queue.pop(0)
            if lookahead == 1:
                break

        # pair sequencers on the static start slots
        if cycle % FRAME in starts:
            for p in range(PARTITIONS):
                if not fifos[p]:
                    continue
                entry_event, pairs = fifos[p][0]
                if pairs is None:
                    if cycle < scan_busy_until[p]:
                        continue
                    count = stream[entry_event][0][p]
                    scan_busy_until[p] = cycle + solver_latency + scan_slot * max(count, 1)
                    eoe_consumed[p].append(cycle)
                    fifos[p].pop(0)
                    continue
                if remaining[p] == 0:
                    remaining[p] = pairs
                remaining[p] -= 1
                pair_cycles.append(cycle)
                if remaining[p] == 0:
                    fifos[p].pop(0)

        cycle += 1
        if event == len(stream) and not queue and not any(fifos):
            return pair_cycles


def pairs_per_kcycle(pair_cycles, trim=0.1):
    """Rate over the middle of the run, leaving out the fill and the drain."""
    count = len(pair_cycles)
    first = pair_cycles[int(count * trim)]
    last = pair_cycles[int(count * (1 - trim)) - 1]
    return 1000.0 * (int(count * (1 - trim)) - int(count * trim) - 1) / (last - first)


def workload_stream(seed, run_shuffle=None, balanced=False):
    """The random case of the specification, section 12.3, from a given
    seed, optionally with each event's ring runs in random order, or the
    balanced workload of section 12.1 from that seed."""
    if balanced:
        _, events = generate_cases.case_workload(random.Random(seed))
    else:
        _, events = generate_cases.case_random(random.Random(seed), run_shuffle=run_shuffle)
    return queue_entries(*generate_cases.stream_words(events))


def ratio(stream, multipliers, depth):
    rate = pairs_per_kcycle(simulate(stream, multipliers, depth))
    return rate * FRAME / (1000.0 * PARTITIONS * multipliers)


def window_ratio(stream, multipliers, depth, passes=2, span=1, **options):
    """Rate against plan over the bench's pair window (specification, section
    12.2): the case is sent passes times and the window runs from the end of
    event 0 in pass passes - span to the same word span passes later, taken
    where the filter queues it. The pairs counted are those of span passes."""
    eoe = []
    simulate(stream * passes, multipliers, depth, eoe_cycles=eoe, **options)
    events = len(stream)
    opened = eoe[(passes - 1 - span) * events]
    closed = eoe[(passes - 1) * events]
    pairs = span * sum(partition_pairs(stream))
    return pairs / (closed - opened) * FRAME / (PARTITIONS * multipliers)


def print_queue_model(depths, seeds):
    committed = queue_entries(read_hex(CASES_FOLDER / "random_seed.hex"),
                              read_hex(CASES_FOLDER / "random_hit.hex"))
    shuffled = workload_stream(generate_cases.WORKLOAD_SEED, run_shuffle=random.Random(1))
    others = [workload_stream(seed) for seed in seeds]

    print(f"Dispatcher queue model (pair rate relative to {PARTITIONS} x M / {FRAME} a cycle)")
    print(f"  M  FIFO  workload  shuffled runs  {len(seeds)} other seeds: mean  min")
    for multipliers in (4, PLAN_MULTIPLIERS, 8):
        for depth in depths:
            spread = [ratio(stream, multipliers, depth) for stream in others]
            print("  %d  %4d  %8.3f  %13.3f  %24.3f  %5.3f" % (
                multipliers, depth, ratio(committed, multipliers, depth),
                ratio(shuffled, multipliers, depth), sum(spread) / len(spread), min(spread)))
    print()


def partition_pairs(stream):
    totals = [0] * PARTITIONS
    for _, entries in stream:
        for entry in entries:
            if entry is not None:
                totals = [total + pairs for total, pairs in zip(totals, entry)]
    return totals


def print_seed_table(seeds, multipliers, depth):
    """The load bound is the ratio at which the partition with the most pairs
    of a pass uses every start, the others waiting for it."""
    print(f"Queue model for each workload seed (M = {multipliers}, FIFO {depth})")
    print("  seed  pairs  pairs of partitions 0..3   load bound  queue model")
    for seed in [generate_cases.WORKLOAD_SEED] + list(seeds):
        stream = workload_stream(seed)
        totals = partition_pairs(stream)
        bound = sum(totals) / (PARTITIONS * max(totals))
        print("  %4d  %5d  %-25s  %10.3f  %11.3f" % (
            seed, sum(totals), " ".join("%5d" % total for total in totals), bound,
            ratio(stream, multipliers, depth)))


def print_balanced_table(seeds, multipliers, depth, fixed_depth, lookahead):
    """The balanced workload and the random case of each seed in the bench's
    two-pass window and in the long window of four passes, with the design's
    FIFO, a deeper one, and a dispatcher that serves lookahead queue entries
    at once."""
    for name, balanced in (("Balanced workload", True), ("Random case", False)):
        print()
        print(f"{name} for each seed (M = {multipliers}, windows of 2 passes and of 4 passes out of 5)")
        print(f"  seed  pairs  load bound  FIFO {depth:3d}: 2 passes  4 passes   "
              f"FIFO {fixed_depth:3d}: 2 passes  4 passes   lookahead {lookahead}: 2 passes")
        rows = []
        for seed in [generate_cases.WORKLOAD_SEED] + list(seeds):
            stream = workload_stream(seed, balanced=balanced)
            totals = partition_pairs(stream)
            row = (window_ratio(stream, multipliers, depth),
                   window_ratio(stream, multipliers, depth, passes=5, span=4),
                   window_ratio(stream, multipliers, fixed_depth),
                   window_ratio(stream, multipliers, fixed_depth, passes=5, span=4),
                   window_ratio(stream, multipliers, depth, lookahead=lookahead))
            rows.append(row)
            print("  %4d  %5d  %10.3f  %19.3f  %8.3f  %19.3f  %8.3f  %24.3f" % (
                (seed, sum(totals), sum(totals) / (PARTITIONS * max(totals))) + row))
        print("  mean and worst of seeds %s: " % ",".join(str(seed) for seed in seeds)
              + "   ".join("%.3f %.3f" % (sum(column) / len(column), min(column))
                           for column in zip(*rows[1:])))


def main():
    parser = argparse.ArgumentParser(description="Solver schedule and dispatcher queue model.")
    parser.add_argument("--depths", default="16,32,40,48,64")
    parser.add_argument("--seeds", default=",".join(str(seed) for seed in generate_cases.SPREAD_SEEDS),
                        help="other workload seeds for the spread")
    parser.add_argument("--multipliers", type=int, default=4,
                        help="M of the table for each seed")
    parser.add_argument("--depth", type=int, default=48,
                        help="hit FIFO depth of the table for each seed")
    parser.add_argument("--balanced", action="store_true",
                        help="add the table of the balanced workload for each seed")
    parser.add_argument("--fixed-depth", type=int, default=96,
                        help="deeper hit FIFO of the balanced table")
    parser.add_argument("--lookahead", type=int, default=64,
                        help="queue entries served at once in the balanced table")
    arguments = parser.parse_args()
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    print_schedule()
    print_queue_model([int(depth) for depth in arguments.depths.split(",")], seeds)
    print_seed_table(seeds, arguments.multipliers, arguments.depth)
    if arguments.balanced:
        print_balanced_table(seeds, arguments.multipliers, arguments.depth, arguments.fixed_depth,
                             arguments.lookahead)
    return 0


if __name__ == "__main__":
    sys.exit(main())
