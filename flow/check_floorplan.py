# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan rules
# ============================================================================
#
# openroad -python -exit flow/check_floorplan.py LEVEL DATABASE [final]
#
# A placed database still lacks the clock tree and the repairs, which added
# about 10 points to the partition (47.8% placed, 57.6% final), so it is
# held to the 10 points below the target.  The final one is held to the
# target within 2 points either way.  Filler cells are not counted.  The rules are those of the floorplan and test sections of the
# implementation plan.

import os
import re
import sys

import odb

PLACED_BELOW = 10.0
FINAL_TOLERANCE = 2.0
TARGETS = {
    "rtp_partition": {"utilization": 54.0, "max_layer": "TopMetal1", "supply_layer": "TopMetal1"},
    "himlung_rtp": {"utilization": 52.0, "max_layer": "TopMetal2", "supply_layer": "TopMetal2"},
}
TOP_PIN_SIDES = [
    ("hit_", "west"),
    ("seed_", "north"),
    ("result_", "east"),
    ("ring_", "south"),
    ("test_", "south"),
    ("core_", "south"),
]

# outline goals of the limits, 2% either way of the nominal die area
DIE_AREA_UM2 = {"rtp_partition": (2.55e6, 2.66e6), "himlung_rtp": (12.1e6, 12.6e6)}
# partition shape that the outline leaves (specification, section 10.2)
PARTITION_ASPECT = (1.35, 1.50)

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def config_value(level, name):
    with open(f"flow/{level}/config.mk") as config:
        for line in config:
            found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.+?)\s*$", line)
            if found:
                return found.group(1)
    raise KeyError(f"{name} is not set in flow/{level}/config.mk")


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlap(a, b, margin=1e-3):
    # boxes that only touch do not overlap
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGETS or sys.argv[3:] not in ([], ["final"]):
    sys.exit("usage: check_floorplan.py rtp_partition|himlung_rtp DATABASE [final]")
level, path = sys.argv[1], sys.argv[2]
final = sys.argv[3:] == ["final"]
target = TARGETS[level]
if not os.path.isfile(path):
    sys.exit(f"check_floorplan.py: no database {path}")

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = db.getDbuPerMicron()
die = box_um(block.getDieArea(), dbu)
core = box_um(block.getCoreArea(), dbu)
core_area = (core[2] - core[0]) * (core[3] - core[1])
halo = float(config_value(level, "MACRO_HALO_UM"))

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
print(f"{level}: {len(cells)} cells, {len(macros)} macros, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

# ----------------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------------
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} not)")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


partitions = [inst for inst in macros if inst.getMaster().getName() == "rtp_partition"]
cell_area = sum(area(inst) for inst in cells)
sram_area = sum(area(inst) for inst in macros if inst not in partitions)
own_area = core_area - sum(area(inst) for inst in partitions)
utilization = 100.0 * (cell_area + sram_area) / own_area
if final:
    low, high = target["utilization"] - FINAL_TOLERANCE, target["utilization"] + FINAL_TOLERANCE
else:
    low, high = target["utilization"] - PLACED_BELOW, target["utilization"]
check(low <= utilization <= high,
      f"utilization {utilization:.1f}% of {own_area:.0f} um2 (target {target['utilization']}%, "
      f"{low:.1f} to {high:.1f} at this stage; cells {cell_area:.0f}, SRAMs {sram_area:.0f} um2)")

# ----------------------------------------------------------------------------
# Shape
# ----------------------------------------------------------------------------
width, height = die[2] - die[0], die[3] - die[1]
low_area, high_area = DIE_AREA_UM2[level]
check(low_area <= width * height <= high_area,
      f"die area {width * height / 1e6:.4f} mm2 ({low_area / 1e6:.2f} to {high_area / 1e6:.2f})")
if level == "rtp_partition":
    low_aspect, high_aspect = PARTITION_ASPECT
    check(low_aspect <= width / height <= high_aspect,
          f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f} ({low_aspect} to {high_aspect})")
else:
    check(abs(width / height - 1.5) <= 0.03, f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (1.5 +-0.03)")

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
for name, box in boxes.items():
    inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
    check(inside, f"{name} inside the core")
names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        check(not overlap(boxes[first], boxes[second]), f"{first} clear of {second}")

intruders = []
for inst in cells:
    box = box_um(inst.getBBox(), dbu)
    for name, macro in boxes.items():
        keep_out = [macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo]
        if overlap(box, keep_out):
            intruders.append(f"{inst.getName()} in {name}")
check(not intruders, f"no cell within the {halo} um keep-out of a macro ({len(intruders)} found"
      + (f", first {intruders[0]})" if intruders else ")"))

orientation = {inst.getName(): inst.getOrient() for inst in macros}
if level == "rtp_partition":
    banks = sorted(inst.getName() for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_2P_256x16_c2_bm_bist")
    stores = [inst.getName() for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_64x64_c2_bm_bist"]
    check(len(banks) == 2 and len(stores) == 1, f"two histogram banks and one track store ({len(banks)}, {len(stores)})")
    for name in banks + stores:
        check(orientation[name] == "R0", f"{name} is R0, pins south toward the logic ({orientation[name]})")
    for name in banks:
        check(core[3] - boxes[name][3] < 3.78, f"{name} against the north edge of the core")
    if len(banks) == 2:
        check(abs(boxes[banks[0]][1] - boxes[banks[1]][1]) < 1e-3, "histogram banks side by side")
    for store in stores:
        check(core[3] - boxes[store][3] < 3.78, f"{store} against the north edge of the core")
        check(all(boxes[store][0] >= boxes[bank][2] or boxes[store][2] <= boxes[bank][0] for bank in banks),
              f"{store} beside the histogram banks, not below them")
else:
    north = [inst for inst in partitions if box_um(inst.getBBox(), dbu)[1] > (core[1] + core[3]) / 2]
    south = [inst for inst in partitions if inst not in north]
    check(len(north) == 2 and len(south) == 2, f"partitions in two rows ({len(north)} north, {len(south)} south)")
    for inst in north:
        check(inst.getOrient() == "R0", f"{inst.getName()} in the north row is R0 ({inst.getOrient()})")
    for inst in south:
        check(inst.getOrient() == "MX", f"{inst.getName()} in the south row is MX ({inst.getOrient()})")

    west_edges = sorted({round(boxes[inst.getName()][0], 3) for inst in partitions})
    east_edges = sorted({round(boxes[inst.getName()][2], 3) for inst in partitions})
    if len(west_edges) == 2 and len(east_edges) == 2:
        channel = west_edges[1] - east_edges[0]
        check(0 < channel <= 25.0, f"plain channel {channel:.2f} um wide (at most 25)")
        # the channel runs between the partitions of each row, not across the spine
        rows = {tuple(round(v, 3) for v in boxes[inst.getName()][1::2]) for inst in partitions}
        channels = [[east_edges[0], low, west_edges[1], high] for low, high in rows]
        in_channel = [inst.getName() for inst in cells
                      if any(overlap(box_um(inst.getBBox(), dbu), channel) for channel in channels)]
        check(not in_channel, f"no cell in the plain channel ({len(in_channel)} found)")
        column = west_edges[0] - core[0]
    else:
        check(False, "partitions in two columns")
        column = 0.0

    queues = [inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_2P_256x32_c2_bm_bist"]
    upright = {"R90", "R270"}
    flat = {"R0", "MX"}
    wanted = upright if column < 800.0 else flat
    found = {inst.getOrient() for inst in queues}
    check(len(queues) == 2 and found <= wanted,
          f"queue SRAMs {sorted(found)} in a {column:.1f} um column (want {sorted(wanted)})")
    for inst in queues:
        check(boxes[inst.getName()][2] <= core[0] + column + 1e-3, f"{inst.getName()} inside the column")

    # The column's own density: its cells and SRAMs over its area.  The
    # spine and the channel hold little logic, so the own-area average can
    # read the target while the column runs much denser.
    column_box = [core[0], core[1], core[0] + column, core[3]]

    def inside_column(box):
        centre_x = (box[0] + box[2]) / 2
        return column_box[0] <= centre_x < column_box[2]

    column_cells = sum(area(inst) for inst in cells if inside_column(box_um(inst.getBBox(), dbu)))
    column_srams = sum(area(inst) for inst in queues if inside_column(boxes[inst.getName()]))
    column_area = (column_box[2] - column_box[0]) * (column_box[3] - column_box[1])
    column_density = 100.0 * (column_cells + column_srams) / column_area if column_area > 0 else float("nan")
    print(f"note  column {column:.2f} x {column_box[3] - column_box[1]:.2f} um: density {column_density:.1f}% "
          f"(cells {column_cells:.0f}, SRAMs {column_srams:.0f} um2); outside it {cell_area - column_cells:.0f} um2 of cells")
    check(column_area > 0 and column_density == column_density, "column density measured")

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
max_layer = config_value(level, "MAX_ROUTING_LAYER")
check(max_layer == target["max_layer"], f"MAX_ROUTING_LAYER {max_layer} (want {target['max_layer']})")
stored = block.getMaxRoutingLayer()
stored_name = tech.findRoutingLayer(stored).getName() if stored > 0 else "unset"
check(stored_name == target["max_layer"], f"database routing layers end on {stored_name}")
top_level = tech.findLayer(target["max_layer"]).getRoutingLevel()

wrong_side = []
too_high = []
supply_layers = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_layers.add(layer.getName())
                continue
            if layer.getRoutingLevel() > top_level:
                too_high.append(name)
            side = side_of(box_um(box, dbu), die)
            if level == "rtp_partition":
                wanted_side = "south"
            else:
                wanted_side = next((s for prefix, s in TOP_PIN_SIDES if name.startswith(prefix)), None)
            if side != wanted_side:
                wrong_side.append(f"{name} {side}")
check(not wrong_side, f"signal pins on their edges ({len(wrong_side)} wrong"
      + (f", first {wrong_side[0]})" if wrong_side else ")"))
check(not too_high, f"signal pins at or below {target['max_layer']} ({len(too_high)} above)")
check(target["supply_layer"] in supply_layers, f"supply pins on {sorted(supply_layers)} (want {target['supply_layer']})")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def is_register(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


registers = [inst for inst in cells if is_register(inst.getMaster())]
plain = [inst.getName() for inst in registers if inst.findITerm("SCD") is None]
scan = [inst for inst in registers if inst.findITerm("SCD") is not None]
check(scan and not plain, f"every register a scan flip-flop ({len(scan)} scan, {len(plain)} plain)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


chains = int(config_value(level, "SCAN_CHAINS"))
chained = set()
for index in range(chains):
    bterm = block.findBTerm(f"test_so[{index}]")
    net = bterm.getNet() if bterm else None
    length = 0
    last = None
    head = "nothing"
    for _ in range(len(insts) + 8):
        source = driver(net) if net else None
        if source is None:
            head = "a port" if net and any(b.getName().startswith("test_si") for b in net.getBTerms()) else "nothing"
            break
        inst = source.getInst()
        scan_in = inst.findITerm("SCD")
        if scan_in is not None:
            if last is None:
                last = inst.getName()
            if inst.getName() in chained:
                head = "a loop"
                break
            chained.add(inst.getName())
            length += 1
            net = scan_in.getNet()
        elif inst.getMaster().isBlock():
            head = f"block {inst.getName()}"
            break
        elif inst.findITerm("A") is not None or inst.findITerm("D") is not None:
            through = inst.findITerm("A") or inst.findITerm("D")
            net = through.getNet()
        else:
            break
    ok = length > 0 and head != "a loop" and head != "nothing"
    check(ok, f"chain {index}: {length} scan flip-flops from {head} to test_so[{index}]")
    if last is not None:
        check("first_stage" not in last, f"chain {index} does not end on a synchronizer first stage ({last})")
missing = len(scan) - len(chained)
check(missing == 0, f"every scan flip-flop on a chain ({missing} off)")

print(f"{level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
