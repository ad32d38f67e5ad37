#!/usr/bin/env python3
# Spare register names
import argparse
import csv
import os
import re
import shutil
import sys

FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
REGISTER_RECORD = "ladder.txt"
SECOND_RECORD = "named.tsv"


def read_table(path):
    """Return (instance, register) for each flop row of the table of used spares."""
    rows = []
    with open(path, newline="") as table:
        for fields in csv.reader(table, delimiter="\t"):
            if not fields or fields[0].startswith("#") or fields[0].strip() == "instance":
                continue
            if len(fields) < 5:
                sys.exit(f"spare names: FAIL, {path} has a row of {len(fields)} columns, not 5: {fields}")
            instance, master, _cluster, function, _distance = (field.strip() for field in fields[:5])
            if FLOP_MASTER.match(master):
                rows.append((instance, function.replace("\\", "")))
    return rows


def rename_record(path, renamed):
    """Rename the register cells in the register record, whose third column names the cell."""
    lines = open(path).read().split("\n")
    found = set()
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if not line.startswith("#") and len(fields) > 2 and fields[2] in renamed:
            found.add(fields[2])
            fields[2] = renamed[fields[2]]
            lines[number] = "\t".join(fields)
    missing = sorted(set(renamed) - found)
    if missing:
        sys.exit(f"spare names: FAIL, {path} does not name {', '.join(missing)}")
    with open(path, "w") as record:
        record.write("\n".join(lines))
    print(f"spare names: {len(found)} registers renamed in {path}")


def main():
    parser = argparse.ArgumentParser(description="Name registers after the spare flops that take them over")
    parser.add_argument("--table", required=True, help="table of used spares")
    parser.add_argument("--netlist", required=True, help="synthesis netlist as written")
    parser.add_argument("--out", required=True, help="netlist with the spare names")
    parser.add_argument("--stages", nargs=2, metavar=("IN", "OUT"),
                        help="synthesis stages, copied with the register record renamed alike")
    args = parser.parse_args()

    rows = read_table(args.table)
    if not rows:
        sys.exit(f"spare names: FAIL, {args.table} lists no spare flop")
    print(f"spare names: {len(rows)} spare flops in {args.table}")
    with open(args.netlist) as netlist:
        text = netlist.read()

    # Rename each register's cell
    # Synthesis names the cell after the RTL register, escaped, with a suffix
    # of its kind ($_SDFF_PP0_ and the like). The patched netlist holds the
    # register under the spare's name, and equivalence pairs the two by name.
    failed = 0
    renamed = {}
    for instance, register in rows:
        new_name = instance if PLAIN_NAME.fullmatch(instance) else f"\\{instance} "
        if re.search(rf"\n\s*\S+\s+\\?{re.escape(instance)}\s*\(", text):
            print(f"spare names: FAIL, the netlist already has a cell {instance}")
            failed += 1
            continue
        declaration = re.compile(rf"(\n\s*\S+\s+)\\?({re.escape(register)}(?:\$\S*)?)\s+\(")
        found = declaration.findall(text)
        if len(found) != 1:
            print(f"spare names: FAIL, {len(found)} cells of register {register} for {instance}, not 1")
            failed += 1
            continue
        renamed[found[0][1]] = instance
        text = declaration.sub(lambda match: f"{match.group(1)}{new_name} (", text)
        print(f"spare names: {register} is {instance}")
    if failed:
        print(f"spare names: FAIL, {failed} of {len(rows)} registers not renamed")
        sys.exit(1)

    # Copy the stages with the same names in the register record
    # A second record is written only where synthesis renamed registers, and
    # its layout is not known here, so it stops the run.
    if args.stages:
        stages_in, stages_out = args.stages
        if os.path.exists(os.path.join(stages_in, SECOND_RECORD)):
            sys.exit(f"spare names: FAIL, {stages_in}/{SECOND_RECORD} exists and is not renamed")
        shutil.rmtree(stages_out, ignore_errors=True)
        shutil.copytree(stages_in, stages_out)
        rename_record(os.path.join(stages_out, REGISTER_RECORD), renamed)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"spare names: wrote {args.out}")


if __name__ == "__main__":
    main()
