#!/usr/bin/env python3
# ============================================================================
# check_solver.py : random pairs through the RTL solver against the model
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

import solver  # noqa: E402

RTL_FILES = [
    "rtl/clock_gate.sv",
    "rtl/solver_pkg.sv",
    "rtl/solver_reciprocal_table.sv",
    "rtl/solver_rsqrt_table.sv",
    "rtl/solver_context.sv",
    "rtl/solver_lane.sv",
    "rtl/angle_solver.sv",
]


def set_multipliers(text, multipliers):
    changed, count = re.subn(r"SOLVER_MULTIPLIERS = \d+;", "SOLVER_MULTIPLIERS = %d;" % multipliers, text)
    if count != 1:
        raise SystemExit("SOLVER_MULTIPLIERS not found in rtp_pkg.sv")
    return changed


def signed16(value):
    return value & 0xFFFF


def random_config(rng):
    return {
        "mirror_cx": rng.randrange(1 << 15),
        "mirror_cy": rng.randrange(1 << 15),
        "mirror_scale": rng.randrange(1 << 15),
    }


def detector_pair(rng, config):
    # hit on a ring around the mirror centre, track near the mirror axis
    radius = rng.uniform(0.2, 0.9) * 8192 * 32768 / max(config["mirror_scale"], 1)
    angle = rng.uniform(0, 2 * math.pi)
    hit_x = int(config["mirror_cx"] + radius * math.cos(angle))
    hit_y = int(config["mirror_cy"] + radius * math.sin(angle))
    hit_x = min(max(hit_x, 0), 32767)
    hit_y = min(max(hit_y, 0), 32767)
    direction = rng.uniform(0, 2 * math.pi)
    track = {
        "ex": rng.randint(-4096, 4096),
        "ey": rng.randint(-4096, 4096),
        "ux": int(round(8192 * math.cos(direction))),
        "uy": int(round(8192 * math.sin(direction))),
    }
    return hit_x, hit_y, track


def raw_pair(rng):
    track = {name: rng.randint(-32768, 32767) for name in ("ex", "ey", "ux", "uy")}
    return rng.randrange(1 << 15), rng.randrange(1 << 15), track


def write_case(path, rng, config, count):
    lines = []
    expected = []
    for _ in range(count):
        slot = rng.randrange(8)
        window = rng.randrange(1 << 32)
        if rng.random() < 0.03:
            loaded = rng.randrange(9)
            word = (1 << 133) | (slot << 130) | (loaded << 126)
            lines.append("%034x" % word)
            expected.append((1, None, 0, loaded, 0))
            continue
        if rng.random() < 0.5:
            hit_x, hit_y, track = detector_pair(rng, config)
        else:
            hit_x, hit_y, track = raw_pair(rng)
        cosine = solver.solve(hit_x, hit_y, track, config)
        packed_track = (signed16(track["ex"]) | signed16(track["ey"]) << 16
                        | signed16(track["ux"]) << 32 | signed16(track["uy"]) << 48)
        word = (slot << 130) | (hit_x << 111) | (hit_y << 96) | (window << 64) | packed_track
        lines.append("%034x" % word)
        expected.append((0, cosine, slot, window & 0xFFFF, window >> 16))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(path + ".count", "w") as handle:
        handle.write("%d\n" % count)
    config_word = (config["mirror_cx"] | config["mirror_cy"] << 15
                   | config["mirror_scale"] << 30)
    with open(path + ".config", "w") as handle:
        handle.write("%016x\n" % config_word)
    return expected


def build(build_dir, multipliers):
    os.makedirs(build_dir, exist_ok=True)
    package = os.path.join(build_dir, "rtp_pkg.sv")
    with open(os.path.join(ROOT, "rtl", "rtp_pkg.sv")) as handle:
        text = handle.read()
    text = set_multipliers(text, multipliers)
    with open(package, "w") as handle:
        handle.write(text)
    sources = [package] + [os.path.join(ROOT, name) for name in RTL_FILES]
    sources += [os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v"),
                os.path.join(ROOT, "tests", "unit", "solver", "solver_bench.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "solver_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", os.path.join(build_dir, "obj"),
               "-o", "solver_bench"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build_dir, "obj", "solver_bench")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--multipliers", type=int, default=6)
    parser.add_argument("--pairs", type=int, default=2000)
    parser.add_argument("--configs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_solver"))
    arguments = parser.parse_args()

    build_dir = os.path.join(arguments.build, "m%d" % arguments.multipliers)
    binary = build(build_dir, arguments.multipliers)
    rng = random.Random(arguments.seed)
    failures = 0
    total = 0
    for run in range(arguments.configs):
        config = random_config(rng)
        vectors = os.path.join(build_dir, "pairs_%d.hex" % run)
        results = os.path.join(build_dir, "results_%d.txt" % run)
        expected = write_case(vectors, rng, config, arguments.pairs)
        subprocess.run([binary, "+vectors=" + vectors, "+results=" + results],
                       check=True, stdout=subprocess.DEVNULL, cwd=build_dir)
        with open(results) as handle:
            lines = handle.read().splitlines()
        summary = [line for line in lines if line.startswith("#")]
        rows = [tuple(int(v) for v in line.split()) for line in lines if not line.startswith("#")]
        if len(rows) != len(expected):
            print("FAIL run %d: %d results for %d pairs" % (run, len(rows), len(expected)))
            failures += 1
            continue
        for index, (got, want) in enumerate(zip(rows, expected)):
            total += 1
            if want[0]:
                same = got[0] == 1 and got[3] == want[3]
            else:
                same = got == want
            if not same:
                failures += 1
                if failures <= 10:
                    print("FAIL run %d pair %d: rtl %s model %s" % (run, index, got, want))
        cycles, starts = (int(summary[0].split()[2]), int(summary[0].split()[4]))
        print("run %d: %d pairs, %d starts over %d cycles (%.2f cycles a start)"
              % (run, len(rows), starts, cycles, cycles / max(starts - 1, 1)))
    print("%s: %d results checked, %d mismatches, M = %d"
          % ("PASS" if failures == 0 else "FAIL", total, failures, arguments.multipliers))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
