#!/usr/bin/env python3
# Core sized by the old area
# This is a deliberate test bug for the floorplan check: the rows of the
# floorplan DEF are cut back to the core of release 1.0, 22,930 um2 in 440
# rows of 193.0 um, which was sized by area and not by utilization. The
# same cells, taps and macros then fill about 53% of it.

import re

from netlist_edit import guard, read, write

DEF = "build/puttyroot/layout/floorplan.def"
OLD_ROWS = 440
OLD_WIDTH = 192.996

guard()
text = read(DEF)
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = list(re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;\n", text, re.M))
if not rows:
    raise SystemExit(f"faults: no rows in {DEF}")
bottom = min(int(row.group(4)) for row in rows)
left = min(int(row.group(3)) for row in rows)
height = sorted({int(row.group(4)) for row in rows})[1] - bottom
top = bottom + OLD_ROWS * height
right = left + round(OLD_WIDTH * scale)
kept = 0
pieces = []
last = 0
for row in rows:
    x, y, step = int(row.group(3)), int(row.group(4)), int(row.group(8))
    count = min(int(row.group(6)), (right - x) // step)
    pieces.append(text[last:row.start()])
    last = row.end()
    if y >= top or count <= 0:
        continue
    pieces.append(f"ROW {row.group(1)} {row.group(2)} {x} {y} {row.group(5)} DO {count} BY 1 STEP {step} 0 ;\n")
    kept += 1
pieces.append(text[last:])
write(DEF, "".join(pieces))
print(f"faults: {kept} of {len(rows)} rows kept, cut to a core of {OLD_WIDTH} x {OLD_ROWS * height / scale:.2f} um in {DEF}")
