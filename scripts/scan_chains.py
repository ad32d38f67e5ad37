#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PORTS = ("clk", "axil_clk")
BUFFER = re.compile(r"^(CK)?BUF|^HB")
INVERTER = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^DLL|^DHL")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=#]))")


class NetlistError(Exception):
    pass


# Split the text into tokens
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"cannot read line {line}: {rest[:60]!r}")
            return found
        escaped, word, number, symbol = match.groups()
        if escaped:
            found.append(("id", escaped[1:]))
        elif word:
            found.append(("id", word))
        elif number:
            found.append(("const", number))
        else:
            found.append(("sym", symbol))
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.pins = defaultdict(list)
        self.alias = {}
        self.parse(tokens(open(path).read()))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, items):
        self.items = items
        self.index = 0
        modules = 0
        while self.index < len(items):
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"expected module, found {value!r}")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the trace wants a flat netlist")
            self.take()
            self.skip_to(";")
            self.module_body()

    def take(self):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends inside a statement")
        item = self.items[self.index]
        self.index += 1
        return item

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise NetlistError(f"expected {symbol!r}, found {value!r}")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def module_body(self):
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                self.assignment()
            elif kind == "id":
                self.instance(value)
            else:
                raise NetlistError(f"unexpected {value!r} in the module")

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.expect(":")
            lsb = int(self.take()[1])
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if direction != "wire":
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self):
        kind, value = self.take()
        if kind == "const":
            return f"const:{value}"
        if value == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return parts
        if kind != "id":
            raise NetlistError(f"unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take()
            bit = self.take()[1]
            if self.peek() == ":":
                raise NetlistError(f"part select of {value} in a connection is not read")
            self.expect("]")
            return f"{value}[{bit}]"
        return value

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if isinstance(left, list) or isinstance(right, list):
            raise NetlistError("concatenation in an assignment is not read")
        self.alias[left] = right

    def instance(self, master):
        if self.peek() == "#":
            raise NetlistError(f"parameters on a {master} instance are not read")
        name = self.take()[1]
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            if self.peek() == ")":
                net = None
            else:
                net = self.expression()
            self.expect(")")
            if isinstance(net, list):
                for offset, part in enumerate(net):
                    connections[f"{pin}[{len(net) - 1 - offset}]"] = part
            else:
                connections[pin] = net
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, connections)

    def index_pins(self):
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is not None:
                    self.pins[self.net(net)].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.net(net)

    def driver(self, net):
        drivers = [(name, pin) for name, pin in self.pins[net] if pin.split("[")[0] in OUTPUT_PINS]
        return drivers[0] if len(drivers) == 1 else None


# Follow a clock pin back to its port
def clock_port(netlist, name):
    net = netlist.pin_net(name, "CLK")
    for _ in range(256):
        if net is None:
            return None
        if net in CLOCK_PORTS:
            return net
        driver = netlist.driver(net)
        if driver is None:
            return None
        cell, pin = driver
        master = netlist.master(cell)
        if CLOCK_GATE.match(master) and pin == "GCLK":
            net = netlist.pin_net(cell, "CLK")
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            net = netlist.pin_net(cell, "A")
        else:
            return None
    return None


# Follow a scan enable pin back to its port, counting inverters
def scan_enable_port(netlist, name):
    net = netlist.pin_net(name, "SE")
    inverters = 0
    for _ in range(256):
        if net is None:
            return None
        if netlist.ports.get(net) == "input":
            return net if inverters % 2 == 0 else f"inverted {net}"
        driver = netlist.driver(net)
        if driver is None:
            return None
        cell, pin = driver
        master = netlist.master(cell)
        if pin != "Y" or not (BUFFER.match(master) or INVERTER.match(master)):
            return None
        inverters += 1 if INVERTER.match(master) else 0
        net = netlist.pin_net(cell, "A")
    return None


# Find the scan loads of a net through buffers and inverters
def scan_loads(netlist, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverters = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
            found.append(("port", current, inverters))
        for name, pin in netlist.pins[current]:
            master = netlist.master(name)
            if pin == "A" and BUFFER.match(master):
                queue.append((netlist.pin_net(name, "Y"), inverters))
            elif pin == "A" and INVERTER.match(master):
                queue.append((netlist.pin_net(name, "Y"), inverters + 1))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inverters))
            elif pin == "D" and LATCH.match(master):
                found.append(("latch", name, inverters))
    return found


def trace(netlist, chain, visited):
    result = {"flops": 0, "latches": [], "inverters": 0, "clocks": Counter(), "problems": [], "order": []}
    net = netlist.net(f"scan_in[{chain}]")
    if f"scan_in[{chain}]" not in netlist.ports:
        result["problems"].append(f"no port scan_in[{chain}]")
        return result
    clock = None
    held_by = None
    while True:
        loads = scan_loads(netlist, net)
        if len(loads) != 1:
            names = ", ".join(item[1] for item in loads[:3])
            result["problems"].append(f"after {result['flops']} flops the chain reaches {len(loads)} scan loads ({names})")
            return result
        kind, name, inverters = loads[0]
        result["inverters"] += inverters
        result["order"].append((name, inverters))
        if kind == "port":
            if name != f"scan_out[{chain}]":
                result["problems"].append(f"ends at {name}")
            return result
        if name in visited:
            result["problems"].append(f"meets {name} a second time")
            return result
        visited.add(name)
        if kind == "latch":
            held_by = clock_port(netlist, name)
            result["latches"].append((name, held_by))
            net = netlist.pin_net(name, "Q")
            continue

        # Step over one scan flop
        flop_clock = clock_port(netlist, name)
        if flop_clock is None:
            result["problems"].append(f"{name} has no clock port behind it")
        elif clock is not None and flop_clock != clock and held_by != clock:
            result["problems"].append(f"changes from {clock} to {flop_clock} at {name} without a lockup latch")
        clock = flop_clock
        held_by = None
        result["clocks"][flop_clock] += 1
        result["flops"] += 1
        net = netlist.pin_net(name, "QN")


# Read the chain changes that a metal patch wrote
# A line "chain C: FUNCTION is SPARE at position P, between BEFORE and AFTER;"
# gives a threaded spare flop, with P counted from 1 after scan_in, and a
# line "scan: chain C holds N flops" a chain's length after the patch. The
# names are taken as the database writes them, with or without escapes.
CHANGE = re.compile(r"^chain (\d+): (\S+) is (\S+) at position (\d+), between (\S+) and (\S+);")


def read_changes(path):
    links = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip() or re.match(r"scan: chain \d+ holds \d+ flops|chain \d+: \d+ flops added", line):
            continue
        match = CHANGE.match(line.replace("\\", ""))
        if not match:
            raise NetlistError(f"{path} line {number} cannot be read: {line.strip()[:80]!r}")
        chain, function, spare, position, before, after = match.groups()
        if spare in links:
            raise NetlistError(f"{path} names {spare} twice")
        links[spare] = {"chain": int(chain), "function": function, "position": int(position),
                        "before": before, "after": after}
    return links, logged_lengths(path)


# Read the chain lengths that stitching logged
def logged_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.search(r"scan: chain (\d+) holds (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist", help="flat Verilog netlist with stitched chains")
    parser.add_argument("--log", help="placement log whose stitching lines give the expected lengths")
    parser.add_argument("--plusargs", help="write each chain's length and inversion for the shift bench here")
    parser.add_argument("--changes", help="chain changes of a metal patch, by default scan_changes.txt beside "
                        "the netlist where it exists")
    args = parser.parse_args()
    if args.changes is None:
        beside = os.path.join(os.path.dirname(args.netlist), "scan_changes.txt")
        args.changes = beside if os.path.isfile(beside) else None

    # Read the netlist
    print(f"scan_chains: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
        links, patched_lengths = {}, {}
        if args.changes:
            print(f"scan_chains: reading the chain changes of {args.changes}", flush=True)
            links, patched_lengths = read_changes(args.changes)
    except (OSError, NetlistError) as error:
        print(f"scan_chains: {error}")
        print("SCAN CHAINS FAIL")
        return 1
    netlist.index_pins()
    masters = Counter(master for master, _ in netlist.instances.values())

    # Sort the spare flops
    # A free spare flop has its clock pin on its cluster's tie net and stays
    # off the chains. One that a metal change takes into use has a clock
    # behind it, and full scan asks that it is threaded into a chain.
    spare_flops = {name for name, (master, _) in netlist.instances.items()
                   if SCAN_FLOP.match(master) and name.startswith("spare_")}
    used_spares = {name for name in spare_flops if clock_port(netlist, name) is not None}
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if SCAN_FLOP.match(master)} - spare_flops
    plain_flops = [name for name, (master, _) in netlist.instances.items() if PLAIN_FLOP.match(master)]
    print(f"scan_chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops without scan, {len(spare_flops) - len(used_spares)} spare flops left off the chains",
          flush=True)
    if used_spares or links:
        print(f"scan_chains: {len(used_spares)} spare flops in use, {len(links)} threaded by the metal change", flush=True)

    # Trace every chain
    failed = bool(plain_flops) or not scan_flops
    visited = set()
    results = []
    for chain in range(CHAINS):
        result = trace(netlist, chain, visited)
        results.append(result)
        inversions = result["flops"] + result["inverters"]
        clocks = ", ".join(f"{count} on {clock}" for clock, count in sorted(result["clocks"].items(), key=str))
        latches = ", ".join(f"{name} on {clock}" for name, clock in result["latches"]) or "none"
        print(f"chain {chain}: {result['flops']} flops ({clocks}), {result['inverters']} inverters, "
              f"{inversions} inversions, scan_out {'inverted' if inversions % 2 else 'true'}, lockup latches {latches}")
        for problem in result["problems"]:
            print(f"chain {chain}: {problem}")
            failed = True
    missing = scan_flops - visited
    lengths = [result["flops"] for result in results]
    print(f"scan_chains: {len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on {CHAINS} chains "
          f"of {min(lengths)} to {max(lengths)} flops")
    if missing:
        print(f"scan_chains: {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        failed = True
    if plain_flops:
        print(f"scan_chains: {len(plain_flops)} flops without scan, for example {plain_flops[0]}")

    # Hold the spare flops on the chains to the patch's chain changes
    # Each threaded spare must stand where the changes file puts it, with its
    # scan enable on scan_en. Its chain is then longer than the stitching log
    # says by its threaded spares, and as long as the changes file says.
    threaded = Counter()
    for chain, result in enumerate(results):
        order = result["order"]
        for index, (name, inverters) in enumerate(order):
            if name not in spare_flops:
                continue
            before = order[index - 1][0] if index > 0 else f"scan_in[{chain}]"
            after, after_inverters = order[index + 1] if index + 1 < len(order) else ("the chain's end", 0)
            leaves = [netlist.pin_net(flop, "CLK") if flop in netlist.instances else "-" for flop in (before, name, after)]
            print(f"chain {chain}: spare {name} at position {index + 1} between {before} and {after}, "
                  f"{inverters + after_inverters} inverters in its links, clock {clock_port(netlist, name)}, "
                  f"leaf {leaves[1]} (before {leaves[0]}, after {leaves[2]})")
            if name not in links:
                print(f"chain {chain}: spare {name} is on the chain but not in the chain changes")
                failed = True
                continue
            threaded[chain] += 1
            link = links[name]
            if (chain, index + 1, before, after) != (link["chain"], link["position"], link["before"], link["after"]):
                print(f"chain {chain}: spare {name} stands elsewhere in the chain changes, on chain {link['chain']} "
                      f"at position {link['position']} between {link['before']} and {link['after']}")
                failed = True
            enable = scan_enable_port(netlist, name)
            if enable != "scan_en":
                print(f"chain {chain}: the scan enable of spare {name} comes from {enable or 'no port'}, not from scan_en")
                failed = True
    for name in sorted(set(links) - visited):
        print(f"scan_chains: spare {name} of the chain changes is on no chain")
        failed = True
    if patched_lengths and set(patched_lengths) != set(range(CHAINS)):
        print(f"scan_chains: the chain changes give the lengths of chains {sorted(patched_lengths)}, not of all {CHAINS}")
        failed = True
    for chain, length in sorted(patched_lengths.items()):
        traced = results[chain]["flops"] if chain < CHAINS else "no"
        if traced != length:
            print(f"chain {chain}: {traced} flops traced, {length} in the chain changes")
            failed = True
    for name in sorted(used_spares - visited - set(links)):
        print(f"scan_chains: spare {name} is in use (clock {clock_port(netlist, name)}) but on no chain")
        failed = True

    # Compare with the stitching log
    if args.log:
        try:
            logged = logged_lengths(args.log)
        except OSError as error:
            print(f"scan_chains: {error}")
            logged = {}
        for chain in range(CHAINS):
            if chain not in logged or logged[chain] + threaded[chain] != lengths[chain]:
                added = f" and {threaded[chain]} threaded spares" if threaded[chain] else ""
                print(f"chain {chain}: {lengths[chain]} flops traced, {logged.get(chain, 'none')} in the stitching log{added}")
                failed = True
        if len(logged) == CHAINS and not failed:
            added = f" and the {sum(threaded.values())} threaded spares" if threaded else ""
            print(f"scan_chains: lengths agree with {args.log}{added}")

    # Write the bench's plusargs
    if args.plusargs and not failed:
        with open(args.plusargs, "w") as out:
            for chain, result in enumerate(results):
                inversions = result["flops"] + result["inverters"]
                out.write(f"+length{chain}={result['flops']} +invert{chain}={inversions % 2}\n")
        print(f"scan_chains: expected values written to {args.plusargs}")

    print("SCAN CHAINS FAIL" if failed else "SCAN CHAINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
