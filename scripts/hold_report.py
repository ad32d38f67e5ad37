#!/usr/bin/env python3
"""Combine the hold report's sessions into one report.

Each session (flow/hold_report.tcl) lists every hold buffer of a final
database with the class of the endpoint that it delays and that endpoint's
hold slack in one mode and corner. A buffer is counted under the mode and
corner where that slack is least, as the check that needs it, and under the
class of its endpoint there. Leakage is the typical corner's, from the
functional mode's session. A buffer whose endpoints no mode times is listed as untimed. The count of
hold buffers must equal the sum of
the repair's own counts (RSZ-0032) in the stage logs given, or the report
fails.
"""

import argparse
import collections
import json
import re
import sys

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLASS_ORDER = ["scan-in", "sram", "functional D", "clock gate", "output port", "other"]


def fail(message):
    print(f"hold report: FAIL: {message}")
    sys.exit(1)


def read_session(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where {len(header)} are expected")
        row = dict(zip(header, fields))
        slack = row["slack"]
        if slack != "INF":
            try:
                row["slack"] = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack!r} is no number")
        row["area"] = float(row["area"])
        rows[row["buffer"]] = row
    if header is None:
        fail(f"{path} has no header")
    return rows


def repair_count(logs):
    total = 0
    found = 0
    for log in logs:
        try:
            text = open(log).read()
        except OSError as error:
            fail(f"cannot read the stage log {log}: {error}")
        for match in re.finditer(r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers", text):
            total += int(match.group(1))
            found += 1
    return total, found


def read_leakage(path):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the typical corner's power at {path}: {error}")
    leakage = {}
    entries = data.get("instances") if isinstance(data, dict) else data
    if not isinstance(entries, list):
        fail(f"{path} holds no list of instances")
    for entry in entries:
        name = entry.get("name") or entry.get("instance")
        value = entry.get("leakage")
        if name is None or value is None:
            fail(f"{path}: an entry lacks a name or leakage: {entry}")
        leakage[name] = float(value)
    return leakage


def group_label(row):
    if row["class"] == "sram":
        inst, pins = row["group"].split()
        return f"sram {inst.split('.')[0]} {pins}"
    return row["class"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the sessions' files")
    parser.add_argument("--database", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="stage logs whose hold repair put in the buffers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-buffers", type=int, help="most hold buffers allowed")
    parser.add_argument("--max-sram", type=int, help="most hold buffers allowed on SRAM inputs")
    args = parser.parse_args()

    sessions = {s: read_session(f"{args.dir}/hold_{s[0]}_{s[1]}.tsv") for s in SESSIONS}
    names = set(next(iter(sessions.values())))
    for session, rows in sessions.items():
        if set(rows) != names:
            fail(f"session {session} lists other hold buffers than the first")
    leakage = read_leakage(f"{args.dir}/hold_power_func.json")
    missing = names - set(leakage)
    if missing:
        fail(f"{len(missing)} hold buffers have no leakage, such as {sorted(missing)[0]}")
    expected, messages = repair_count(args.logs)
    if messages == 0:
        fail("no hold repair count in the stage logs " + " ".join(args.logs))

    # Pick the binding mode and corner of each buffer
    chosen = {}
    for name in names:
        best = None
        for session in SESSIONS:
            row = sessions[session][name]
            if row["slack"] == "INF":
                continue
            if best is None or row["slack"] < best[1]["slack"]:
                best = (session, row)
        if best is None:
            best = (None, sessions[SESSIONS[0]][name])
        chosen[name] = best

    out = []
    out.append(f"Hold buffers of {args.database}")
    out.append("")
    out.append("A hold buffer is a buffer cell named hold<number>, the name that hold repair gives.")
    out.append(f"Counted: {len(names)}. Put in by hold repair in the stage logs ({messages} RSZ-0032 messages): {expected}.")
    out.append("")

    by_class = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "leakage": 0.0, "endpoints": set()})
    by_group = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "leakage": 0.0, "endpoints": set()})
    by_session = collections.Counter()
    untimed = 0
    for name, (session, row) in chosen.items():
        if session is None:
            untimed += 1
        for key, table in ((row["class"], by_class), (group_label(row), by_group)):
            entry = table[key]
            entry["count"] += 1
            entry["area"] += row["area"]
            entry["leakage"] += leakage[name]
            entry["endpoints"].add(row["endpoint"])
        label = "untimed" if session is None else f"{session[0]} {CORNER_NAMES[session[1]]}"
        by_session[(row["class"], label)] += 1

    def table(title, rows, keys):
        out.append(title)
        out.append(f"  {'Class':<34} {'Buffers':>8} {'Endpoints':>10} {'Area um2':>9} {'Leakage TT nW':>14}")
        total = {"count": 0, "area": 0.0, "leakage": 0.0, "endpoints": 0}
        for key in keys:
            entry = rows[key]
            out.append(f"  {key:<34} {entry['count']:>8} {len(entry['endpoints']):>10} "
                       f"{entry['area']:>9.2f} {entry['leakage'] * 1e9:>14.2f}")
            total["count"] += entry["count"]
            total["area"] += entry["area"]
            total["leakage"] += entry["leakage"]
            total["endpoints"] += len(entry["endpoints"])
        out.append(f"  {'all':<34} {total['count']:>8} {total['endpoints']:>10} "
                   f"{total['area']:>9.2f} {total['leakage'] * 1e9:>14.2f}")
        out.append("")

    class_keys = [c for c in CLASS_ORDER if c in by_class] + sorted(set(by_class) - set(CLASS_ORDER))
    table("By the class of the endpoint that binds:", by_class, class_keys)
    table("By endpoint group:", by_group, sorted(by_group))

    labels = [f"{m} {CORNER_NAMES[c]}" for m, c in SESSIONS] + ["untimed"]
    out.append("By the mode and corner with the least slack at the buffer's endpoints:")
    out.append(f"  {'Class':<16}" + "".join(f" {label:>11}" for label in labels))
    for key in class_keys:
        out.append(f"  {key:<16}" + "".join(f" {by_session[(key, label)]:>11}" for label in labels))
    out.append("")

    masters = collections.Counter(sessions[SESSIONS[0]][name]["master"] for name in names)
    out.append("By cell: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items(), key=lambda i: -i[1])))
    out.append("")

    if untimed:
        out.append(f"{untimed} hold buffers delay only endpoints that no sign-off mode times (column untimed):")
        out.append("the layout flow times scan_en from its port, which both modes hold constant.")
        out.append("")
    reasons = []
    if len(names) != expected:
        reasons.append(f"{len(names)} hold buffers counted, {expected} put in by the repair")
    if args.max_buffers is not None and len(names) > args.max_buffers:
        reasons.append(f"{len(names)} hold buffers, over {args.max_buffers}")
    sram = by_class["sram"]["count"] if "sram" in by_class else 0
    if args.max_sram is not None and sram > args.max_sram:
        reasons.append(f"{sram} hold buffers on SRAM inputs, over {args.max_sram}")
    verdict = "FAIL" if reasons else "PASS"
    out.append(f"hold report: {verdict}" + (": " + "; ".join(reasons) if reasons else f", {len(names)} hold buffers"))
    text = "\n".join(out) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
