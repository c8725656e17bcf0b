#!/usr/bin/env python3
"""The kit's rule TM2.bR on one GDS file, as its design rules state it.

TM2.bR: the space of TopMetal2 lines, where at least one of the two is wider than TM2_bR_w and their
parallel run is longer than TM2_bR_cr, is at least TM2_bR. The values come from the kit's DRC rule
values (sg13g2_tech_default.json). The kit's own deck codes the rule as a separation check between
TopMetal2 and its wide part with shielding on; a wide line then lies in both inputs, its edges shield
each other, and the check finds no pair at all in KLayout 0.30.8. Here the same separation runs with
shielding off. Inductor areas are left out, as in the kit's deck.

Runs under $PYTHON_EXE, which has the klayout module. Fails on any marker, and when the values, the
GDS file or its top cell cannot be read.
"""

import argparse
import json
import os
import sys
from pathlib import Path

try:
    from klayout import db
except ImportError as error:
    print(f"FAIL: no klayout module in {sys.executable}: {error}")
    sys.exit(1)

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
VALUES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True, help="the GDS file's top cell")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--require-metal", action="store_true", help="fail when the cell holds no TopMetal2")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        return "PDK_ROOT is not set"
    values_file = Path(pdk_root) / VALUES
    try:
        rules = json.loads(values_file.read_text())["drc_rules"]
        space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"cannot read TM2_bR, TM2_bR_w and TM2_bR_cr from {values_file}: {error!r}"
    if not args.gds.is_file():
        return f"no GDS file {args.gds}"

    layout = db.Layout()
    layout.read(str(args.gds))
    if not layout.has_cell(args.top):
        return f"{args.gds} has no cell {args.top}"
    top = layout.cell(args.top)
    dbu = layout.dbu

    def layer(pair):
        index = layout.find_layer(*pair)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merge()
        return region

    metal = layer(TOPMETAL2)
    if args.require_metal and metal.is_empty():
        return f"{args.top} in {args.gds} holds no TopMetal2 shape on layer {TOPMETAL2[0]}/{TOPMETAL2[1]}"
    lines = metal - layer(INDUCTOR)
    # the parts of lines wider than the width: undersized by half of it, they keep some area
    half = round(width / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(space / dbu), min_projection=round(run / dbu) + 1, shielded=False)

    # two wide lines give the pair once from each side: count each pair of edges once
    seen = set()
    places = []
    for pair in pairs.each():
        edges = []
        for edge in (pair.first, pair.second):
            ends = sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])
            edges.append(tuple(ends))
        key = tuple(sorted(edges))
        if key in seen:
            continue
        seen.add(key)
        box = pair.bbox()
        places.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu))
    places.sort(key=lambda place: (place[0], place[1]))

    lines_out = [
        f"TM2.bR on {args.gds} ({args.top}): space {space} um beside a TopMetal2 line wider than {width} um "
        f"over a parallel run of more than {run} um (values from {values_file})",
        f"  TopMetal2 polygons {metal.count()}, of them with a part wider than {width} um: "
        f"{metal.interacting(wide).count()}",
        f"  markers {len(places)}",
    ]
    lines_out += [f"    ({x:.2f}, {y:.2f})" for x, y in places]
    text = "\n".join(lines_out)
    print(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text + "\n")
    if places:
        where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places[:3])
        more = f" and {len(places) - 3} more" if len(places) > 3 else ""
        count = f"{len(places)} marker" + ("s" if len(places) > 1 else "")
        print(f"FAIL: rule/TM2.bR: {count} in {args.top} at {where}{more}")
        return 1
    print(f"PASS: rule/TM2.bR: no marker in {args.top} ({metal.count()} TopMetal2 polygons)")
    return 0


if __name__ == "__main__":
    result = main()
    if isinstance(result, str):
        print(f"FAIL: {result}")
        sys.exit(1)
    sys.exit(result)
