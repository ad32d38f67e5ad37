#!/usr/bin/env python3
# Weak clock buffer
# This is a deliberate test bug for the clock slew check: of the BUFx4 clock
# buffers in a final DEF, the one that clocks the most registers becomes
# HB4xp67, the kit's hold buffer of the same footprint. Its weak drive slows
# the clock pins behind it far past the limit. The DEF is the frozen
# design's unless another is named.

import functools
import os
import re
import sys

from netlist_edit import guard, read, write

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/puttyroot/layout/final.def"
STRONG = "BUFx4"
WEAK = "HB4xp67"
ROW_HEIGHT = 270


# Return the width of a cell and the shapes of its A and Y pins, in DEF units.
@functools.cache
def cell_view(flavour, cell):
    lef = read(os.path.join(os.environ.get("FLOW_HOME", ""), f"platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    macro = re.search(r"^MACRO " + cell + r"_ASAP7_75t_" + flavour + r"\n(.*?)^END ", lef, re.M | re.S)
    if not macro:
        sys.exit(f"faults: no {cell} in the kit's {flavour} cell LEF")
    width = round(float(re.search(r"SIZE (\S+) BY", macro.group(1)).group(1)) * 1000)
    shapes = {}
    for pin in ("A", "Y"):
        body = re.search(r"PIN " + pin + r"\n(.*?)END " + pin, macro.group(1), re.S)
        shapes[pin] = [[round(float(value) * 1000) for value in rect.split()]
                       for rect in re.findall(r"RECT ([\d. ]+) ;", body.group(1))]
    return width, shapes


# Tell whether every via onto the buffer's A and Y lands on the weak cell's pins.
def lands(name, flavour):
    width, shapes = cell_view(flavour, WEAK)
    if cell_view(flavour, STRONG)[0] != width:
        sys.exit(f"faults: {WEAK} and {STRONG} differ in width")
    x0, y0, orient = places[name]
    for pin in ("A", "Y"):
        points = [(x - x0, y - y0) for x, y in vias[name].get(pin, [])
                  if x0 <= x <= x0 + width and y0 <= y <= y0 + ROW_HEIGHT]
        if not points:
            return False
        for dx, dy in points:
            if orient in ("FN", "S"):
                dx = width - dx
            if orient in ("FS", "S"):
                dy = ROW_HEIGHT - dy
            if not any(left <= dx <= right and bottom <= dy <= top for left, bottom, right, top in shapes[pin]):
                return False
    return True


guard()
text = read(DEF)

# Read the cells and their places
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
masters = {}
places = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text[start:end], re.M):
    masters[match.group(1)] = match.group(2)
    places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))

# Collect the vias onto BUFx4 pins and the registers of each clock net
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
vias = {}
candidates = []
for statement in text[nets_start:nets_end].split(";"):
    header = re.match(r"\s*-\s+(\S+)(.*?)(?:\s\+\s|$)", statement, re.S)
    if not header:
        continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.group(2))
    points = [(int(x), int(y)) for x, y in re.findall(r"M1 \(\s*(\d+)\s+(\d+)\s*\)\s*VIA12", statement)]
    for name, pin in pins:
        if masters.get(name, "").startswith(STRONG + "_"):
            vias.setdefault(name, {})[pin] = points
    if "+ USE CLOCK" in statement:
        registers = sum(1 for name, pin in pins if re.match(r"SDF|DFF", masters.get(name, "")))
        for name, pin in pins:
            if pin == "Y" and masters.get(name, "").startswith(STRONG + "_"):
                candidates.append((-registers, name))

# Take the buffer with the most registers whose wires meet the hold buffer's pins
chosen = None
for negative_count, name in sorted(candidates):
    flavour = masters[name].rsplit("_", 1)[1]
    if lands(name, flavour):
        chosen = (name, -negative_count, flavour)
        break
if chosen is None:
    sys.exit(f"faults: no {STRONG} clock buffer in {DEF} whose wires meet the pins of {WEAK}")
buffer, count, flavour = chosen

# Give the buffer the hold buffer's master
old = masters[buffer]
new = f"{WEAK}_ASAP7_75t_{flavour}"
line = re.compile(r"^(\s*-\s+" + re.escape(buffer) + r"\s+)" + re.escape(old) + r"(\s)", re.M)
section, changed = line.subn(r"\g<1>" + new + r"\2", text[start:end])
if changed != 1:
    sys.exit(f"faults: {buffer} is not a single component of {DEF}")
write(DEF, text[:start] + section + text[end:])
print(f"faults: clock buffer {buffer}, which clocks {count} registers, made {new} from {old} in {DEF}")
