#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply wire and via current density check
# ============================================================================

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Himlung-RTP specification, section 11
WORKLOAD_MARGIN = 1.25
LIMIT_SHARE = 0.60

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
BUCKET = 5000
VIA_REACH = 5000
EXAMPLES = 5


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF: layer order and DC limits
# ----------------------------------------------------------------------------
def read_limits(path):
    text = open(path).read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    layers = []
    limits = {}
    blocks = re.finditer(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$",
                         text, re.MULTILINE | re.DOTALL)
    for block in blocks:
        name, body = block.groups()
        if any(name == known for known, _ in layers):
            raise CheckError(f"{path}: layer {name} is defined twice")
        statements = [statement.split() for statement in body.split(";")]
        kinds = [words[1] for words in statements if len(words) == 2 and words[0] == "TYPE"]
        if len(kinds) != 1:
            raise CheckError(f"{path}: layer {name} has no single TYPE")
        layers.append((name, kinds[0]))

        # plain form only, any other fails
        found = [words for words in statements if words and words[0] == "DCCURRENTDENSITY"]
        if not found:
            continue
        if len(found) > 1:
            raise CheckError(f"{path}: layer {name} has {len(found)} DCCURRENTDENSITY statements")
        words = found[0]
        if len(words) != 3 or words[1] != "AVERAGE":
            raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY form "
                             f"'{' '.join(words)}' is not read by this check")
        try:
            value = float(words[2])
        except ValueError:
            raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY value '{words[2]}' is not a number")
        if not value > 0:
            raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY value {value} is not positive")
        limits[name] = value
    if not layers:
        raise CheckError(f"{path}: no LAYER found")

    # A cut layer's value is read as the LEF reference defines it, in mA
    # per square micron of cut, and turned into a limit for each cut from
    # the smallest cut that the LEF's vias draw on that layer.  Read per
    # cut instead, the kit's vias would carry 28 times more.
    cut_area = {}
    for name, rect in re.findall(r"LAYER[ \t]+(\S+)[ \t]*;\s*RECT([^;]*);", text):
        corners = [float(value) for value in rect.split()]
        if len(corners) != 4:
            raise CheckError(f"{path}: a RECT on {name} is not read by this check")
        area = abs(corners[2] - corners[0]) * abs(corners[3] - corners[1])
        cut_area[name] = min(area, cut_area.get(name, area))
    for name, kind in layers:
        if kind == "CUT" and name in limits:
            if name not in cut_area:
                raise CheckError(f"{path}: no via draws a cut on {name}")
            limits[name] *= cut_area[name]
    return layers, limits


def cut_between(layers):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    order = {name: position for position, (name, _) in enumerate(layers)}
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name, kind in layers[order[lower] + 1:order[upper]] if kind == "CUT"]
        if len(between) == 1:
            cuts[(lower, upper)] = between[0]
    return routing, cuts


# ----------------------------------------------------------------------------
# Sign-off run folder
# ----------------------------------------------------------------------------
def analysed_database(run, nets):
    databases = set()
    for net in nets:
        script = os.path.join(run, "ir", f"{net}.tcl")
        if not os.path.isfile(script):
            raise CheckError(f"{script} is missing")
        found = re.findall(r'^set ::so::odb "([^"]+)"', open(script).read(), re.MULTILINE)
        if len(found) != 1:
            raise CheckError(f"{script} names {len(found)} databases")
        databases.add(found[0])
    if len(databases) != 1:
        raise CheckError(f"the supply nets were analysed on different databases: {sorted(databases)}")
    database = databases.pop()
    if not os.path.isfile(database):
        raise CheckError(f"{database}, which sign-off analysed, is missing")
    return database


def read_shapes(path, limits_layers):
    dbu = None
    wires = {}
    vias = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "wire":
            layer = fields[1]
            box = tuple(int(value) for value in fields[2:6])
            wires.setdefault(layer, []).append(box + (fields[6],))
        elif fields[0] == "via":
            cut, lower, upper = fields[1:4]
            box = tuple(int(value) for value in fields[4:8])
            vias.setdefault((lower, upper), []).append(box + (int(fields[8]), fields[9], cut))
        else:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
    if dbu is None:
        raise CheckError(f"{path}: no database units")
    for layer in list(wires) + [cut for pair in vias for *_, cut in vias[pair]]:
        if layer not in limits_layers:
            raise CheckError(f"{path}: layer {layer} is not in the technology LEF")
    return dbu, {layer: Grid(shapes) for layer, shapes in wires.items()}, \
        {pair: Grid(shapes) for pair, shapes in vias.items()}


class Grid:
    def __init__(self, shapes):
        self.shapes = shapes
        self.buckets = {}
        for index, (x_low, y_low, x_high, y_high, *_) in enumerate(shapes):
            for i in range(x_low // BUCKET, x_high // BUCKET + 1):
                for j in range(y_low // BUCKET, y_high // BUCKET + 1):
                    self.buckets.setdefault((i, j), []).append(index)

    def at(self, x, y):
        found = []
        for index in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            shape = self.shapes[index]
            if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]:
                found.append(shape)
        return found

    def near(self, x, y):
        found = set()
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                found.update(self.buckets.get((x // BUCKET + i, y // BUCKET + j), ()))
        return found


def distance(shape, x, y):
    return math.hypot(max(shape[0] - x, 0, x - shape[2]), max(shape[1] - y, 0, y - shape[3]))


def narrow_side(shape):
    return min(shape[2] - shape[0], shape[3] - shape[1])


# ----------------------------------------------------------------------------
# Row by row check of one net
# ----------------------------------------------------------------------------
def wire_width(grid, points, dbu):
    if grid is None:
        return None
    first = grid.at(*points[0])
    second = grid.at(*points[1])

    # one shape holding both ends, measured across the segment
    across_x = abs(points[1][1] - points[0][1]) > abs(points[1][0] - points[0][0])
    best = None
    for shape in first:
        if shape in second:
            width = (shape[2] - shape[0]) if across_x else (shape[3] - shape[1])
            if best is None or width > best[0]:
                best = (width, shape[4])
    if best is not None:
        return best[0] / dbu, best[1]

    # Sign-off also joins nodes of two overlapping shapes, such as a rail
    # and the stub of a cell pin.  The narrower side of either shape is taken,
    # because the path may turn between them.
    for one in first:
        for other in second:
            if one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]:
                width = min(narrow_side(one), narrow_side(other))
                if best is None or width > best[0]:
                    best = (width, f"{one[4]} + {other[4]}")
    if best is None:
        return None
    return best[0] / dbu, best[1]


# A via stack's metal between its cut layers has no wire of its own: the
# via's pad on that layer carries the current, measured by its narrow side.
def pad_width(vias, layer, points, dbu):
    best = None
    for (lower, upper), grid in vias.items():
        if layer not in (lower, upper):
            continue
        first = grid.at(*points[0])
        for shape in grid.at(*points[1]):
            if shape in first and (best is None or narrow_side(shape) > best[0]):
                best = (narrow_side(shape), "via pad")
    if best is None:
        return None
    return best[0] / dbu, best[1]


def via_array(grid, lower, upper):
    if grid is None:
        return None, "no array"
    scored = []
    for index in grid.near(*lower) | grid.near(*upper):
        shape = grid.shapes[index]
        scored.append((max(distance(shape, *lower), distance(shape, *upper)), index))
    scored.sort()
    if not scored or scored[0][0] > VIA_REACH:
        return None, "no array"
    if len(scored) > 1 and scored[1][0] == scored[0][0]:
        return None, "two arrays"
    return scored[0][1], None


def check_net(net, csv_path, shapes_path, tsv_path, layers, limits, scale, problems):
    routing, cuts = cut_between(layers)
    level = {name: position for position, name in enumerate(routing)}
    dbu, wires, vias = read_shapes(shapes_path, {name for name, _ in layers})
    for pair, grid in vias.items():
        if any(shape[6] != cuts.get(pair) for shape in grid.shapes):
            raise CheckError(f"a {net} via from {pair[0]} to {pair[1]} is not on the LEF's cut layer between them")
    factor = WORKLOAD_MARGIN * scale * 1000.0
    summary = {}
    rows = 0
    via_rows = []
    carried = {}

    def problem(kind, text):
        entry = problems.setdefault(f"{net}: {kind}", [0, []])
        entry[0] += 1
        if len(entry[1]) < EXAMPLES:
            entry[1].append(text)

    def judge(out, number, fields, layer, total, size, shape, where):
        if layer not in limits:
            raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        unit = "um" if layer in level else "cuts"
        density = factor * total / size
        ratio = 100.0 * density / limits[layer]
        status = "ok" if ratio < 100.0 * LIMIT_SHARE else "over"
        out.write(f"{number}\t" + "\t".join(fields) + f"\t{layer}\t{total:.4g}\t{size:g}\t{unit}"
                  f"\t{density:.4g}\t{limits[layer]:g}\t{ratio:.3f}\t{shape}\t{status}\n")
        if status != "ok":
            problem(f"{layer} at or above {100 * LIMIT_SHARE:.0f}% of the limit",
                    f"line {number}: {ratio:.1f}% {where}")
        entry = summary.setdefault(layer, [0, -1.0, ""])
        entry[0] += 1
        if ratio > entry[1]:
            entry[1:] = [ratio, f"{where} on {shape} ({size:g} {unit}, {total * 1000:.4g} mA)"]

    def skip(out, number, fields, layer, kind, where):
        problem(f"{layer} {kind}".strip(), f"line {number}: {where}")
        out.write(f"{number}\t" + "\t".join(fields) + f"\t{layer}\t\t\t\t\t\t\t\t{kind}\n")

    with open(csv_path) as source, open(tsv_path, "w") as out:
        header = source.readline().rstrip("\r\n")
        if header != HEADER:
            raise CheckError(f"{csv_path}: unexpected header '{header}'")
        out.write("line\tnode0_layer\tnode0_x\tnode0_y\tnode1_layer\tnode1_x\tnode1_y\tcurrent_a"
                  "\tlayer\tcarried_a\twidth_or_cuts\tunit\tdensity_ma\tlimit_ma\tratio_pct\tshape\tstatus\n")

        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1, current = (float(fields[i]) for i in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError
            except ValueError:
                problem("unparsed line", f"line {number}: {line.strip()[:100]}")
                continue
            rows += 1
            where = f"({x0:.3f}, {y0:.3f}) {layer0} to ({x1:.3f}, {y1:.3f}) {layer1}"
            if layer0 not in level or layer1 not in level:
                skip(out, number, fields, "", "unknown layer", where)
                continue
            points = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]

            if layer0 == layer1:
                found = wire_width(wires.get(layer0), points, dbu)
                if found is None or found[0] <= 0:
                    found = pad_width(vias, layer0, points, dbu)
                if found is None or found[0] <= 0:
                    skip(out, number, fields, layer0, "segment on no shape", where)
                    continue
                judge(out, number, fields, layer0, abs(current), *found, where)
                continue

            if abs(level[layer0] - level[layer1]) != 1:
                skip(out, number, fields, "", "via across more than one cut layer", where)
                continue
            if level[layer0] < level[layer1]:
                pair, lower, upper = (layer0, layer1), points[0], points[1]
            else:
                pair, lower, upper = (layer1, layer0), points[1], points[0]
            if pair not in cuts:
                raise CheckError(f"the technology LEF has no single cut layer between {pair[0]} and {pair[1]}")
            index, kind = via_array(vias.get(pair), lower, upper)
            if index is None:
                skip(out, number, fields, cuts[pair], f"via on {kind}", where)
                continue
            via_rows.append((number, fields, pair, index, where))
            carried[(pair, index)] = carried.get((pair, index), 0.0) + abs(current)

        # Sign-off may split one via array over several node pairs, so every
        # row of an array is judged on the sum of their currents.
        for number, fields, pair, index, where in via_rows:
            shape = vias[pair].shapes[index]
            judge(out, number, fields, cuts[pair], carried[(pair, index)], shape[4], shape[5], where)
    if rows == 0:
        raise CheckError(f"{csv_path} holds no rows")
    return rows, summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Supply current density against the LEF's DC limits.")
    parser.add_argument("run", help="sign-off run folder, for example build/signoff/rtp_partition")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.0,
                        help="extra factor on every current, at least 1")
    arguments = parser.parse_args()
    # A scale below 1 would relax the limit, so it is refused.
    if not arguments.scale >= 1.0:
        parser.error("--scale must be at least 1")

    run = os.path.normpath(arguments.run)
    name = os.path.basename(run)
    if arguments.scale != 1.0:
        name += f"_x{arguments.scale:g}"
    out = os.path.join(ROOT, "build", "power", name)
    started = time.time()
    problems = {}
    worst = (-1.0, "")
    try:
        layers, limits = read_limits(arguments.lef)
        csvs = sorted(glob.glob(os.path.join(run, "ir", "*.current.csv")))
        nets = [os.path.basename(path)[:-len(".current.csv")] for path in csvs]
        if not nets:
            raise CheckError(f"{run}/ir holds no current report")
        database = analysed_database(run, nets)
        os.makedirs(out, exist_ok=True)

        print(f"run       {run}")
        print(f"database  {database}")
        print(f"LEF       {arguments.lef}")
        print(f"currents  x {WORKLOAD_MARGIN:g} x {arguments.scale:g}, "
              f"limit {100 * LIMIT_SHARE:.0f}% of DCCURRENTDENSITY AVERAGE")
        print()

        # every supply net of the database needs its own report
        command = ["openroad", "-python", "-exit", os.path.join(ROOT, "tests", "power", "supply_shapes.py"),
                   database, out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"reading {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        supplies = re.findall(r"^supply net (\S+)$", result.stdout, re.MULTILINE)
        if sorted(supplies) != nets:
            raise CheckError(f"the database has supply nets {sorted(supplies)}, and {run}/ir has reports of {nets}")

        for net, csv_path in zip(nets, csvs):
            if os.path.getsize(csv_path) == 0:
                raise CheckError(f"{csv_path} is empty")
            rows, summary = check_net(net, csv_path, os.path.join(out, f"{net}.shapes.tsv"),
                                      os.path.join(out, f"{net}.density.tsv"), layers, limits,
                                      arguments.scale, problems)
            print(f"{net}: {rows} rows")
            print(f"  {'layer':<10} {'rows':>8} {'worst %':>8}  where")
            order = [layer for layer, _ in layers if layer in summary]
            for layer in order:
                count, ratio, where = summary[layer]
                print(f"  {layer:<10} {count:>8} {ratio:>8.2f}  {where}")
                worst = max(worst, (ratio, f"{net} {layer} {where}"))
            print()
    except (CheckError, OSError) as error:
        print(f"current_density: {error}", file=sys.stderr)
        print("FAIL")
        return 1

    print(f"worst     {worst[0]:.2f}% of the LEF limit, {worst[1]}")
    for kind, (count, examples) in sorted(problems.items()):
        print(f"problem   {kind}: {count}")
        for example in examples:
            print(f"            {example}")
    print(f"time      {time.time() - started:.1f} s")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


sys.exit(main())
