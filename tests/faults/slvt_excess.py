#!/usr/bin/env python3
# Too much SLVT
# This is a deliberate test bug for the Vt mix check: LVT logic cells of the
# final DEF are given their SLVT masters until SLVT is 30% of the cells.

import re

from netlist_edit import guard, read, write

DEF = "build/puttyroot/layout/final.def"
SHARE = 0.30

guard()
text = read(DEF)
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section = text[start:end]
line = re.compile(r"^(\s*-\s+\S+\s+)(\S+?)_ASAP7_75t_(L|SL|R)(\s)", re.M)
cells = [match for match in line.finditer(section) if not re.match(r"TAPCELL|FILLER|DECAP", match.group(2))]
slvt = sum(1 for match in cells if match.group(3) == "SL")
wanted = int(SHARE * len(cells)) + 1 - slvt
swapped = 0


def swap(match):
    global swapped
    if swapped >= wanted or match.group(3) != "L" or re.match(r"TAPCELL|FILLER|DECAP", match.group(2)):
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"


section = line.sub(swap, section)
write(DEF, text[:start] + section + text[end:])
print(f"faults: {swapped} LVT cells of {len(cells)} made SLVT in {DEF}")
