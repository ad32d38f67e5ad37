#!/usr/bin/env python3
# A revision A1 build that drifts from its taped-out database
# This is a deliberate test bug for the tape-out check of revision A1: one
# spare cell of the metal patch's final DEF is moved by one site, as a build
# that did not repeat exactly would place it.

import re

from netlist_edit import guard, read, write

DEF = "build/puttyroot_a1/layout/final.def"
SITE = 54

guard()
text = read(DEF)
line = re.compile(r"^(\s*-\s+spare_\S+\s+\S+\s+\+\s+\w+\s+\(\s*)(\d+)(\s+\d+\s*\))", re.M)
match = line.search(text)
if not match:
    raise SystemExit(f"faults: no placed spare cell in {DEF}")
text = text[:match.start()] + match.group(1) + str(int(match.group(2)) + SITE) + match.group(3) + text[match.end():]
write(DEF, text)
print(f"faults: {match.group(0).split()[1]} moved by {SITE} nm in {DEF}")
