#!/usr/bin/env python3
# ============================================================================
# starts.py : summary of the start probe's records for one run
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "model"))
import rtp_model as model  # noqa: E402
import schedule  # noqa: E402

PARTITIONS = 4
FRAME = 48
CASES = ("workload", "random")
PASSES = 2
LOST = ("E", "W", "O", "F", "H")


def read_probe(path):
    starts = []
    timeline = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("probe S"):
            starts.append({"partition": int(fields[2]), "cycle": int(fields[3]), "code": fields[4],
                           "level": int(fields[5]), "spine": int(fields[6]),
                           "wait": int(fields[7], 16), "queue": int(fields[8]),
                           "seeds": int(fields[9]), "entry": int(fields[10])})
        elif line.startswith("probe T"):
            timeline.append((int(fields[2]), fields[3], [int(field) for field in fields[4:]]))
    return starts, timeline


def multipliers(path):
    found = re.findall(r"^FIGURE solver_multipliers (\d+)$", path.read_text(), re.MULTILINE)
    return int(found[0])


# ----------------------------------------------------------------------------
# Events of the run
# ----------------------------------------------------------------------------

def dispatched_event(starts):
    """Run event of the entry in the dispatcher at each start record: the
    entry number falls back to 0 when a new event reaches the dispatcher."""
    event = 0
    last = -1
    for record in starts:
        if record["entry"] < last:
            event += 1
        last = record["entry"]
        record["event"] = event


def case_streams(case_dir):
    streams = {}
    for name in CASES:
        seed_words = schedule.read_hex(case_dir / f"{name}_seed.hex")
        hit_words = schedule.read_hex(case_dir / f"{name}_hit.hex")
        events = model.frame_events(seed_words)
        hits = model.split_hit_events(hit_words)
        streams[name] = []
        for tracks, event_hits in zip(events, hits):
            masks = [mask for mask in (model.box_mask(tracks, x, y) for x, y in event_hits) if mask]
            streams[name].append(masks)
    return streams


def run_event(streams, number):
    """Case name, case event and entry masks of event number of the run."""
    for name in CASES:
        count = len(streams[name]) * PASSES
        if number < count:
            return name, number % len(streams[name]), streams[name][number % len(streams[name])]
        number -= count
    return None, None, []


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def hold_periods(records, first, last, gap=2):
    """Periods in which the dispatcher held its head for one partition,
    sampled at the start cycles and joined across gaps of up to gap starts."""
    samples = [record for record in records if record["partition"] == 0 and first <= record["cycle"] < last]
    periods = []
    for holder in range(PARTITIONS):
        current = None
        missed = 0
        for record in samples:
            if record["wait"] >> holder & 1:
                if current is None:
                    current = [record, record]
                current[1] = record
                missed = 0
            elif current is not None:
                missed += 1
                if missed > gap:
                    periods.append((holder, current[0], current[1]))
                    current = None
        if current is not None:
            periods.append((holder, current[0], current[1]))
    return periods


def entry_pairs(masks, low, high):
    pairs = [0] * PARTITIONS
    for mask in masks[low:high + 1]:
        for track in range(32):
            pairs[track % PARTITIONS] += mask >> track & 1
    return pairs


def report(seed, path, case_dir, longest):
    starts, timeline = read_probe(path)
    dispatched_event(starts)
    streams = case_streams(case_dir)
    lanes = multipliers(path)
    port_eoe = [cycle for cycle, what, _ in timeline if what == "port_eoe"]

    print(f"seed {seed}: {path}")
    for index, name in enumerate(CASES):
        events = len(streams[name])
        base = index * events * PASSES
        opened, closed = port_eoe[base], port_eoe[base + events]
        window = [record for record in starts if opened <= record["cycle"] < closed]
        pairs = sum(bin(mask).count("1") for masks in streams[name] for mask in masks)
        rate = 1000.0 * pairs / (closed - opened)
        print(f"  {name}: window {opened} to {closed} ({closed - opened} cycles), {pairs} pairs, "
              f"{rate:.1f} per kcycle, {rate * FRAME / (4000.0 * lanes):.3f} of plan")
        print("    partition  starts  pairs  markers  empty  eoe wait  other   head held for it")
        for p in range(PARTITIONS):
            own = [record for record in window if record["partition"] == p]
            codes = collections.Counter(record["code"] for record in own)
            held = sum(1 for record in own if record["wait"] >> p & 1)
            other = sum(codes[code] for code in ("O", "F", "H"))
            print(f"    {p:9d}  {len(own):6d}  {codes['P']:5d}  {codes['M']:7d}  {codes['E']:5d}"
                  f"  {codes['W']:8d}  {other:5d}   {held:5d} starts")
        empty = [record for record in window if record["code"] == "E"]
        spine = sum(record["spine"] for record in empty)
        seeds = sum(record["seeds"] for record in empty)
        blocked = sum(1 for record in empty if record["wait"] & ~(1 << record["partition"]))
        print(f"    of {len(empty)} empty starts: {blocked} with the dispatcher holding its head for "
              f"another partition, {spine} with a hit on the spine, {seeds} with the filter waiting "
              "for seeds")

        periods = []
        for holder, begin, end in hold_periods(starts, opened, closed):
            lost = [sum(1 for record in window if record["partition"] == p and record["code"] in LOST
                        and begin["cycle"] <= record["cycle"] <= end["cycle"]) for p in range(PARTITIONS)]
            periods.append((sum(lost), holder, begin, end, lost))
        periods.sort(key=lambda period: period[0], reverse=True)
        if periods and periods[0][0]:
            print("    periods with the head held for one partition, by starts lost in them "
                  "(entries numbered in their event)")
            print("      held for  cycles          lost p0..p3        pairs of the entries p0..p3  "
                  "run event (case event) entries")
        for total, holder, begin, end, lost in periods[:longest]:
            if not total:
                break
            pairs = [0] * PARTITIONS
            spans = []
            for event in range(begin["event"], end["event"] + 1):
                name, case_event, masks = run_event(streams, event)
                low = begin["entry"] if event == begin["event"] else 0
                high = end["entry"] if event == end["event"] else len(masks) - 1
                pairs = [a + b for a, b in zip(pairs, entry_pairs(masks, low, high))]
                spans.append(f"{event} ({name} {case_event}) {low}-{high}")
            print(f"      {holder:8d}  {begin['cycle']:6d}-{end['cycle']:<6d}  "
                  f"{' '.join(f'{count:3d}' for count in lost)}    "
                  f"{' '.join(f'{count:4d}' for count in pairs)}    {', '.join(spans)}")

    print("  timeline (run events in order; cycles of the end of event at each stage)")
    port = [cycle for cycle, kind, _ in timeline if kind == "port_eoe"]
    filtered = [cycle for cycle, kind, _ in timeline if kind == "filter_eoe"]
    per_partition = collections.defaultdict(list)
    for cycle, kind, values in timeline:
        if kind in ("head_eoe", "marker", "scan_end"):
            per_partition[(kind, values[0])].append(cycle)

    # the first scan end of every partition is the bank clearing after reset
    def cells(kind, index):
        found = [per_partition[(kind, p)] for p in range(PARTITIONS)]
        return " ".join(f"{cycles[index]:6d}" if index < len(cycles) else "     -" for cycles in found)

    print("    event  port    filter  heads p0..p3 (EOE at FIFO head)   markers p0..p3"
          "                scan ends p0..p3")
    for event, cycle in enumerate(port):
        queued = f"{filtered[event]:6d}" if event < len(filtered) else "     -"
        print(f"    {event:5d}  {cycle:6d}  {queued}  {cells('head_eoe', event)}   "
              f"{cells('marker', event)}   {cells('scan_end', event + 1)}")

    waits = sum(1 for record in starts if record["code"] == "W")
    stalls = collections.Counter(values[0] for _, kind, values in timeline if kind == "result_stall")
    print(f"    starts lost to an end of event waiting for the peak finder in the whole run: {waits}; "
          f"result stalls begun: {dict(sorted(stalls.items()))}")


def main():
    parser = argparse.ArgumentParser(description="Summary of the start probe of one run.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--cases", type=pathlib.Path,
                        help="case folder (default: seed_SEED beside the log)")
    parser.add_argument("--longest", type=int, default=5)
    parser.add_argument("log", type=pathlib.Path)
    arguments = parser.parse_args()
    case_dir = arguments.cases or arguments.log.parent / f"seed_{arguments.seed}"
    report(arguments.seed, arguments.log, case_dir, arguments.longest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
