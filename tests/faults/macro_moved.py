#!/usr/bin/env python3
# Data bank moved off the north edge
# This is a deliberate test bug for the floorplan check: data bank 2 of the
# placed DEF is moved 10 um south, away from the core's north edge.

import re

from netlist_edit import guard, read, write

DEF = "build/puttyroot/layout/place.def"
SHIFT = 10000

guard()
text = read(DEF)
pattern = re.compile(r"^(\s*- u_data_bank2\.u_macro fakeram_256x64 \+ FIXED \( )(\d+) (\d+)( \))", re.M)
match = pattern.search(text)
if not match:
    raise SystemExit(f"faults: no fixed data bank 2 in {DEF}")
y = int(match.group(3)) - SHIFT
text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}" + text[match.end():]
write(DEF, text)
print(f"faults: u_data_bank2.u_macro moved to y = {y / 1000:.3f} um in {DEF}")
