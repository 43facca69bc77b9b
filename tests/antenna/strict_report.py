#!/usr/bin/env python3
# ============================================================================
# strict_report.py : flagged gates of a strict antenna run against a bar
# ============================================================================
#
# Reads a KLayout report database written by the strict antenna deck
# (tests/antenna/strict_antenna.sh).  Every item is one gate shape flagged
# under one rule; its values carry the net's per-layer and cumulative
# ratios.  The gate's worst figure is its largest cumulative ratio
# (sum_m1_*).  Exits 1 when any gate's worst figure exceeds the bar, when
# an item holds no polygon or no cumulative ratio, or when a value cannot
# be read.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--examples", type=int, default=5)
    parser.add_argument("report")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"strict_report: {error}")
        return 1
    top = root.findtext("top-cell")
    items = root.find("items")
    if top is None or items is None:
        print(f"strict_report: {arguments.report} has no top cell or no item list")
        return 1

    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if found:
                try:
                    ratios[found.group(1)] = float(found.group(2))
                except ValueError:
                    print(f"strict_report: unreadable value {text!r}")
                    return 1
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                print(f"strict_report: unread value {text!r}")
                return 1
        sums = [ratio for name, ratio in ratios.items() if name.startswith("sum_m1_")]
        if polygon is None or not sums or not category:
            print(f"strict_report: item without polygon, rule or cumulative ratio ({category})")
            return 1
        gate = gates.setdefault(polygon, {"rules": [], "worst": 0.0})
        gate["rules"].append(category)
        gate["worst"] = max(gate["worst"], max(sums))

    over = [g for g in gates.values() if g["worst"] > arguments.bar]
    worst = max((g["worst"] for g in gates.values()), default=0.0)
    print(f"{top}: {len(gates)} gate shapes flagged over the kit's 200 "
          f"({sum(len(g['rules']) for g in gates.values())} items), worst cumulative ratio "
          f"{worst:.1f}, {len(over)} above the bar of {arguments.bar:g}")
    ranked = sorted(gates.items(), key=lambda entry: -entry[1]["worst"])
    for polygon, gate in ranked[:arguments.examples]:
        corner = polygon.strip("()").split(";")[0]
        print(f"  {gate['worst']:7.1f} at ({corner}) {', '.join(gate['rules'])}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
