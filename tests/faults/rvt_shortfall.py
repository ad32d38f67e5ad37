#!/usr/bin/env python3
# Too little RVT
# This is a deliberate test bug for the Vt mix check of the leakage-recovery
# ECO: RVT cells of its final DEF are given their LVT masters until RVT is
# 30% of the cells, under the 35% floor. The DEF is the ECO level's of A0
# unless another is given.

import re
import sys

from netlist_edit import guard, read, write

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/puttyroot_eco/layout/final.def"
SHARE = 0.30

guard()
text = read(DEF)
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section = text[start:end]
line = re.compile(r"^(\s*-\s+\S+\s+)(\S+?)_ASAP7_75t_(L|SL|R)(\s)", re.M)
cells = [match for match in line.finditer(section) if not re.match(r"TAPCELL|FILLER|DECAP", match.group(2))]
rvt = sum(1 for match in cells if match.group(3) == "R")
surplus = rvt - int(SHARE * len(cells))
swapped = 0


def swap(match):
    global swapped
    if swapped >= surplus or match.group(3) != "R" or re.match(r"TAPCELL|FILLER|DECAP", match.group(2)):
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_L{match.group(4)}"


section = line.sub(swap, section)
write(DEF, text[:start] + section + text[end:])
print(f"faults: {swapped} RVT cells of {len(cells)} made LVT in {DEF}")
