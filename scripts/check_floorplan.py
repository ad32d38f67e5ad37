#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
EDGE_TOLERANCE = 0.1
UTILIZATION_TOLERANCE = 0.5


def fail(message):
    print(f"check_floorplan: cannot run: {message}")
    sys.exit(1)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    macros = {}
    sites = {}
    name = None
    site = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                macros[name]["pins"][pin]["rects"].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section")
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path, sites):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    tracks = re.search(r"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER M4 ;", text, re.M)
    if not tracks:
        fail(f"{path} has no M4 tracks")
    design["m4_pitch"] = int(tracks.group(1)) / scale
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        if match.group(1) not in sites:
            fail(f"no LEF for site {match.group(1)}")
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, (y / scale) + sites[match.group(1)][1]))

    design["components"] = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    design["pins"] = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "at": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin["at"] is None:
                pin["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][words[1]] = pin

    design["blockages"] = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for words in (part.split() for part in match.group(1).split(";") if part.strip()):
            if "PLACEMENT" in words and "RECT" in words:
                index = words.index("RECT")
                box = [int(words[index + offset]) / scale for offset in (2, 3, 6, 7)]
                design["blockages"].append({"box": box, "soft": "SOFT" in words})

    design["nets"] = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = pins

    design["special_layers"] = set()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", match.group(1)))
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text.split("\nNETS", 1)[-1]))
    return design


def area(component, lefs):
    width, height = lefs[component["master"]]["size"]
    return width * height


def box(component, lefs):
    width, height = lefs[component["master"]]["size"]
    x, y = component["at"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design):
    if not design["rows"]:
        fail("no rows")
    return [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"])]


def utilization(design, lefs, core):
    used = sum(area(component, lefs) for component in design["components"].values()
               if not lefs[component["master"]]["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")))
    return 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, message):
        print(f"{'PASS' if passed else 'FAIL'}  {message}")
        if not passed:
            self.failed += 1


def check_macros(design, lefs, settings, core, report):
    components = design["components"]
    rams = sorted(name for name, item in components.items() if item["master"] == "fakeram7_128x64")
    banks = sorted(name for name, item in components.items() if item["master"] == "fakeram_256x64")
    report.check(len(rams) == 2 and len(banks) == 4, f"macros: {len(rams)} syndrome RAMs and {len(banks)} data banks")
    if len(rams) != 2 or len(banks) != 4:
        return []
    core_width = core[2] - core[0]
    boxes = {name: box(components[name], lefs) for name in rams + banks}
    for name in rams + banks:
        component = components[name]
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is fixed ({component['status']})")
        report.check(component["orient"] in ("N", "FN"), f"macro {name} is in R0 or MY ({component['orient']})")
        inside = boxes[name][0] >= core[0] - 1e-3 and boxes[name][2] <= core[2] + 1e-3 and boxes[name][1] >= core[1] - 1e-3
        report.check(inside, f"macro {name} lies inside the core")
    report.check(all(abs(boxes[name][3] - core[3]) < 1e-3 for name in [rams[0]] + banks),
                 "macros: banks and the upper syndrome RAM are flush with the core's north edge")

    # the lower RAM's pins stay on the M4 tracks that the upper one's meet
    gap = boxes[rams[0]][1] - boxes[rams[1]][3]
    steps = (boxes[rams[0]][1] - boxes[rams[1]][1]) / design["m4_pitch"]
    on_tracks = abs(steps - round(steps)) < 1e-3
    report.check(abs(gap - settings["syndrome_gap"]) < 1e-3 and gap > 0 and on_tracks
                 and abs(boxes[rams[1]][0] - boxes[rams[0]][0]) < 1e-3,
                 f"macros: lower syndrome RAM {round(gap, 3) + 0.0:.3f} um below the upper one, aligned west, "
                 f"{'both' if on_tracks else 'not both'} on the M4 tracks")

    # order and pin edges, west to east
    column_west = boxes[rams[0]][0]
    share = (column_west - core[0]) / core_width
    report.check(abs(share - settings["syndrome_column_at"]) < 0.02,
                 f"macros: syndrome column at {100 * share:.1f}% of the core width")
    orients = [components[name]["orient"] for name in banks]
    report.check(orients == ["N", "FN", "N", "FN"] and all(components[name]["orient"] == "N" for name in rams),
                 f"macros: syndrome column R0, bank pairs R0 and MY ({' '.join(orients)})")
    edges = sorted(boxes.values(), key=lambda item: item[0])
    order = sorted(rams + banks, key=lambda name: (boxes[name][0], -boxes[name][1]))
    report.check(order == rams + banks, "macros: syndrome column, slot A pair, slot B pair from west to east")
    report.check(abs(boxes[banks[0]][2] - boxes[banks[1]][0]) < 1e-3 and abs(boxes[banks[2]][2] - boxes[banks[3]][0]) < 1e-3,
                 "macros: each bank pair stands back to back")

    channels = []
    for name in [rams[0]] + banks:
        master = lefs[components[name]["master"]]
        xs = [rect[0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        west = components[name]["orient"] == "N"
        on_edge = max(xs) < EDGE_TOLERANCE
        pin_x = boxes[name][0] if west else boxes[name][2]
        neighbours = [other for other in edges if other[3] > boxes[name][1] and other[1] < boxes[name][3] and other is not boxes[name]]
        if west:
            limit = max([other[2] for other in neighbours if other[2] <= pin_x + 1e-3] + [core[0]])
            channel = (limit, pin_x)
        else:
            limit = min([other[0] for other in neighbours if other[0] >= pin_x - 1e-3] + [core[2]])
            channel = (pin_x, limit)
        width = channel[1] - channel[0]
        report.check(on_edge and width >= 0.8 * settings["channel_width"],
                     f"macro {name}: pins on its {'west' if west else 'east'} edge face {width:.1f} um of channel")
        channels.append((channel[0] if west else pin_x, channel[1] if not west else pin_x, name))
    return [boxes[name] for name in rams + banks]


def check_keepouts(design, lefs, settings, macro_boxes, core, report):
    halo = settings["macro_halo"]
    intruders = []
    for name, component in design["components"].items():
        if component["at"] is None or lefs[component["master"]]["class"].startswith("BLOCK"):
            continue
        cell = box(component, lefs)
        for macro in macro_boxes:
            grown = [macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo]
            if overlaps(cell, grown):
                intruders.append(name)
    report.check(not intruders, f"keep-outs: {len(intruders)} cells within {halo} um of a macro"
                 + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    # strips between tap columns make up one channel
    channels = []
    for strip in sorted((blockage["box"] for blockage in design["blockages"]), key=lambda item: (item[1], item[0])):
        if channels and abs(channels[-1][1] - strip[1]) < 1e-3 and strip[0] - channels[-1][2] < 0.2:
            channels[-1][2] = strip[2]
        else:
            channels.append(list(strip))
    report.check(len(channels) == 4 and all(abs((item[2] - item[0]) - settings["channel_width"]) < 1.0
                                               or abs((item[2] - item[0]) - 2 * settings["channel_width"]) < 1.0
                                               for item in channels),
                 f"keep-outs: {len(channels)} channel blockages of {settings['channel_width']:.0f} or "
                 f"{2 * settings['channel_width']:.0f} um")
    logic = []
    for name, component in design["components"].items():
        master = component["master"]
        if component["at"] is None or lefs[master]["class"].startswith(("BLOCK", "CORE WELLTAP")):
            continue
        if re.match(r"(CK)?(BUF|INV)|HB|TIE", master):
            continue
        cell = box(component, lefs)
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        if any(channel[0] < x < channel[2] and channel[1] < y < channel[3] for channel in channels):
            logic.append(name)
    report.check(not logic, f"keep-outs: {len(logic)} logic cells other than buffers and ties in the channels"
                 + (f" ({', '.join(logic[:3])})" if logic else ""))


def check_pins(design, report):
    die = design["die"]
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            sides["unplaced"].append(name)
            continue
        x, y = pin["at"]
        if abs(x - die[0]) < EDGE_TOLERANCE:
            side = "west"
        elif abs(x - die[2]) < EDGE_TOLERANCE:
            side = "east"
        elif abs(y - die[1]) < EDGE_TOLERANCE:
            side = "south"
        else:
            side = "north"
        sides[side].append(name)
    wrong = []
    for side, names in sides.items():
        for name in names:
            wanted = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else "south"
            if side != wanted:
                wrong.append(f"{name} on {side}")
    report.check(not wrong, f"pins: {len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south, "
                 f"{len(sides['north'])} north, {len(wrong)} on the wrong side" + (f" ({', '.join(wrong[:3])})" if wrong else ""))
    supply = {name: pin["layer"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply and all(layer == "M7" for layer in supply.values()),
                 f"pins: supply pins {', '.join(sorted(supply))} on {', '.join(sorted(set(supply.values())))}")


def check_chains(design, lefs, report):
    components = design["components"]
    loads = defaultdict(list)
    net_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            loads[net].append((component, pin))

    def driven(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[component]["master"]
                if re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A":
                    queue.append(net_of.get((component, "Y")))
                elif master.startswith("SDFH") and pin == "SI":
                    found.append((component, pin))
                elif master.startswith("DLL") and pin == "D":
                    found.append((component, pin))
        return [item for item in found if item[0] is not None]

    def clock_root(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for other, pin in loads[net]:
                if other == "PIN" and pin in ("clk", "axil_clk"):
                    return pin
            drivers = [(other, pin) for other, pin in loads[net] if other != "PIN"
                       and pin in ("GCLK", "Y") and not components[other]["master"].startswith(("SDFH", "DLL"))]
            if not drivers:
                return None
            other, pin = drivers[0]
            net = net_of.get((other, "CLK" if pin == "GCLK" else "A"))
        return None

    # Spare flops stay off the chains until a metal change uses one
    flops = {name for name, item in components.items()
             if item["master"].startswith("SDFH") and not name.startswith("spare_")}
    spares = sum(1 for name, item in components.items()
                 if item["master"].startswith("SDFH") and name.startswith("spare_"))
    visited = set()
    lengths = []
    problems = []
    for chain in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        current = driven(start) if start else []
        length = 0
        domain = None
        held = None
        while True:
            if len(current) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({len(current)} next cells)")
                break
            component, pin = current[0]
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if component in visited:
                problems.append(f"chain {chain} meets {component} again")
                break
            visited.add(component)
            if components[component]["master"].startswith("DLL"):
                held = clock_root(component)
                current = driven(net_of.get((component, "Q")))
                continue
            root = clock_root(component)
            if root is None:
                problems.append(f"{component} has no clock port")
            if domain is not None and root != domain and held != domain:
                problems.append(f"chain {chain} passes from {domain} to {root} at {component} without a lockup latch")
            domain = root
            held = None
            length += 1
            current = driven(net_of.get((component, "QN")))
        lengths.append(length)
    missing = flops - visited
    report.check(not problems and not missing,
                 f"chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(missing)} flops on none, "
                 f"{spares} spare flops left off"
                 + (f" ({'; '.join(problems[:3])})" if problems else ""))
    report.check(max(lengths) - min(lengths) <= max(1, 0.02 * max(lengths)), "chains: lengths balanced within 2%")


def check_layers(design, settings, report):
    def number(layer):
        return int(layer.lstrip("M"))

    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    report.check(number(signal[0]) >= 1 and number(signal[1]) == 7 and number(clock[1]) <= 7,
                 f"layers: signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}")
    used = design["special_layers"] | design["wire_layers"]
    report.check(used and max(number(layer) for layer in used) <= 7, f"layers: wires on {', '.join(sorted(used))}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    settings = read_config(args.config)
    for key in ("core_utilization", "core_aspect", "syndrome_column_at", "channel_width", "macro_halo",
                "signal_layers", "clock_layers"):
        if key not in settings:
            fail(f"{args.config} has no {key}")
    lefs, sites = read_lefs(args.lefs)
    print(f"check_floorplan: reading {args.floorplan}")
    floorplan = read_def(args.floorplan, sites)
    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed, sites)
    for design in (floorplan, placed):
        unknown = {item["master"] for item in design["components"].values()} - set(lefs)
        if unknown:
            fail(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    report = Report()

    core = core_box(floorplan)
    area = (core[2] - core[0]) * (core[3] - core[1])
    target = settings["core_utilization"]
    share = utilization(floorplan, lefs, core)
    report.check(abs(share - target) <= UTILIZATION_TOLERANCE,
                 f"outline: utilization {share:.2f}% at the floorplan of a {area:.0f} um2 core, "
                 f"target {target:.1f}% within {UTILIZATION_TOLERANCE} points")
    report.check(core_box(placed) == core, "outline: the placed core is the floorplan's")
    print(f"      utilization: {utilization(placed, lefs, core):.2f}% after placement")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    # Rows come in eights, which moves the aspect by up to about 0.025.
    report.check(abs(aspect - settings["core_aspect"]) <= 0.03, f"outline: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")

    macro_boxes = check_macros(placed, lefs, settings, core, report)
    check_keepouts(placed, lefs, settings, macro_boxes, core, report)
    check_pins(placed, report)
    check_chains(placed, lefs, report)
    check_layers(placed, settings, report)

    if report.failed:
        print(f"check_floorplan: FAIL, {report.failed} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
