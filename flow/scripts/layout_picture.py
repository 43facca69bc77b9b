# ============================================================================
# layout_picture.py : small PNG of a placed database
# ============================================================================
#
# openroad -python -exit flow/scripts/layout_picture.py DATABASE PICTURE [WIDTH]
#
# Macros are drawn grey, standard cells in one colour for each unit (the
# first level of their hierarchical name), signal pins red.

import struct
import sys
import zlib

import odb

UNIT_COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (127, 127, 127),
]
OTHER = (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = max(1, int((die.yMax() - die.yMin()) * scale))
pixels = bytearray([255] * (width * height * 3))


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            if outline and x0 < x < x1 - 1 and y0 < y < y1 - 1:
                continue
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)


fill(block.getCoreArea(), (240, 240, 240))

# units by cell count, largest first
units = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        units.setdefault(inst.getName().split(".")[0] if "." in inst.getName() else "", []).append(inst)
named = sorted((name for name in units if name), key=lambda name: -len(units[name]))
colours = {name: UNIT_COLOURS[index] for index, name in enumerate(named[:len(UNIT_COLOURS)])}

for name, insts in units.items():
    for inst in insts:
        fill(inst.getBBox(), colours.get(name, OTHER))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (90, 90, 90))
        fill(inst.getBBox(), (0, 0, 0), outline=True)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        fill(bpin.getBBox(), (220, 0, 0))

write_png(picture, width, height, pixels)
legend = ", ".join(f"{name} {'#%02x%02x%02x' % colours[name]}" for name in named[:len(UNIT_COLOURS)])
print(f"layout_picture.py: {picture} {width} x {height}; {legend}")
