# Spare-cell report

import argparse
import json
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, sys.path[0])
from spare_plan import control_registers  # noqa: E402


def fail(message):
    print(f"spare report: FAIL, {message}")
    sys.exit(1)


def read_rows(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path} line {number} has {len(fields)} fields, not {columns}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def read_leakage(path):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    leakage = {}
    for entry in data:
        if "name" not in entry or "leakage" not in entry:
            fail(f"{path}: an entry lacks a name or leakage: {entry}")
        leakage[entry["name"]] = float(entry["leakage"])
    return leakage


def cluster_of(name):
    parts = name.split("_")
    return parts[1] if len(parts) > 1 else ""


def unit_of(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "top level"


def check_free(spare, pins, problems):
    """Each input on its cluster's tie net, each output open."""
    name = spare["name"]
    cluster = cluster_of(name)
    tie_net = f"spare_{cluster}_tie_lo"
    is_tie = spare["master"].startswith("TIELO")
    for pin in pins:
        match = re.fullmatch(r"(\w+):([^=]+)=(.*)", pin)
        if not match:
            fail(f"{name}: cannot read pin field '{pin}'")
        direction, pin_name, connection = match.groups()
        if connection == "-":
            if direction == "INPUT":
                problems.append(f"{name}/{pin_name} is unconnected, not tied")
            continue
        net, _, others = connection.partition(":")
        others = [other for other in others.split(",") if other]
        if direction == "INPUT" or is_tie:
            if net != tie_net:
                problems.append(f"{name}/{pin_name} is on {net}, not on {tie_net}")
            for other in others:
                cell = other.split("/")[0]
                if other.startswith("port:") or cluster_of(cell) != cluster or not cell.startswith("spare_"):
                    problems.append(f"{name}/{pin_name}: tie net {net} also reaches {other}")
        elif others:
            problems.append(f"{name}/{pin_name} drives {net} to {', '.join(others[:3])}")
    return problems


def read_used(path):
    """The spares that a metal change took into use, one a line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    used = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if number == 1 and fields[0] == "instance":
            continue
        if len(fields) != 5:
            fail(f"{path} line {number} has {len(fields)} fields, not 5 (instance, master, cluster, function, distance)")
        name, master, cluster, function, distance = fields
        name = name.replace("\\", "")
        if name in used:
            fail(f"{path} names {name} twice")
        used[name] = {"master": master, "cluster": cluster, "function": function, "distance": distance}
    if not used:
        fail(f"{path} names no spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the report session's files")
    parser.add_argument("--record", required=True, help="spares as the placement stage fixed them")
    parser.add_argument("--control-units", nargs="+", required=True)
    parser.add_argument("--bit-units", nargs="*", default=[])
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="table of the spares that a metal change took into use")
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="range of the spares' share of the standard cells, in percent")
    args = parser.parse_args()

    # Read the database's spares and the placement record
    spares = {}
    for row in read_rows(f"{args.dir}/spares.tsv", 11):
        name, master, x, y, orient, status, dont_touch, area, centre_x, centre_y, pins = row
        spares[name] = {"name": name, "master": master, "x": int(x), "y": int(y), "orient": orient,
                        "status": status, "dont_touch": dont_touch, "area": float(area),
                        "centre": (float(centre_x), float(centre_y)), "pins": pins.split()}
    record = {row[0]: row for row in read_rows(args.record, 5)}
    leakage = read_leakage(f"{args.dir}/spare_power.json")
    print(f"spare report: {len(spares)} spares in the database, {len(record)} in the record")
    used = read_used(args.used) if args.used else {}
    if args.used:
        print(f"spare report: {len(used)} spares in use by {args.used}")

    # Check that each spare is still free and as created
    problems = []
    share = None
    if args.share:
        try:
            cells = int(open(f"{args.dir}/cells.txt").read())
        except (OSError, ValueError):
            fail(f"no cell count in {args.dir}/cells.txt")
        share = 100.0 * len(spares) / cells
        if not args.share[0] <= share <= args.share[1]:
            problems.append(f"{len(spares)} spares are {share:.2f}% of {cells} standard cells, "
                            f"outside {args.share[0]:g} to {args.share[1]:g}%")
    for name in sorted(set(record) - set(spares)):
        problems.append(f"{name} is in the record but not in the database")
    for name in sorted(set(spares) - set(record)):
        problems.append(f"{name} is in the database but not in the record")
    for name, spare in sorted(spares.items()):
        if name not in record:
            continue
        _, master, x, y, orient = record[name]
        if spare["master"] != master:
            problems.append(f"{name} is {spare['master']}, created as {master}")
        if (spare["x"], spare["y"], spare["orient"]) != (int(x), int(y), orient):
            problems.append(f"{name} stands at {spare['x']} {spare['y']} {spare['orient']}, fixed at {x} {y} {orient}")
        if spare["dont_touch"] != "1":
            problems.append(f"{name} has lost its dont_touch")
        if name not in leakage:
            problems.append(f"{name} has no leakage in the power report")

        # Hold a used spare to its row of the table, and every other one free
        if name in used:
            if used[name]["master"] != spare["master"]:
                problems.append(f"{name} is {spare['master']}, {args.used} says {used[name]['master']}")
            if used[name]["cluster"] != cluster_of(name):
                problems.append(f"{name} lies in cluster {cluster_of(name)}, {args.used} says {used[name]['cluster']}")
            if not check_free(spare, spare["pins"], []):
                problems.append(f"{name} is listed in {args.used} but still free")
            continue
        found = check_free(spare, spare["pins"], [])
        if found and args.used:
            problems.append(f"{name} is in use but not listed in {args.used}")
        problems.extend(found)
    for name in sorted(set(used) - set(spares)):
        problems.append(f"{name} of {args.used} is not a spare of the database")

    # Measure the registers' distance to the nearest spare flip-flop
    flops = np.array([spare["centre"] for spare in spares.values() if spare["master"].startswith("SDF")])
    if not len(flops):
        fail("no spare flip-flop in the database")
    registers = [(row[0], float(row[1]), float(row[2])) for row in read_rows(f"{args.dir}/registers.tsv", 3)]
    names = [name for name, x, y in registers]
    control = set(control_registers(names, args.control_units, args.bit_units, args.bits))
    by_unit = defaultdict(list)
    by_control_unit = defaultdict(list)
    for name, x, y in registers:
        distance = float(np.min(np.abs(flops[:, 0] - x) + np.abs(flops[:, 1] - y)))
        by_unit[unit_of(name)].append(distance)
        if name in control:
            by_control_unit[unit_of(name)].append(distance)
            if distance > args.limit:
                problems.append(f"control register {name} lies {distance:.1f} um from the nearest spare flip-flop")
    for unit in args.control_units + args.bit_units:
        if not by_control_unit[unit]:
            problems.append(f"no control register of {unit} found")

    # Measure what a further metal change still has within reach
    # The limit holds the spares as placed. Once some are used, the distance
    # to the nearest flop still free is given beside it, without a limit.
    free_reach = []
    if used:
        free_flops = np.array([spare["centre"] for name, spare in spares.items()
                               if spare["master"].startswith("SDF") and name not in used])
        if not len(free_flops):
            fail("no spare flip-flop is left free")
        for name, x, y in registers:
            if name in control:
                distance = float(np.min(np.abs(free_flops[:, 0] - x) + np.abs(free_flops[:, 1] - y)))
                free_reach.append((distance, name))

    # Write the report
    lines = [f"Spare cells of {args.dir}", ""]
    by_master = defaultdict(lambda: [0, 0.0, 0.0])
    by_cluster = defaultdict(lambda: [0, 0.0, 0.0, 0, []])
    for name, spare in spares.items():
        entry = by_master[spare["master"]]
        entry[0] += 1
        entry[1] += spare["area"]
        entry[2] += leakage.get(name, 0.0)
        entry = by_cluster[cluster_of(name)]
        entry[0] += 1
        entry[1] += spare["area"]
        entry[2] += leakage.get(name, 0.0)
        entry[3] += spare["master"].startswith("SDF")
        entry[4].append(spare["centre"])
    lines.append(f"  {'Master':<24} {'Cells':>6} {'Area um2':>9} {'Leakage TT nW':>14}")
    for master, (count, area, power) in sorted(by_master.items()):
        lines.append(f"  {master:<24} {count:>6} {area:>9.3f} {power * 1e9:>14.3f}")
    total_area = sum(entry[1] for entry in by_master.values())
    total_leakage = sum(entry[2] for entry in by_master.values())
    lines.append(f"  {'Total':<24} {len(spares):>6} {total_area:>9.3f} {total_leakage * 1e9:>14.3f}")
    if share is not None:
        lines.append(f"  The spares are {share:.2f}% of the standard cells, limits {args.share[0]:g} to {args.share[1]:g}%.")
    lines.append("")
    lines.append(f"  {'Cluster':<8} {'Kind':<9} {'Cells':>6} {'Flops':>6} {'Area um2':>9} {'Leakage TT nW':>14} {'Centre um':>16}")
    for cluster, (count, area, power, flop_count, places) in sorted(by_cluster.items()):
        kind = "control" if cluster.startswith("c") else "datapath"
        centre = np.mean(places, axis=0)
        lines.append(f"  {cluster:<8} {kind:<9} {count:>6} {flop_count:>6} {area:>9.3f} {power * 1e9:>14.3f}"
                     f" {centre[0]:>7.1f} {centre[1]:>7.1f}")
    lines.append("")
    lines.append(f"Distance from registers to the nearest spare flip-flop (Manhattan, um), limit {args.limit} for control registers")
    lines.append(f"  {'Unit':<20} {'Registers':>9} {'Worst':>7} {'Mean':>7} {'Control':>8} {'Worst':>7} {'Mean':>7}")
    for unit in sorted(by_unit):
        every = by_unit[unit]
        chosen = by_control_unit.get(unit, [])
        control_text = f"{len(chosen):>8} {max(chosen):>7.1f} {np.mean(chosen):>7.1f}" if chosen else f"{0:>8} {'-':>7} {'-':>7}"
        lines.append(f"  {unit:<20} {len(every):>9} {max(every):>7.1f} {np.mean(every):>7.1f} {control_text}")
    lines.append("")
    if used:
        lines.append(f"Spares in use, from {args.used}")
        lines.append(f"  {'Spare':<24} {'Master':<22} {'Cluster':<8} {'Distance':>9}  {'Function':<32} Connections")
        for name, row in sorted(used.items()):
            pins = spares[name]["pins"] if name in spares else []
            nets = " ".join(re.sub(r"^\w+:([^=]+)=([^:]*).*$", r"\1=\2", pin) for pin in pins)
            lines.append(f"  {name:<24} {row['master']:<22} {row['cluster']:<8} {row['distance']:>9}  {row['function']:<32} {nets}")
        worst, worst_name = max(free_reach)
        over = sum(1 for distance, _ in free_reach if distance > args.limit)
        lines.append(f"  {len(spares) - len(used)} spares left free. Control registers to the nearest free spare flip-flop: "
                     f"worst {worst:.1f} um ({worst_name}), {over} beyond {args.limit} um")
        lines.append("")
    if problems:
        lines.append(f"spare report: FAIL, {len(problems)} problems")
        lines.extend(f"  {problem}" for problem in problems[:50])
    elif used:
        lines.append(f"spare report: PASS, {len(used)} spares in use as {args.used} lists them, "
                     f"{len(spares) - len(used)} spares free, all {len(spares)} as fixed at placement, "
                     f"{len(control)} control registers within {args.limit} um of a spare flip-flop as placed")
    else:
        lines.append(f"spare report: PASS, {len(spares)} spares free and as fixed at placement, "
                     f"{len(control)} control registers within {args.limit} um of a spare flip-flop")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
