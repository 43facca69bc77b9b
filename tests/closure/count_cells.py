# ============================================================================
# count_cells.py : repeater and cell counts of top databases
# ============================================================================

# usage: openroad -python -exit count_cells.py -- DATABASE...
# Prints, for each database, the buffers, inverters and delay cells by
# master, and the total of placed standard cells without fillers and taps.

import re
import sys

import odb

databases = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else []
if not databases:
    sys.exit("count_cells.py: no database given")

kinds = {
    "buffer": re.compile(r"^sg13g2_buf_\d+$"),
    "inverter": re.compile(r"^sg13g2_inv_\d+$"),
    "delay": re.compile(r"^sg13g2_dlygate"),
}
skip = re.compile(r"^sg13g2_(fill|decap|antenna)|^RM_IHPSG13|^rtp_partition$|tap")

for path in databases:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    counts = {}
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if skip.search(master):
            continue
        total += 1
        for kind, pattern in kinds.items():
            if pattern.search(master):
                counts.setdefault(kind, {}).setdefault(master, 0)
                counts[kind][master] += 1
    print(f"{path}: {total} standard cells")
    for kind in kinds:
        masters = counts.get(kind, {})
        detail = ", ".join(f"{name.replace('sg13g2_', '')} {masters[name]}" for name in sorted(masters))
        print(f"  {kind:9s} {sum(masters.values()):6d}  ({detail})")
    odb.dbDatabase.destroy(db)
