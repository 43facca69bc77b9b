#!/usr/bin/env python3
# ============================================================================
# correlate.py : placement wire estimate against sign-off extraction
# ============================================================================

import argparse
import csv
import re
import statistics
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kOhm) of every net."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_unit = float(value) * UNITS[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_unit = float(value) * UNITS[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                name = names.get(name, name).replace("\\", "")
                net = nets.setdefault(name, [float(total) * c_unit, 0.0])
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                net[1] += float(line.split()[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"correlate.py: no units in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("kinds")
    parser.add_argument("--signal-rc", nargs=2, type=float, required=True,
                        metavar=("KOHM_PER_UM", "PF_PER_UM"))
    parser.add_argument("--clock-rc", nargs=2, type=float, required=True,
                        metavar=("KOHM_PER_UM", "PF_PER_UM"))
    parser.add_argument("--min-length", type=float, default=500.0)
    parser.add_argument("--endpoints", nargs=2, metavar=("ESTIMATED", "EXTRACTED"),
                        help="report_checks -format end of one estimate and of the extraction")
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    with open(args.kinds) as stream:
        kinds = {row["net"].replace("\\", ""): row["kind"] for row in csv.DictReader(stream)}

    rows = {}
    missing = 0
    for name, kind in kinds.items():
        if name not in estimate:
            continue
        if name not in extracted:
            missing += 1
            continue
        r_wire, c_wire = args.clock_rc if kind in ("clock", "trunk") else args.signal_rc
        c_est, r_est = estimate[name]
        length = c_est / c_wire
        if length < args.min_length:
            continue
        c_ext, r_ext = extracted[name]
        rows.setdefault(kind, []).append((name, length, c_est, c_ext, r_est, r_ext))
    if not rows:
        sys.exit("correlate.py: no net above the length limit")

    print(f"nets of at least {args.min_length:.0f} um of estimated length; "
          f"{missing} nets of the estimate have no extraction")
    print(f"{'kind':10s} {'nets':>5s} {'length um':>10s} {'C ext/est':>10s} {'C min':>7s} {'C max':>7s} "
          f"{'R ext/est':>10s} {'R min':>7s} {'R max':>7s} {'C fit pF/um':>12s} {'R fit kOhm/um':>14s}")
    rows["all signal"] = [row for kind in ("broadcast", "gather", "other") for row in rows.get(kind, [])]
    rows["all clock"] = [row for kind in ("clock", "trunk") for row in rows.get(kind, [])]
    fits = {}
    for kind in list(sorted(k for k in rows if not k.startswith("all"))) + ["all signal", "all clock"]:
        data = rows[kind]
        length = sum(row[1] for row in data)
        c_ratio = sum(row[3] for row in data) / sum(row[2] for row in data)
        r_ratio = sum(row[5] for row in data) / sum(row[4] for row in data)
        c_each = [row[3] / row[2] for row in data]
        r_each = [row[5] / row[4] for row in data if row[4] > 0]
        fits[kind] = (sum(row[3] for row in data) / length, sum(row[5] for row in data) / length)
        print(f"{kind:10s} {len(data):5d} {length:10.0f} {c_ratio:10.3f} {min(c_each):7.3f} {max(c_each):7.3f} "
              f"{r_ratio:10.3f} {min(r_each):7.3f} {max(r_each):7.3f} {fits[kind][0]:12.4e} {fits[kind][1]:14.4e}")
        spread = sorted(row[3] / row[1] / fits[kind][0] for row in data)
        print(f"{'':10s} per-net C over the fit: median {statistics.median(spread):.3f}, "
              f"90th percentile {spread[int(0.9 * (len(spread) - 1))]:.3f}, "
              f"95th {spread[int(0.95 * (len(spread) - 1))]:.3f}, largest {spread[-1]:.3f}")
        if kind.startswith("all"):
            continue
        worst = sorted(data, key=lambda row: row[3] / row[2], reverse=True)[:3]
        for name, length, c_est, c_ext, r_est, r_ext in worst:
            print(f"    {name[:60]:60s} {length:7.0f} um  C {c_est * 1e3:7.1f} -> {c_ext * 1e3:7.1f} fF"
                  f"  R {r_est * 1e3:7.1f} -> {r_ext * 1e3:7.1f} ohm")
    if args.endpoints:
        compare_endpoints(*args.endpoints)
    return 0


def read_endpoints(path, group="core_clk"):
    """Setup slack of each endpoint of one path group."""
    slacks = {}
    current = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"max_delay/setup group (\S+)", line)
            if found:
                current = found.group(1)
                continue
            found = re.match(r"(\S+) \((\S+)\)\s+\S+\s+\S+\s+(\S+)", line)
            if found and current == group:
                slacks[found.group(1)] = float(found.group(3))
    if not slacks:
        sys.exit(f"correlate.py: no {group} endpoint in {path}")
    return slacks


def compare_endpoints(estimated_path, extracted_path):
    estimated = read_endpoints(estimated_path)
    extracted = read_endpoints(extracted_path)
    common = sorted(name for name in extracted if name in estimated)
    if not common:
        sys.exit("correlate.py: the endpoint lists share no endpoint")
    optimism = sorted(estimated[name] - extracted[name] for name in common)
    last = len(optimism) - 1
    print(f"setup slack, estimate minus extraction, over {len(common)} core_clk endpoints (ns):")
    print(f"  least {optimism[0]:+.3f}, median {statistics.median(optimism):+.3f}, "
          f"90th percentile {optimism[int(0.9 * last)]:+.3f}, 95th {optimism[int(0.95 * last)]:+.3f}, "
          f"99th {optimism[int(0.99 * last)]:+.3f}, largest {optimism[-1]:+.3f}")


if __name__ == "__main__":
    sys.exit(main())
