# ============================================================================
# count_cells.py : repeater and cell counts of top databases
# ============================================================================

# usage: openroad -python -exit count_cells.py -- DATABASE...
# Prints, for each database, the buffers, inverters and delay cells by
# master, the total of placed standard cells without fillers and taps, and
# how many partition inputs are driven through a chain of repeaters that
# holds an sg13g2_buf_1 or sg13g2_inv_1.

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
    inputs = 0
    behind_small = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != "rtp_partition":
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            inputs += 1
            chain = []
            while net is not None and len(chain) < 64:
                driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
                if driver is None or not re.match(r"^sg13g2_(buf|inv)_\d+$", driver.getInst().getMaster().getName()):
                    break
                chain.append(driver.getInst().getMaster().getName())
                net = driver.getInst().findITerm("A").getNet()
            if "sg13g2_buf_1" in chain or "sg13g2_inv_1" in chain:
                behind_small += 1
    print(f"{path}: {total} standard cells")
    print(f"  partition inputs behind sg13g2_buf_1 or sg13g2_inv_1: {behind_small} of {inputs}")
    for kind in kinds:
        masters = counts.get(kind, {})
        detail = ", ".join(f"{name.replace('sg13g2_', '')} {masters[name]}" for name in sorted(masters))
        print(f"  {kind:9s} {sum(masters.values()):6d}  ({detail})")
    odb.dbDatabase.destroy(db)
