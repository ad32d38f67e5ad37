# Routing congestion map

import argparse
import os
import subprocess
import sys
import tempfile

import numpy as np

# odb and openroad exist only in OpenROAD's own Python, so the script is run
# as openroad -python.
import odb
import openroad

LOWER_LAYERS = ["M2", "M3"]
UPPER_LAYERS = ["M4", "M5", "M6", "M7"]
LAYERS = LOWER_LAYERS + UPPER_LAYERS

# Colour bands of track use, as upper bounds in percent
BANDS = [10, 20, 30, 40, 50, 60, 70, 80, 90, 1000]
BAND_COLOURS = [
    (247, 251, 255), (222, 235, 247), (198, 219, 239), (158, 202, 225), (107, 174, 214),
    (49, 130, 189), (8, 81, 156), (253, 141, 60), (227, 26, 28), (128, 0, 38),
]
PIXELS_PER_TILE = 5


def fail(message):
    print(f"congestion map: FAIL, {message}")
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


def wire_segments(wire):
    # Walk the wire's paths and yield each straight piece between two points
    # on one layer, as the DEF writes them. Patches (RECT) are left out.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != last:
                yield layer.getName(), last, tuple(point)
            last = tuple(point)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()


def add_length(low, high, fixed, tile, count_along, count_across):
    # Share a segment from low to high along one axis among the tiles it crosses
    across = min(fixed // tile, count_across - 1)
    for index in range(low // tile, min(high // tile, count_along - 1) + 1):
        start = max(low, index * tile)
        end = min(high, (index + 1) * tile)
        if end > start:
            yield index, across, end - start


def track_use(block, tile):
    die = block.getDieArea()
    if die.dx() <= 0 or die.dy() <= 0:
        fail("the layout has no die area")
    x0, y0 = die.xMin(), die.yMin()
    columns = -(-(die.xMax() - x0) // tile)
    rows = -(-(die.yMax() - y0) // tile)
    length = {name: np.zeros((rows, columns)) for name in LAYERS}

    # Sum the signal wire length by tile and layer
    routed = 0
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(net.getName())
            continue
        routed += 1
        for name, start, end in wire_segments(wire):
            if name not in length:
                continue
            (xa, ya), (xb, yb) = start, end
            if ya == yb:
                pieces = add_length(min(xa, xb) - x0, max(xa, xb) - x0, ya - y0, tile, columns, rows)
                for column, row, piece in pieces:
                    length[name][row, column] += piece
            else:
                pieces = add_length(min(ya, yb) - y0, max(ya, yb) - y0, xa - x0, tile, rows, columns)
                for row, column, piece in pieces:
                    length[name][row, column] += piece

    if routed == 0:
        fail("the layout has no routed signal wires")
    if unrouted:
        fail(f"{len(unrouted)} of the signal nets with two or more terminals have no wire, {unrouted[0]} first")

    # Divide by the track length that each tile offers on each layer
    widths = np.minimum(tile, (die.xMax() - x0) - tile * np.arange(columns))
    heights = np.minimum(tile, (die.yMax() - y0) - tile * np.arange(rows))
    tech = block.getTech()
    use = {}
    for name in LAYERS:
        pitch = tech.findLayer(name).getPitch()
        capacity = np.outer(heights, widths) / pitch
        use[name] = length[name] / capacity
    return use, routed, (x0, y0, columns, rows)


def hot_regions(hot):
    # Group the hot tiles into regions joined at their edges or corners
    rows, columns = hot.shape
    region = np.zeros(hot.shape, dtype=int)
    count = 0
    for row, column in zip(*np.nonzero(hot)):
        if region[row, column]:
            continue
        count += 1
        region[row, column] = count
        stack = [(row, column)]
        while stack:
            r, c = stack.pop()
            for rn, cn in [(r + dr, c + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]:
                if 0 <= rn < rows and 0 <= cn < columns and hot[rn, cn] and not region[rn, cn]:
                    region[rn, cn] = count
                    stack.append((rn, cn))
    return region, count


def band_image(values):
    image = np.zeros(values.shape + (3,), dtype=np.uint8)
    percent = 100.0 * values
    lower = -1.0
    for upper, colour in zip(BANDS, BAND_COLOURS):
        image[(percent > lower) & (percent <= upper)] = colour
        lower = upper
    return image


def draw_picture(path, use, grid, macros, def_file, hot, tile_size):
    x0, y0, columns, rows = grid
    scale = PIXELS_PER_TILE
    panel_width, panel_height = columns * scale, rows * scale
    margin, title, legend = 12, 22, 58
    width = 3 * margin + 2 * panel_width
    height = title + panel_height + legend + margin
    canvas = np.full((height, width, 3), 255, dtype=np.uint8)
    labels = []

    # Draw each group's busiest layer, north up
    groups = [("M2 and M3", LOWER_LAYERS), (f"M4 to M7 (hot tile: over {hot:.0f}%)", UPPER_LAYERS)]
    for index, (name, layers) in enumerate(groups):
        busiest = np.max([use[layer] for layer in layers], axis=0)
        panel = np.flipud(band_image(busiest)).repeat(scale, 0).repeat(scale, 1)
        left = margin + index * (panel_width + margin)
        canvas[title:title + panel_height, left:left + panel_width] = panel
        labels.append((left, title - 7, name))

        # Outline the macros and the die
        for xa, ya, xb, yb in macros + [(0, 0, columns, rows)]:
            ca, cb = left + int(round(xa * scale)), left + int(round(xb * scale)) - 1
            ra, rb = title + panel_height - int(round(yb * scale)), title + panel_height - int(round(ya * scale)) - 1
            ra, rb = max(ra, title), min(rb, title + panel_height - 1)
            canvas[ra, ca:cb + 1] = canvas[rb, ca:cb + 1] = (60, 60, 60)
            canvas[ra:rb + 1, ca] = canvas[ra:rb + 1, cb] = (60, 60, 60)

    # Draw the key of track use
    key_top = title + panel_height + 12
    swatch = 34
    lower = 0
    for index, (upper, colour) in enumerate(zip(BANDS, BAND_COLOURS)):
        left = margin + index * (swatch + 6)
        canvas[key_top:key_top + 12, left:left + swatch] = colour
        canvas[key_top, left:left + swatch] = canvas[key_top + 11, left:left + swatch] = (60, 60, 60)
        canvas[key_top:key_top + 12, left] = canvas[key_top:key_top + 12, left + swatch - 1] = (60, 60, 60)
        labels.append((left, key_top + 26, f"{lower}-{upper}" if upper < 1000 else f"> {lower}"))
        lower = upper
    key_end = margin + len(BANDS) * (swatch + 6)
    labels.append((key_end + 4, key_top + 11, f"% of tracks in use, busiest layer, {tile_size} um tiles"))
    labels.append((margin, key_top + 44, f"{def_file}, macros outlined"))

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
    parser = argparse.ArgumentParser(description="Map the track use of a routed layout by tile and layer.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True, help="the text report to write")
    parser.add_argument("--picture", required=True, help="the PNG to write")
    parser.add_argument("--tile", type=float, default=2.7, help="tile size in um")
    parser.add_argument("--hot", type=float, default=70.0, help="track use in percent above which a tile is hot")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
    args = parser.parse_args()

    # Read the layout
    # The technology and design objects own the database, so both are kept
    # while the block is read.
    print(f"congestion map: reading {args.def_file}")
    tech, design = read_layout(args.def_file, args.tech_lef, args.lefs)
    block = design.getBlock()
    units = block.getDefUnits()
    tile = int(round(args.tile * units))

    # Measure track use
    use, routed, grid = track_use(block, tile)
    x0, y0, columns, rows = grid
    print(f"congestion map: {routed} routed signal nets on {columns} x {rows} tiles of {args.tile} um")

    lines = [
        f"Track use of {args.def_file}",
        f"Tiles of {args.tile} um from the die's lower left corner, {columns} x {rows}.",
        "Track use is the signal wire length in a tile over the length of the layer's",
        "tracks in it. Power wires, patches and vias are not counted, a wider wire counts",
        "once, and macros and the power grid do not reduce the tracks.",
        "",
        "Layer  Pitch (um)  Mean    95th percentile  Max",
    ]
    layers = block.getTech()
    for name in LAYERS:
        values = 100.0 * use[name]
        pitch = layers.findLayer(name).getPitch() / units
        lines.append(f"{name:5}  {pitch:10.3f}  {values.mean():5.1f}%  {np.percentile(values, 95):15.1f}%  "
                     f"{values.max():5.1f}%")

    # Count the hot tiles by the busiest upper layer
    upper = np.max([use[name] for name in UPPER_LAYERS], axis=0)
    busiest_layer = np.argmax([use[name] for name in UPPER_LAYERS], axis=0)
    hot = 100.0 * upper > args.hot
    lines += ["", f"Hot tiles (busiest of M4 to M7 over {args.hot:.0f}% of its tracks): {int(hot.sum())}"]
    peak_row, peak_column = np.unravel_index(np.argmax(upper), upper.shape)
    lines.append(f"Peak of M4 to M7: {100.0 * upper.max():.1f}% on {UPPER_LAYERS[busiest_layer[peak_row, peak_column]]} "
                 f"in the tile at x {(x0 + peak_column * tile) / units:.1f} um, y {(y0 + peak_row * tile) / units:.1f} um")

    # List the regions of hot tiles
    region, count = hot_regions(hot)
    if count:
        lines += ["", "Region  Tiles  x (um)         y (um)         Peak"]
    found = []
    for number in range(1, count + 1):
        members = region == number
        row_index, column_index = np.nonzero(members)
        peak = np.where(members, upper, 0.0)
        found.append((int(members.sum()), row_index, column_index, 100.0 * peak.max()))
    for index, (tiles, row_index, column_index, peak) in enumerate(sorted(found, key=lambda item: -item[0]), 1):
        x_low, x_high = (x0 + tile * column_index.min()) / units, (x0 + tile * (column_index.max() + 1)) / units
        y_low, y_high = (y0 + tile * row_index.min()) / units, (y0 + tile * (row_index.max() + 1)) / units
        lines.append(f"{index:6}  {tiles:5}  {x_low:5.1f}-{x_high:5.1f}    {y_low:5.1f}-{y_high:5.1f}    {peak:4.1f}%")

    # Key of the picture
    lines += ["", f"Picture {args.picture}: the busiest layer of M2 and M3 (left) and of M4 to M7 (right)",
              "in each tile, north up, with the macros outlined. Colours by track use:"]
    lower = 0
    for upper_bound, colour in zip(BANDS, BAND_COLOURS):
        band = f"{lower} to {upper_bound}%" if upper_bound < 1000 else f"over {lower}%"
        lines.append(f"  {band:12} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")
        lower = upper_bound

    # Draw the picture in tile units
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append(((box.xMin() - x0) / tile, (box.yMin() - y0) / tile,
                           (box.xMax() - x0) / tile, (box.yMax() - y0) / tile))
    draw_picture(args.picture, use, grid, macros, args.def_file, args.hot, args.tile)
    print(f"congestion map: wrote {args.picture}, {os.path.getsize(args.picture)} bytes")

    # Write the report
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(report)
    print(report, end="")
    print(f"congestion map: wrote {args.report}")


if __name__ == "__main__":
    main()
