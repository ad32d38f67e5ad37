# Cells by unit

import argparse
import os
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import numpy as np

# openroad exists only in OpenROAD's own Python, so the script is run as
# openroad -python.
import openroad

# Unit colours, in the order of the key
UNIT_COLOURS = {
    "u_stream_receiver": (150, 150, 150),
    "u_row_syndrome": (250, 140, 30),
    "u_data_writer": (120, 220, 220),
    "u_bm_solver": (240, 200, 40),
    "u_chien_search": (230, 60, 60),
    "u_rs_decoder": (60, 120, 230),
    "u_corrector": (60, 190, 90),
    "u_frame_sequencer": (200, 80, 220),
    "u_ecc_regs": (140, 90, 50),
    "u_axil_slave": (90, 90, 60),
}
CLOCK = "clock"
UNLABELLED = "none"
OTHER_COLOUR = (255, 170, 200)
CLOCK_COLOUR = (0, 0, 0)
UNLABELLED_COLOUR = (205, 205, 205)
MACRO_COLOUR = (238, 238, 238)

# Nets of more cells than this, such as resets and scan enables, cast no votes
LARGEST_NET = 40
ROUNDS = 12
BIN = 1.08
PIXELS_PER_BIN = 4


def fail(message):
    print(f"unit map: FAIL, {message}")
    sys.exit(1)


def read_layout(def_file, tech_lef, lefs):
    for path in [def_file, tech_lef] + lefs:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        tech.readLef(tech_lef)
        for lef in lefs:
            tech.readLef(lef)
        design.readDef(def_file)
    except RuntimeError as error:
        fail(f"{def_file} could not be read ({error})")
    if design.getBlock() is None:
        fail(f"{def_file} holds no design")
    return tech, design


def is_logic(master):
    return not (master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP")


def label_cells(block):
    # Find the logic cells and their places
    cells = [inst for inst in block.getInsts() if is_logic(inst.getMaster())]
    if not cells:
        fail("the layout has no standard cells")
    unplaced = [inst.getName() for inst in cells if inst.getPlacementStatus() not in ("PLACED", "FIRM", "FIXED")]
    if unplaced:
        fail(f"{len(unplaced)} of the {len(cells)} standard cells are not placed, {unplaced[0]} first")
    index = {inst.getName(): number for number, inst in enumerate(cells)}
    boxes = [inst.getBBox() for inst in cells]
    centres = np.array([[(box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2] for box in boxes])

    # Label the clock cells and the cells that keep a unit's name
    label = {}
    for number, inst in enumerate(cells):
        drives_clock = any(term.isOutputSignal() and term.getNet() is not None
                           and term.getNet().getSigType() == "CLOCK" for term in inst.getITerms())
        if drives_clock:
            label[number] = CLOCK
        elif "." in inst.getName():
            label[number] = inst.getName().split(".")[0]
    named = sum(1 for unit in label.values() if unit != CLOCK)
    if named == 0:
        fail("no cell carries a unit's name, so there is nothing to vote from")

    # Join the cells of each small signal net
    neighbours = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
            continue
        members = [index[term.getInst().getName()] for term in net.getITerms()
                   if term.getInst().getName() in index]
        if len(members) > LARGEST_NET:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Give each unnamed cell the unit that most of its labelled neighbours have
    # A tie goes to the unit of the nearest of the tied neighbours, so the
    # result depends neither on the order of the nets nor on the units' names.
    rounds = 0
    for rounds in range(1, ROUNDS + 1):
        update = {}
        for number in range(len(cells)):
            if number in label:
                continue
            voters = [other for other in neighbours[number] if other in label and label[other] != CLOCK]
            if not voters:
                continue
            votes = Counter(label[other] for other in voters)
            most = max(votes.values())
            tied = [other for other in voters if votes[label[other]] == most]
            nearest = min(tied, key=lambda other: (np.abs(centres[other] - centres[number]).sum(), label[other]))
            update[number] = label[nearest]
        if not update:
            rounds -= 1
            break
        label.update(update)
    return cells, centres, label, named, rounds


def unit_colour(unit):
    if unit == CLOCK:
        return CLOCK_COLOUR
    if unit == UNLABELLED:
        return UNLABELLED_COLOUR
    return UNIT_COLOURS.get(unit, OTHER_COLOUR)


def draw_picture(path, block, units, centres, areas, def_file):
    scale = block.getDefUnits()
    die = block.getDieArea()
    size = BIN * scale
    columns = int(np.ceil((die.xMax() - die.xMin()) / size))
    rows = int(np.ceil((die.yMax() - die.yMin()) / size))

    # Colour each bin by the unit with the most cell area in it
    names = sorted(set(units))
    share = np.zeros((len(names), rows, columns))
    column_index = np.minimum(((centres[:, 0] - die.xMin()) / size).astype(int), columns - 1)
    row_index = np.minimum(((centres[:, 1] - die.yMin()) / size).astype(int), rows - 1)
    unit_index = np.array([names.index(unit) for unit in units])
    np.add.at(share, (unit_index, row_index, column_index), areas)
    palette = np.array([unit_colour(name) for name in names], dtype=np.uint8)
    bins = np.full((rows, columns, 3), 255, dtype=np.uint8)
    filled = share.sum(axis=0) > 0
    bins[filled] = palette[np.argmax(share, axis=0)[filled]]

    # Shade the macros
    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        ca, cb = int((box.xMin() - die.xMin()) / size), int(np.ceil((box.xMax() - die.xMin()) / size))
        ra, rb = int((box.yMin() - die.yMin()) / size), int(np.ceil((box.yMax() - die.yMin()) / size))
        bins[ra:rb, ca:cb] = MACRO_COLOUR
        macros.append((ca, ra, min(cb, columns), min(rb, rows)))

    # Place the layout, north up, above its key
    panel = np.flipud(bins).repeat(PIXELS_PER_BIN, 0).repeat(PIXELS_PER_BIN, 1)
    for ca, ra, cb, rb in macros:
        left, right = ca * PIXELS_PER_BIN, cb * PIXELS_PER_BIN - 1
        top, bottom = (rows - rb) * PIXELS_PER_BIN, (rows - ra) * PIXELS_PER_BIN - 1
        panel[top, left:right + 1] = panel[bottom, left:right + 1] = (60, 60, 60)
        panel[top:bottom + 1, left] = panel[top:bottom + 1, right] = (60, 60, 60)
    margin, key_rows = 12, 4
    key = [(name, UNIT_COLOURS[name]) for name in UNIT_COLOURS]
    key += [("other units", OTHER_COLOUR), ("clock tree", CLOCK_COLOUR), ("no vote", UNLABELLED_COLOUR),
            ("macro", MACRO_COLOUR)]
    key_columns = -(-len(key) // key_rows)
    width = panel.shape[1] + 2 * margin
    height = margin + panel.shape[0] + 10 + key_rows * 18 + 24
    canvas = np.full((height, width, 3), 255, dtype=np.uint8)
    top = margin
    canvas[top:top + panel.shape[0], margin:margin + panel.shape[1]] = panel
    canvas[top - 1, margin - 1:margin + panel.shape[1] + 1] = (60, 60, 60)
    canvas[top + panel.shape[0], margin - 1:margin + panel.shape[1] + 1] = (60, 60, 60)
    canvas[top - 1:top + panel.shape[0] + 1, margin - 1] = (60, 60, 60)
    canvas[top - 1:top + panel.shape[0] + 1, margin + panel.shape[1]] = (60, 60, 60)

    labels = []
    key_top = top + panel.shape[0] + 12
    step = panel.shape[1] // key_columns
    for number, (name, colour) in enumerate(key):
        left = margin + (number // key_rows) * step
        row_top = key_top + (number % key_rows) * 18
        canvas[row_top:row_top + 12, left:left + 12] = colour
        canvas[row_top, left:left + 12] = canvas[row_top + 11, left:left + 12] = (60, 60, 60)
        canvas[row_top:row_top + 12, left] = canvas[row_top:row_top + 12, left + 11] = (60, 60, 60)
        labels.append((left + 18, row_top + 11, name))
    labels.append((margin, key_top + key_rows * 18 + 12,
                   f"{def_file}, cells by unit, the unit with the most cell area in each {BIN} um square"))

    # Write the picture with its text through ImageMagick
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(b"P6 %d %d 255\n" % (width, height) + canvas.tobytes())
        raw.flush()
        command = ["convert", raw.name, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
        for left, base, text in labels:
            command += ["-annotate", f"+{left}+{base}", text.replace("%", "%%")]
        # Leave out the time stamps, so that a rebuild gives the same file.
        command += ["-colors", "32", "-strip", "-define", "png:exclude-chunks=date,time", f"png8:{path}"]
        result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"convert did not write {path}: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Map a placed layout's cells by the unit that they belong to.")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True, help="the unit table to write")
    parser.add_argument("--picture", required=True, help="the PNG to write")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
    args = parser.parse_args()

    # Read the layout
    # The technology and design objects own the database, so both are kept
    # while the block is read.
    print(f"unit map: reading {args.def_file}")
    tech, design = read_layout(args.def_file, args.tech_lef, args.lefs)
    block = design.getBlock()

    # Label the cells
    cells, centres, label, named, rounds = label_cells(block)
    units = [label.get(number, UNLABELLED) for number in range(len(cells))]
    voted = len(cells) - named - units.count(CLOCK) - units.count(UNLABELLED)
    print(f"unit map: {len(cells)} cells, {named} named, {voted} labelled by vote in {rounds} rounds")

    # Measure each unit's centroid and spread
    scale = block.getDefUnits()
    areas = np.array([inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells]) / scale ** 2
    lines = [
        f"Cells by unit in {args.def_file}",
        f"{len(cells)} standard cells (fill, decaps, taps and macros left out). {named} carry a unit's name,",
        f"{units.count(CLOCK)} drive a clock net, {voted} took a unit by the vote of their neighbours on",
        f"nets of up to {LARGEST_NET} cells in {rounds} rounds, and {units.count(UNLABELLED)} got no vote.",
        "Positions are cell centres in um, spans run from the 10th to the 90th percentile.",
        "",
        "Unit                 Cells  Area (um2)  Centroid x  Centroid y  Span x         Span y          SLVT    RVT",
    ]
    flavours = [inst.getMaster().getName().rsplit("_", 1)[-1] for inst in cells]
    for unit, count in sorted(Counter(units).items(), key=lambda item: (-item[1], item[0])):
        members = np.array([number for number, name in enumerate(units) if name == unit])
        x, y = centres[members, 0] / scale, centres[members, 1] / scale
        x_low, x_high = np.percentile(x, [10, 90])
        y_low, y_high = np.percentile(y, [10, 90])
        slvt = 100.0 * sum(flavours[number] == "SL" for number in members) / count
        rvt = 100.0 * sum(flavours[number] == "R" for number in members) / count
        lines.append(f"{unit:19}  {count:5}  {areas[members].sum():10.1f}  {x.mean():10.1f}  {y.mean():10.1f}  "
                     f"{x_low:5.1f}-{x_high:5.1f}    {y_low:5.1f}-{y_high:5.1f}  {slvt:5.1f}% {rvt:5.1f}%")

    # Key of the picture
    lines += ["", f"Picture {args.picture}: north up, each {BIN} um square in the colour of the unit",
              "with the most cell area in it. Colours:"]
    for unit, colour in list(UNIT_COLOURS.items()) + [("other units", OTHER_COLOUR), ("clock tree", CLOCK_COLOUR),
                                                       ("no vote", UNLABELLED_COLOUR), ("macro", MACRO_COLOUR)]:
        lines.append(f"  {unit:19} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")

    # Draw the picture
    draw_picture(args.picture, block, units, centres, areas, args.def_file)
    print(f"unit map: wrote {args.picture}, {os.path.getsize(args.picture)} bytes")

    # Write the report
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(report)
    print(report, end="")
    print(f"unit map: wrote {args.report}")


if __name__ == "__main__":
    main()
