#!/usr/bin/env python3
# ============================================================================
# workload_ir.py : activity window, feed points and workload grid figures
# ============================================================================

import argparse
import ast
import csv
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import types
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Himlung-RTP specification, section 11
SUPPLY_V = 1.2
WORKLOAD_MARGIN = 1.25
IR_SHARE_PCT = {"partition": 0.64, "top": 0.96}
IR_BUDGET_PCT = 2.0
DENSITY_SHARE_PCT = 60.0

LEVELS = ("partition", "top")
MAP_WIDTH = 600


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Shared LEF reading of the current density check
# ----------------------------------------------------------------------------
# current_density.py runs its whole check when it is imported, so its
# functions are taken from its source without the closing call of main.
def current_density_module():
    path = os.path.join(ROOT, "tests", "power", "current_density.py")
    tree = ast.parse(open(path).read(), path)
    last = tree.body[-1]
    if not (isinstance(last, ast.Expr) and ast.unparse(last) == "sys.exit(main())"):
        raise ReportError(f"{path} no longer ends in sys.exit(main())")
    tree.body = tree.body[:-1]
    module = types.ModuleType("current_density")
    module.__file__ = path
    exec(compile(tree, path, "exec"), module.__dict__)
    if module.WORKLOAD_MARGIN != WORKLOAD_MARGIN or 100 * module.LIMIT_SHARE != DENSITY_SHARE_PCT:
        raise ReportError("current_density.py and this script disagree on the margin or the limit share")
    return module


# ----------------------------------------------------------------------------
# Activity window
# ----------------------------------------------------------------------------
STATE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")
NET = re.compile(r"\s*\((\S+) \(T0 ")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


# Verilator counts the time before the dump as part of the file's duration
# and as level 0 of every net, so that time is taken off both.  Each
# instance under the bench gets a table of its nets: name, transitions per
# ns and share of time at 1.
def split_activity(arguments):
    opened_ns = float(arguments.open_ns)
    step = offset = duration = None
    path = []
    tables = {}
    depth = 0
    for line in open(arguments.saif):
        before = depth
        depth += line.count("(") - line.count(")")
        found = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
        if found:
            step = int(found.group(1)) * UNITS[found.group(2)]
            offset = round(opened_ns * 1e-9 / step)
            continue
        found = re.match(r"\s*\(DURATION\s+(\d+)\)", line)
        if found:
            if offset is None:
                raise ReportError("the activity file gives its duration before its time scale")
            duration = int(found.group(1)) - offset
            if duration <= 0:
                raise ReportError(f"the window opens after the end of the file ({found.group(1)} steps)")
            continue
        found = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
        if found:
            path = path[:before - 1] + [found.group(1)]
            continue
        states = dict(STATE.findall(line))
        if "T0" not in states:
            continue
        if duration is None:
            raise ReportError("the activity file gives nets before its duration")
        level_zero = int(states["T0"]) - offset
        level_one = int(states.get("T1", 0))
        if level_zero < 0 or level_zero + level_one + sum(int(states.get(n, 0)) for n in ("TX", "TZ")) != duration:
            raise ReportError(f"net times do not add up to the window: {line.strip()[:120]}")
        name = NET.match(line).group(1).replace("\\[", "[").replace("\\]", "]")
        scope = "/".join(path[:depth - 2])
        tables.setdefault(scope, []).append((name, int(states["TC"]) / (duration * step * 1e9),
                                             level_one / duration))
    if duration is None or depth != 0:
        raise ReportError(f"{arguments.saif} holds no duration or is cut short")

    os.makedirs(arguments.out, exist_ok=True)
    written = 0
    for scope, nets in sorted(tables.items()):
        if scope != arguments.top and not scope.startswith(arguments.top + "/"):
            continue
        with open(os.path.join(arguments.out, scope.replace("/", ".") + ".tsv"), "w") as out:
            for name, density, duty in nets:
                out.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
        print(f"activity   {scope}: {len(nets)} nets")
        written += 1
    if not written:
        raise ReportError(f"{arguments.saif} has no nets under {arguments.top}")
    print(f"window     {duration * step * 1e9:.1f} ns")


# ----------------------------------------------------------------------------
# Feed points of the top
# ----------------------------------------------------------------------------
def write_sources(arguments):
    with open(arguments.config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources", {})
    if not sources:
        raise ReportError(f"{arguments.config} has no [power] sources")
    with open(arguments.out, "w") as out:
        for net, points in sorted(sources.items()):
            if not points:
                raise ReportError(f"{arguments.config}: no feed point for {net}")
            for point in points:
                if len(point) != 3 or not isinstance(point[0], str):
                    raise ReportError(f"{arguments.config}: feed point {point} is not [layer, x, y]")
            listed = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points)
            out.write(f"set sources({net}) {{{listed}}}\n")
            print(f"feed       {net}: {len(points)} points on {', '.join(sorted({p[0] for p in points}))}")


# ----------------------------------------------------------------------------
# Layer resistances of the technology LEF
# ----------------------------------------------------------------------------
# The flow's databases keep the platform's signal wire correlation values
# (set_layer_rc), ten times the LEF's sheet resistance on Metal1 and a tenth
# of its via resistance, so the grid is solved with the LEF's own values.
def write_resistances(arguments):
    text = re.sub(r"#[^\n]*", "", open(arguments.lef).read())
    found = {}
    blocks = re.finditer(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text,
                         re.MULTILINE | re.DOTALL)
    for block in blocks:
        name, body = block.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        pattern = r"\bRESISTANCE\s+RPERSQ\s+(\S+)\s*;" if kind.group(1) == "ROUTING" else \
            r"\bRESISTANCE\s+([0-9.eE+-]+)\s*;"
        values = re.findall(pattern, body)
        if len(values) != 1 or not float(values[0]) > 0:
            raise ReportError(f"{arguments.lef}: layer {name} has no single positive resistance")
        found[name] = float(values[0])
    if not found:
        raise ReportError(f"{arguments.lef}: no layer resistance found")
    with open(arguments.out, "w") as out:
        for name, value in found.items():
            out.write(f"set resistance({name}) {value:g}\n")
    print("resistance " + ", ".join(f"{name} {value:g}" for name, value in found.items()))


# ----------------------------------------------------------------------------
# Results of one level
# ----------------------------------------------------------------------------
def read_figures(folder):
    path = os.path.join(folder, "figures.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    annotated = {}
    power = {}
    measured = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "ANNOTATED":
            annotated[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "POWER" and fields[2] == "measured":
            measured[fields[1]] = float(fields[6])
        elif fields[0] == "POWER":
            power.setdefault(fields[1], {})[fields[2]] = [float(value) for value in fields[3:7]]
        else:
            raise ReportError(f"{path}: cannot read '{line.strip()}'")
    return annotated, power, measured


# one session log for each supply net, with its nominal voltage and the
# solver's report
def read_solver_reports(folder):
    reports = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.log")
        log = open(path).read()
        grid = re.findall(rf"^GRID {net} (\S+)$", log, re.MULTILINE)
        blocks = re.findall(r"#+ IR report #+\n(.*?)\n#+\n", log, re.DOTALL)
        if len(grid) != 1 or len(blocks) != 1:
            raise ReportError(f"{path}: no single IR report")
        values = dict(re.findall(r"^(.*?)\s*:\s*(\S+)", blocks[0], re.MULTILINE))
        try:
            if values["Net"] != net:
                raise ValueError
            reports[net] = {"volts": float(grid[0]), "power": float(values["Total power"]),
                            "worst": float(values["Worstcase IR drop"])}
        except (KeyError, ValueError):
            raise ReportError(f"{path}: the IR report cannot be read")
    return reports


def read_voltages(path, net_volts):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for row in rows:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            points.append((x, y, abs(volts - net_volts), row[0]))
    if not points:
        raise ReportError(f"{path} holds no voltages")
    return points


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
# glyphs of five rows each
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "0 0 0 0 1", " ": "00 00 00 00 00",
    "m": "00000 00000 11110 10101 10101", "V": "101 101 101 101 010",
}


def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 170, 230)), (0.5, (60, 190, 90)),
             (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def draw_map(path, points, extent, worst):
    x_low, y_low, x_high, y_high = extent
    scale = MAP_WIDTH / (x_high - x_low)
    plot_height = max(1, round((y_high - y_low) * scale))
    bar = 40
    height = plot_height + bar
    pixels = bytearray([255] * (MAP_WIDTH * height * 3))
    drop = [-1.0] * (MAP_WIDTH * plot_height)
    for x, y, value, _ in points:
        column = min(MAP_WIDTH - 1, max(0, int((x - x_low) * scale)))
        row = min(plot_height - 1, max(0, int((y_high - y) * scale)))
        drop[row * MAP_WIDTH + column] = max(drop[row * MAP_WIDTH + column], value)

    def put(column, row, rgb):
        if 0 <= column < MAP_WIDTH and 0 <= row < height:
            pixels[(row * MAP_WIDTH + column) * 3:(row * MAP_WIDTH + column) * 3 + 3] = bytes(rgb)

    # Cell rows are finer than a pixel, so a pixel without a pin takes the
    # largest drop found within two pixels.
    filled = list(drop)
    for index, value in enumerate(drop):
        if value >= 0:
            continue
        column, row = index % MAP_WIDTH, index // MAP_WIDTH
        near = [drop[(row + dy) * MAP_WIDTH + column + dx] for dy in range(-2, 3) for dx in range(-2, 3)
                if 0 <= row + dy < plot_height and 0 <= column + dx < MAP_WIDTH]
        filled[index] = max(near)
    drop = filled

    for index, value in enumerate(drop):
        put(index % MAP_WIDTH, index // MAP_WIDTH, (225, 225, 225) if value < 0 else colour(value / worst))

    # colour bar from no drop to the worst drop, labelled at both ends
    for column in range(20, MAP_WIDTH - 20):
        for row in range(plot_height + 8, plot_height + 20):
            put(column, row, colour((column - 20) / (MAP_WIDTH - 41)))

    def text(column, row, string):
        for glyph in string:
            rows = GLYPHS[glyph].split()
            for y, bits in enumerate(rows):
                for x, bit in enumerate(bits):
                    if bit == "1":
                        for dx in (0, 1):
                            for dy in (0, 1):
                                put(column + 2 * x + dx, row + 2 * y + dy, (0, 0, 0))
            column += 2 * len(rows[0]) + 2

    text(20, plot_height + 25, "0 mV")
    label = f"{worst * 1000:.2f} mV"
    width = sum(2 * len(GLYPHS[glyph].split()[0]) + 2 for glyph in label)
    text(MAP_WIDTH - 20 - width, plot_height + 25, label)
    write_png(path, MAP_WIDTH, height, pixels)


def net_extent(shapes_path):
    dbu = None
    extent = [math.inf, math.inf, -math.inf, -math.inf]
    for line in open(shapes_path):
        fields = line.split("\t")
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "wire":
            box = [int(value) for value in fields[2:6]]
            extent = [min(extent[0], box[0]), min(extent[1], box[1]),
                      max(extent[2], box[2]), max(extent[3], box[3])]
    if dbu is None or extent[0] == math.inf:
        raise ReportError(f"{shapes_path} holds no wires")
    return [value / dbu for value in extent]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(arguments):
    density = current_density_module()
    try:
        return judge(arguments, density)
    except density.CheckError as error:
        raise ReportError(str(error))


def judge(arguments, density):
    layers, limits = density.read_limits(arguments.lef)
    scale = arguments.scale
    results = {}
    checks = []
    problems = {}

    def check(name, value, limit, unit="%"):
        passed = value < limit
        checks.append((name, value, limit, unit, passed))

    print(f"LEF        {arguments.lef}")
    print(f"scale      {scale:g} on every instance power")
    print()
    for level, (folder, database) in zip(LEVELS, (arguments.partition, arguments.top)):
        annotated, power, measured = read_figures(folder)
        solver = read_solver_reports(folder)
        if not annotated or not power:
            raise ReportError(f"{folder}: missing activity or power figures")

        # activity of the level's own scope
        scope = [name for name in annotated if level == "top" or name.endswith("u_partition_0")]
        if len(scope) != 1:
            raise ReportError(f"{folder}: no single activity scope for the {level}")
        scope = scope[0]
        pins, hit = annotated[scope]
        print(f"{level}: activity of {scope}, {hit} of {pins} drivers annotated")
        if hit < pins:
            problems[f"{level}: {pins - hit} drivers without activity"] = os.path.join(
                folder, f"unannotated_{os.path.basename(scope)}.txt")

        own = power[scope]
        cells = own["cells"][3]
        sram = own.get("sram", [0, 0, 0, 0])[3]
        partitions = sum(measured.values())
        if level == "top" and len(measured) != 4:
            raise ReportError(f"{folder}: {len(measured)} partitions with measured power, 4 expected")
        total = (cells + sram + partitions) * scale
        results[level] = {"total": total}
        print(f"  power    {total * 1e3:8.2f} mW at the workload, {WORKLOAD_MARGIN * total * 1e3:8.2f} mW at "
              f"{WORKLOAD_MARGIN:g} x  (cells {cells * scale * 1e3:.2f}, SRAM {sram * scale * 1e3:.2f} estimate"
              + (f", partitions {partitions * scale * 1e3:.2f}" if level == "top" else "") + ")")
        if level == "partition":
            for name, values in sorted(power.items()):
                if name != scope:
                    print(f"  other    {os.path.basename(name)} {sum(v[3] for v in values.values()) * 1e3:.2f} mW")
        for name, value in sorted(measured.items()):
            print(f"  macro    {name} {value * 1e3:.2f} mW measured in the partition's run")

        # every net must carry the power that went in
        shapes = os.path.join(folder, "shapes")
        os.makedirs(shapes, exist_ok=True)
        command = ["openroad", "-python", "-exit", os.path.join(ROOT, "tests", "power", "supply_shapes.py"),
                   database, shapes]
        done = subprocess.run(command, capture_output=True, text=True)
        if done.returncode != 0:
            raise ReportError(f"reading {database} failed:\n{done.stdout[-2000:]}{done.stderr[-2000:]}")

        for net in sorted(solver):
            net_volts = solver[net]["volts"]
            if abs(solver[net]["power"] - total) > 0.005 * total:
                raise ReportError(f"{level} {net}: the solver carried {solver[net]['power']:.4g} W, "
                                  f"the instances {total:.4g} W")
            points = read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net_volts)
            worst_pin = max(points, key=lambda point: point[2])
            worst = solver[net]["worst"]
            if worst <= 0 or worst_pin[2] > worst * 1.01 + 1e-6:
                raise ReportError(f"{level} {net}: solver worst {worst} V, pins up to {worst_pin[2]} V")
            percent = 100.0 * worst / SUPPLY_V
            entry = results[level][net] = {"drop": worst, "percent": percent}
            shapes_path = os.path.join(shapes, f"{net}.shapes.tsv")
            picture = os.path.join(arguments.out, "maps", f"{level}_{net}.png")
            os.makedirs(os.path.dirname(picture), exist_ok=True)
            draw_map(picture, points, net_extent(shapes_path), worst)
            print(f"  {net}      worst drop {worst * 1e3:.3f} mV ({percent:.3f}%), {WORKLOAD_MARGIN:g} x "
                  f"{WORKLOAD_MARGIN * percent:.3f}%, worst pin {worst_pin[3]} at "
                  f"({worst_pin[0]:.1f}, {worst_pin[1]:.1f}), map {picture}")
            check(f"{level} {net} IR drop at the workload", percent, IR_SHARE_PCT[level])

            net_problems = {}
            with_vias = os.path.join(shapes, f"{net}.with_vias.tsv")
            with open(with_vias, "w") as out:
                out.write(open(shapes_path).read())
                out.write(open(os.path.join(folder, f"{net}.via_metal.tsv")).read())
            rows, summary = density.check_net(net, os.path.join(folder, f"{net}.current.csv"), with_vias,
                                              os.path.join(folder, f"{net}.density.tsv"), layers, limits,
                                              1.0, net_problems)
            for kind, (count, examples) in net_problems.items():
                problems[f"{level} {kind}: {count}"] = "; ".join(examples[:2])
            entry["density"] = summary
            print(f"  {net}      {rows} resistors, current density at {WORKLOAD_MARGIN:g} x the workload:")
            for layer, _ in layers:
                if layer in summary:
                    count, ratio, where = summary[layer]
                    print(f"             {layer:<10} {ratio:7.2f}% of the LEF limit  {where}")
                    check(f"{level} {net} {layer} current density", ratio, DENSITY_SHARE_PCT)
        print()

    for net in ("VDD", "VSS"):
        both = sum(results[level][net]["percent"] for level in LEVELS) * WORKLOAD_MARGIN
        print(f"{net} drops of both levels at {WORKLOAD_MARGIN:g} x the workload: {both:.3f}% of {SUPPLY_V} V")
        check(f"{net} IR drop of both levels at {WORKLOAD_MARGIN:g} x", both, IR_BUDGET_PCT)
    print()

    failed = 0
    for name, value, limit, unit, passed in checks:
        failed += not passed
        print(f"{'pass' if passed else 'FAIL'}  {name}: {value:.3f}{unit} against {limit:g}{unit}")
    for kind, example in sorted(problems.items()):
        print(f"FAIL  {kind}  ({example})")
    return 1 if failed or problems else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Steps of the workload IR drop and current density run.")
    steps = parser.add_subparsers(dest="step", required=True)

    window = steps.add_parser("activity", help="net activity of each instance in the dump window")
    window.add_argument("--open-ns", required=True)
    window.add_argument("--top", required=True)
    window.add_argument("saif")
    window.add_argument("out")

    sources = steps.add_parser("sources", help="feed points of a sign-off configuration as Tcl")
    sources.add_argument("config")
    sources.add_argument("out")

    resistances = steps.add_parser("resistances", help="layer resistances of a technology LEF as Tcl")
    resistances.add_argument("lef")
    resistances.add_argument("out")

    figures = steps.add_parser("report", help="figures and verdict of both levels")
    figures.add_argument("--lef", required=True)
    figures.add_argument("--scale", type=float, default=1.0)
    figures.add_argument("--out", required=True)
    figures.add_argument("--partition", nargs=2, required=True, metavar=("FOLDER", "ODB"))
    figures.add_argument("--top", nargs=2, required=True, metavar=("FOLDER", "ODB"))

    arguments = parser.parse_args()
    try:
        if arguments.step == "activity":
            split_activity(arguments)
            return 0
        if arguments.step == "resistances":
            write_resistances(arguments)
            return 0
        if arguments.step == "sources":
            write_sources(arguments)
            return 0
        return report(arguments)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"workload_ir: {error}", file=sys.stderr)
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
