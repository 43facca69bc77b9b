#!/usr/bin/env python3
# ============================================================================
# check_partition.py : events through rtp_partition against the model
# ============================================================================

import argparse
import re
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rtp_model  # noqa: E402
import solver  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                   "verilog")

RTL_FILES = [
    "rtl/solver_pkg.sv", "rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x16.sv", "rtl/solver_reciprocal_table.sv",
    "rtl/solver_rsqrt_table.sv", "rtl/solver_context.sv", "rtl/solver_lane.sv",
    "rtl/angle_solver.sv", "rtl/mbist_march.sv", "rtl/hit_fifo.sv", "rtl/track_store.sv",
    "rtl/pair_sequencer.sv", "rtl/histogram.sv", "rtl/peak_finder.sv", "rtl/rtp_partition.sv",
]

KIT_FILES = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def set_multipliers(text, multipliers):
    changed, count = re.subn(r"SOLVER_MULTIPLIERS = \d+;", "SOLVER_MULTIPLIERS = %d;" % multipliers, text)
    if count != 1:
        raise SystemExit("SOLVER_MULTIPLIERS not found in rtp_pkg.sv")
    return changed


def word16(value):
    return value & 0xFFFF


# ----------------------------------------------------------------------------
# Expected words of one partition
# ----------------------------------------------------------------------------

def event_results(config, tracks, hits):
    """Result words of one partition for one event, and its pair count."""
    if not tracks:
        return [rtp_model.EMPTY_RESULT], 0
    histograms = [[0] * rtp_model.BINS for _ in tracks]
    pairs = 0
    for hit_x, hit_y, mask in hits:
        for slot, track in enumerate(tracks):
            if mask >> slot & 1:
                pairs += 1
                cosine = solver.solve(hit_x, hit_y, track, config)
                rtp_model.add_count(histograms[slot], rtp_model.histogram_bin(cosine, track))
    words = []
    for slot, histogram in enumerate(histograms):
        peak_bin, signal = rtp_model.find_peak(histogram, config)
        words.append(rtp_model.pack_result(slot << 2, peak_bin, signal))
    words[-1] |= 1 << 31
    return words, pairs


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def make_track(rng, config, hits_xy):
    direction = rng.uniform(0, 2 * math.pi)
    track = {
        "ex": rng.randint(-3000, 3000),
        "ey": rng.randint(-3000, 3000),
        "ux": int(round(8192 * math.cos(direction))),
        "uy": int(round(8192 * math.sin(direction))),
    }
    cosines = sorted(solver.solve(x, y, track, config) for x, y in hits_xy)
    low, high = cosines[len(cosines) // 10], cosines[-1 - len(cosines) // 10]
    span = max(high - low, 16)
    track["offset"] = max(-32768, min(32767, low - span // 8))
    track["scale"] = min(65535, (30 * 8192) // span)
    return track


def make_case(rng, events, prefix, dense):
    config = {
        "mirror_cx": rng.randrange(12000, 20000),
        "mirror_cy": rng.randrange(12000, 20000),
        "mirror_scale": rng.randrange(6000, 16000),
        "peak_threshold": rng.choice([0, 4, 12]),
        "sideband_distance": rng.randrange(4),
    }
    config_word = rtp_model.pack_config(config["mirror_cx"], config["mirror_cy"],
                                        config["mirror_scale"], config["peak_threshold"],
                                        config["sideband_distance"])
    seeds = [(2, 0, 0, config_word)]
    hit_words = []
    expected = []
    total_pairs = 0
    for event in range(events):
        count = rng.choice([0, 1, 3, 8, 8, 5]) if event and not dense else 8
        hit_count = rng.randrange(200, 300) if dense else rng.randrange(5, 60)
        hits_xy = [(rng.randrange(config["mirror_cx"] - 3000, config["mirror_cx"] + 3000),
                    rng.randrange(config["mirror_cy"] - 3000, config["mirror_cy"] + 3000))
                   for _ in range(hit_count)]
        # repeated hits give each track a peak above the spread
        for _ in range(3):
            hits_xy += [hits_xy[rng.randrange(hit_count)]] * rng.randrange(4, 16)
        rng.shuffle(hits_xy)
        tracks = [make_track(rng, config, hits_xy) for _ in range(count)]
        for slot, track in enumerate(tracks):
            word1 = (word16(track["ex"]) | word16(track["ey"]) << 16 | word16(track["ux"]) << 32
                     | word16(track["uy"]) << 48)
            word2 = word16(track["offset"]) | track["scale"] << 16 | rng.randrange(1 << 32) << 32
            seeds.append((0, slot, 1, word1))
            seeds.append((0, slot, 2, word2))
        seeds.append((1, 0, 0, count | rng.randrange(1 << 20) << 8))
        hits = []
        for x, y in hits_xy:
            mask = rng.randrange(256) if rng.random() < 0.9 else 0
            if dense:
                mask = rng.choice([1, 2, 4, 8, 16, 32, 64, 128, 3, 12, 48])
            hits.append((x, y, mask))
            hit_words.append(mask << 30 | y << 15 | x)
        hit_words.append(1 << 38 | rng.randrange(1 << 38))
        words, pairs = event_results(config, tracks, [(x, y, m & ((1 << count) - 1)) for x, y, m in hits])
        expected += words
        total_pairs += pairs
    with open(prefix + "_seed.hex", "w") as handle:
        for kind, slot, word, data in seeds:
            handle.write("%018x\n" % (kind << 69 | slot << 66 | word << 64 | data))
    with open(prefix + "_hit.hex", "w") as handle:
        for value in hit_words:
            handle.write("%010x\n" % value)
    with open(prefix + "_count.txt", "w") as handle:
        handle.write("%d %d %d\n" % (len(seeds), len(hit_words), len(expected)))
    return expected, total_pairs


def build(build_dir, multipliers, simulator):
    os.makedirs(build_dir, exist_ok=True)
    package = os.path.join(build_dir, "rtp_pkg.sv")
    with open(os.path.join(ROOT, "rtl", "rtp_pkg.sv")) as handle:
        text = handle.read()
    with open(package, "w") as handle:
        handle.write(set_multipliers(text, multipliers))
    sources = [package] + [os.path.join(ROOT, name) for name in RTL_FILES]
    sources += [os.path.join(KIT, name) for name in KIT_FILES]
    sources += [os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v"),
                os.path.join(ROOT, "tests", "unit", "partition", "partition_bench.sv")]
    if simulator == "icarus":
        image = os.path.join(build_dir, "partition_bench.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "partition_bench", "-o", image] + sources
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", image]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "partition_bench",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--Mdir", os.path.join(build_dir, "obj"), "-o", "partition_bench"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(build_dir, "obj", "partition_bench")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--multipliers", type=int, default=6)
    parser.add_argument("--events", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bist", action="store_true")
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--stream", action="store_true")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_solver", "partition"))
    arguments = parser.parse_args()

    build_dir = os.path.join(arguments.build, "%s_m%d" % (arguments.simulator, arguments.multipliers))
    simulator = build(build_dir, arguments.multipliers, arguments.simulator)
    prefix = os.path.join(build_dir, "case%d" % arguments.seed)
    expected, pairs = make_case(random.Random(arguments.seed), arguments.events, prefix,
                                arguments.stream)
    command = simulator + ["+prefix=" + prefix]
    if arguments.bist:
        command.append("+bist")
        expected = expected * 2
        pairs = pairs * 2
    if arguments.fault:
        command.append("+fault")
    if arguments.stream:
        command.append("+stream")
    run = subprocess.run(command, check=True, capture_output=True, text=True, cwd=build_dir)
    print(run.stdout.strip())
    with open(prefix + "_rtl.txt") as handle:
        lines = handle.read().splitlines()
    got = [int(line, 16) for line in lines if not line.startswith("#")]
    summary = [line for line in lines if line.startswith("#")]
    mismatches = 0
    for index in range(max(len(got), len(expected))):
        rtl = got[index] if index < len(got) else None
        model = expected[index] if index < len(expected) else None
        if rtl != model:
            mismatches += 1
            if mismatches <= 10:
                print("word %d: rtl %s model %s" % (index, rtl and "%08x" % rtl, model and "%08x" % model))
    nonzero = sum(1 for word in expected if word & 0x3FFFF)
    print("%s: %d result words (%d with a signal), %d pairs, %d mismatches, %s"
          % ("PASS" if mismatches == 0 else "FAIL", len(expected), nonzero, pairs, mismatches,
             summary[0] if summary else "no summary"))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
