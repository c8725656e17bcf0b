#!/usr/bin/env python3
"""Write a GDS file of one cell from a list of rectangles, 'layer datatype x0 y0 x1 y1' in um a line.

The bad and base cases of the TM2.bR check are written as such lists; this turns them into the GDS
files that the check reads. Runs under $PYTHON_EXE, which has the klayout module.
"""

import argparse
import sys

try:
    from klayout import db
except ImportError as error:
    print(f"FAIL: no klayout module in {sys.executable}: {error}")
    sys.exit(1)

parser = argparse.ArgumentParser()
parser.add_argument("--shapes", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--gds", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(args.cell)
count = 0
with open(args.shapes) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            layer, datatype = int(fields[0]), int(fields[1])
            x0, y0, x1, y1 = (float(value) for value in fields[2:])
        except (ValueError, IndexError):
            print(f"FAIL: {args.shapes}:{number}: not 'layer datatype x0 y0 x1 y1'")
            sys.exit(1)
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
        count += 1
if not count:
    print(f"FAIL: {args.shapes} holds no rectangle")
    sys.exit(1)
layout.write(args.gds)
print(f"{args.gds}: {count} rectangles in {args.cell}")
