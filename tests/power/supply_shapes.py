# ============================================================================
# supply_shapes.py : supply net geometry from a layout database
# ============================================================================

# The odb module exists only in OpenROAD's own Python, so this runs as
# openroad -python -exit supply_shapes.py ODB OUTDIR.

import os
import sys

import odb


def write_shapes(block, net, path):
    with open(path, "w") as out:
        out.write(f"dbu\t{block.getDbUnitsPerMicron()}\n")

        # special wires and vias
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    origin = box.getWireShapeType().lower()
                    out.write(f"wire\t{box.getTechLayer().getName()}\t{box.xMin()}\t{box.yMin()}"
                              f"\t{box.xMax()}\t{box.yMax()}\t{origin}\n")
                    continue
                via = box.getTechVia() or box.getBlockVia()
                cuts = {}
                metals = []
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                    else:
                        metals.append(layer)
                if len(cuts) != 1 or len(metals) != 2:
                    sys.exit(f"via {via.getName()} at {box.getViaXY()} has cut layers {sorted(cuts)}"
                             f" and {len(metals)} metal boxes")
                cut, count = cuts.popitem()
                metals.sort(key=lambda layer: layer.getRoutingLevel())
                out.write(f"via\t{cut}\t{metals[0].getName()}\t{metals[1].getName()}"
                          f"\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}"
                          f"\t{count}\t{via.getName()}\n")

        # block pins, which sign-off turns into wires
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    out.write(f"wire\t{box.getTechLayer().getName()}\t{box.xMin()}\t{box.yMin()}"
                              f"\t{box.xMax()}\t{box.yMax()}\tpin {term.getName()}\n")

        # supply pins of cells, macros and hardened blocks
        for term in net.getITerms():
            name = f"{term.getInst().getName()}/{term.getMTerm().getName()}"
            for layer, rect in term.getGeometries():
                if layer.getType() != "ROUTING":
                    continue
                out.write(f"wire\t{layer.getName()}\t{rect.xMin()}\t{rect.yMin()}"
                          f"\t{rect.xMax()}\t{rect.yMax()}\t{name}\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: supply_shapes.py ODB OUTDIR")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            write_shapes(block, net, os.path.join(sys.argv[2], f"{net.getName()}.shapes.tsv"))
            print(f"supply net {net.getName()}")


main()
