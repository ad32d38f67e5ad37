#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"vt_mix: {path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("netlist", help="a Verilog netlist or a DEF")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--min-rvt", type=float, default=0.0, help="smallest RVT share in percent")
    args = parser.parse_args()

    counts = Counter()
    for master in masters(args.netlist):
        match = re.match(r".*_ASAP7_75t_([A-Z]+)$", master)
        if not match or PHYSICAL.match(master):
            continue
        if match.group(1) not in FLAVOURS:
            sys.exit(f"vt_mix: unknown flavour in {master}")
        counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: no standard cells found in {args.netlist}")

    print(f"vt_mix: {total} standard cells in {args.netlist} (taps, fill and decaps left out)")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"  {flavour:5} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    failed = False
    if slvt > args.max_slvt:
        print(f"vt_mix: FAIL, SLVT is {slvt:.1f}% of cells, over {args.max_slvt:.0f}%")
        failed = True
    if rvt < args.min_rvt:
        print(f"vt_mix: FAIL, RVT is {rvt:.1f}% of cells, under {args.min_rvt:.0f}%")
        failed = True
    if failed:
        sys.exit(1)
    print("vt_mix: PASS")


if __name__ == "__main__":
    main()
