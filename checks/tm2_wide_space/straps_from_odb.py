#!/usr/bin/env python3
"""Write the TopMetal2 shapes of a database's special wires as a rectangle list for shapes_to_gds.py.

Run as: openroad -python -no_init -no_splash -exit straps_from_odb.py DATABASE LIST "HEADER"
It wrote tests/cases/tm2_wide_space_bad/top_grid_4um.txt from the top's power grid stage.
"""

import sys

import odb

database, target, header = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal2":
                continue
            rows.append((box.yMin(), box.xMin(), box.xMax(), box.yMax()))
if not rows:
    print(f"FAIL: {database} has no TopMetal2 special wire")
    sys.exit(1)
with open(target, "w") as out:
    for line in header.splitlines():
        out.write(f"# {line}\n")
    out.write("# layer datatype x0 y0 x1 y1 in um\n")
    for y0, x0, x1, y1 in sorted(rows):
        out.write(f"134 0 {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}\n")
print(f"{target}: {len(rows)} rectangles")
