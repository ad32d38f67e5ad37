# Spare cluster plan

import argparse
import re
import sys
from collections import Counter

import numpy as np

BIN = 10.8
GRID = 2.16
# A site below a macro stands this far under its lower edge at least
MACRO_CLEARANCE = 2.0


def fail(message):
    print(f"spare plan: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path} line {number} has {len(fields)} fields, not {columns}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def signal(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def control_registers(names, units, bit_units, bits):
    """Names of the registers that a control change reaches.

    Every register of a unit in units counts. In a unit of bit_units only the
    signals of at most bits flip-flops count (states, counters, flags, bank
    and address fields), since their data words are 10-bit symbols held in
    arrays and 64-bit words.
    """
    width = Counter(signal(name) for name in names)
    chosen = []
    for name in names:
        unit = name.replace("\\", "").split(".")[0]
        if unit in units or (unit in bit_units and width[signal(name)] <= bits):
            chosen.append(name)
    return chosen


def array_bins(registers, core, unit):
    """Bins where the array unit holds most registers of the 3x3 bins around."""
    columns = int(np.ceil((core[2] - core[0]) / BIN))
    rows = int(np.ceil((core[3] - core[1]) / BIN))
    counts = {}
    for name, x, y in registers:
        owner = name.replace("\\", "").split(".")[0]
        column = min(columns - 1, max(0, int((x - core[0]) / BIN)))
        row = min(rows - 1, max(0, int((y - core[1]) / BIN)))
        counts.setdefault(owner, np.zeros((columns, rows)))[column, row] += 1
    summed = {}
    for owner, grid in counts.items():
        padded = np.pad(grid, 1)
        summed[owner] = sum(padded[1 + i:1 + i + columns, 1 + j:1 + j + rows] for i in (-1, 0, 1) for j in (-1, 0, 1))
    if unit not in summed:
        fail(f"no register of {unit} found")
    others = np.max([grid for owner, grid in summed.items() if owner != unit], axis=0)
    return summed[unit] > others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--control-units", nargs="+", required=True)
    parser.add_argument("--bit-units", nargs="*", default=[])
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--array-unit", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--keepout", type=float, required=True)
    args = parser.parse_args()

    # Read the placement
    core = [float(value) for value in read_table(f"{args.dir}/core.tsv", 4)[0]]
    macros = [[float(value) for value in row[1:]] for row in read_table(f"{args.dir}/macros.tsv", 5)]
    registers = [(row[0], float(row[1]), float(row[2])) for row in read_table(f"{args.dir}/registers.tsv", 3)]
    names = [name for name, x, y in registers]
    control = set(control_registers(names, args.control_units, args.bit_units, args.bits))
    for unit in args.control_units + args.bit_units:
        if not any(name.replace("\\", "").startswith(unit + ".") for name in control):
            fail(f"no control register of {unit} found")
    print(f"spare plan: {len(registers)} registers, {len(control)} of the control units")

    # Mark the sites where a cluster may stand
    # Clusters keep out of the macros' pin channels and of the array's bins.
    xs = np.arange(core[0] + GRID, core[2] - GRID, GRID)
    ys = np.arange(core[1] + GRID, core[3] - GRID, GRID)
    site_x, site_y = [grid.ravel() for grid in np.meshgrid(xs, ys, indexing="ij")]
    allowed = np.ones(site_x.shape, bool)
    for x0, y0, x1, y1 in macros:
        inside = (site_x > x0 - args.keepout) & (site_x < x1 + args.keepout) \
            & (site_y > y0 - args.keepout) & (site_y < y1 + args.keepout)
        allowed &= ~inside
    array = array_bins(registers, core, args.array_unit)
    columns, rows = array.shape
    site_column = np.clip(((site_x - core[0]) / BIN).astype(int), 0, columns - 1)
    site_row = np.clip(((site_y - core[1]) / BIN).astype(int), 0, rows - 1)
    # A register that no other site reaches may take a site in the array,
    # and one that none of those reaches a site below a macro, clear of the
    # channels beside it, whose strips reach down to the macro's lower edge
    below = np.ones(site_x.shape, bool)
    for x0, y0, x1, y1 in macros:
        below &= ~((site_x > x0 - args.keepout) & (site_x < x1 + args.keepout) & (site_y > y0 - MACRO_CLEARANCE))
    below_x, below_y = site_x[below], site_y[below]
    near_x, near_y = site_x[allowed], site_y[allowed]
    allowed &= ~array[site_column, site_row]
    site_x, site_y = site_x[allowed], site_y[allowed]
    print(f"spare plan: {len(site_x)} sites allowed, {int(array.sum())} bins of {args.array_unit} left out")

    # Cover the control registers
    # Each cluster goes where it reaches the most registers still uncovered.
    points = np.array([(x, y) for name, x, y in registers if name in control])
    uncovered = np.ones(len(points), bool)
    clusters = []
    while uncovered.any():
        left = points[uncovered]
        reach = (np.abs(site_x[:, None] - left[None, :, 0]) + np.abs(site_y[:, None] - left[None, :, 1])) <= args.reach
        gain = reach.sum(axis=1)
        best = int(np.argmax(gain))
        x, y = site_x[best], site_y[best]
        if gain[best] == 0:
            # Registers that no allowed site reaches may take a site in the array's bins
            reach = (np.abs(near_x[:, None] - left[None, :, 0]) + np.abs(near_y[:, None] - left[None, :, 1])) <= args.reach
            gain = reach.sum(axis=1)
            best = int(np.argmax(gain))
            x, y = near_x[best], near_y[best]
            where = "in the array's bins"
            if gain[best] == 0:
                reach = (np.abs(below_x[:, None] - left[None, :, 0])
                         + np.abs(below_y[:, None] - left[None, :, 1])) <= args.reach
                gain = reach.sum(axis=1)
                best = int(np.argmax(gain))
                x, y = below_x[best], below_y[best]
                where = "below a macro"
            if gain[best] == 0:
                fail(f"control register at {left[0, 0]:.1f} {left[0, 1]:.1f} lies beyond {args.reach} um of every site")
            print(f"spare plan: a cluster at {x:.1f} {y:.1f} {where} reaches {int(gain[best])} control registers")
        clusters.append(("control", x, y))
        distance = np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)
        uncovered &= distance > args.reach
    print(f"spare plan: {len(clusters)} control clusters reach every control register within {args.reach} um")

    # Spread the datapath clusters
    # A coarse grid over the rest, skipping points near a cluster already
    # placed. Datapath clusters stand only in bins that hold registers: a
    # change uses spares beside the registers it touches, and the bins
    # without any are the insides of the Chien array's trees, where its
    # hot tiles lie.
    held = np.zeros((columns, rows))
    for name, x, y in registers:
        held[min(columns - 1, max(0, int((x - core[0]) / BIN))), min(rows - 1, max(0, int((y - core[1]) / BIN)))] += 1
    with_registers = held[np.clip(((site_x - core[0]) / BIN).astype(int), 0, columns - 1),
                          np.clip(((site_y - core[1]) / BIN).astype(int), 0, rows - 1)] > 0
    data_x, data_y = site_x[with_registers], site_y[with_registers]
    for x in np.arange(core[0] + args.pitch / 2, core[2], args.pitch):
        for y in np.arange(core[1] + args.pitch / 2, core[3], args.pitch):
            near = np.abs(data_x - x) + np.abs(data_y - y)
            best = int(np.argmin(near))
            if near[best] > args.pitch / 4:
                continue
            taken = [abs(cx - data_x[best]) + abs(cy - data_y[best]) for kind, cx, cy in clusters]
            if min(taken) < args.pitch / 2:
                continue
            clusters.append(("datapath", data_x[best], data_y[best]))
    print(f"spare plan: {sum(kind == 'datapath' for kind, x, y in clusters)} datapath clusters on a {args.pitch} um pitch")

    # Write the clusters
    with open(f"{args.dir}/clusters.tsv", "w") as out:
        count = Counter()
        for kind, x, y in clusters:
            out.write(f"{kind[0]}{count[kind]:02d}\t{kind}\t{x:.3f}\t{y:.3f}\n")
            count[kind] += 1
    with open(f"{args.dir}/control.txt", "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(control)))


if __name__ == "__main__":
    main()
