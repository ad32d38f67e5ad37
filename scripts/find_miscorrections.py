#!/usr/bin/env python3
# Row miscorrection patterns

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

ROW_LENGTH = 592
DATA_BITS = 512
FIELD_ORDER = 1023

# Build exponent and log tables for x^10 + x^3 + 1
EXP = np.zeros(2 * FIELD_ORDER, dtype=np.int64)
LOG = np.zeros(FIELD_ORDER + 1, dtype=np.int64)
value = 1
for power in range(FIELD_ORDER):
    EXP[power] = value
    EXP[power + FIELD_ORDER] = value
    LOG[value] = power
    value <<= 1
    if value & 0x400:
        value ^= 0x409
EXP_LIST = [int(v) for v in EXP]
LOG_LIST = [int(v) for v in LOG]

# Exponent i = 591 - s of every sent position s
POSITION_EXPONENT = ROW_LENGTH - 1 - np.arange(ROW_LENGTH, dtype=np.int64)


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP_LIST[LOG_LIST[a] + LOG_LIST[b]]


def divide(a, b):
    if a == 0:
        return 0
    return EXP_LIST[(LOG_LIST[a] - LOG_LIST[b]) % FIELD_ORDER]


def error_syndromes(positions, count):
    """S_1 .. S_count of a row whose only nonzero bits are the given sent positions."""
    result = []
    for j in range(1, count + 1):
        total = 0
        for s in positions:
            total ^= EXP_LIST[(j * (ROW_LENGTH - 1 - s)) % FIELD_ORDER]
        result.append(total)
    return result


def berlekamp_massey(values):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n, item in enumerate(values):
        discrepancy = item
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= multiply(locator[i], values[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = divide(discrepancy, previous_discrepancy)
        saved = list(locator)
        needed = len(previous) + shift
        if len(locator) < needed:
            locator.extend([0] * (needed - len(locator)))
        for k, coefficient in enumerate(previous):
            locator[k + shift] ^= multiply(scale, coefficient)
        if 2 * length <= n:
            length = n + 1 - length
            previous = saved
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
    return locator, length


def roots_of(locator):
    """Sent positions s with locator(alpha^-(591 - s)) = 0."""
    total = np.zeros(ROW_LENGTH, dtype=np.int64)
    for k, coefficient in enumerate(locator):
        if coefficient:
            total ^= EXP[(LOG_LIST[coefficient] - k * POSITION_EXPONENT) % FIELD_ORDER]
    return [int(s) for s in np.nonzero(total == 0)[0]]


def decode(positions, t):
    """Decode a row at correction power t from the true error syndromes.

    Returns (ok, roots) under the rule that a decode is ok when L <= t and
    exactly L sent positions are roots of the locator.
    """
    values = error_syndromes(positions, 2 * t)
    locator, length = berlekamp_massey(values)
    if length > t:
        return False, []
    roots = roots_of(locator)
    return len(roots) == length, roots


def level1_miscorrects(positions):
    ok, roots = decode(positions, 4)
    return ok and sorted(roots) != sorted(positions), roots


def level2_miscorrects(positions):
    ok, _ = decode(positions, 4)
    if ok:
        return False, []
    ok, roots = decode(positions, 6)
    return ok and sorted(roots) != sorted(positions), roots


CASES = {
    "level1": {
        "file": "level1_miscorrection.txt",
        "errors": 5,
        "test": level1_miscorrects,
        "text": [
            "Five bit errors in one row that a 4-error decode accepts with wrong roots.",
            "A level-1 decode commits the roots, and the level-2 outer decode must",
            "find the row, undo its flips and decode it again for 6 errors.",
        ],
    },
    "level2": {
        "file": "level2_miscorrection.txt",
        "errors": 7,
        "test": level2_miscorrects,
        "text": [
            "Seven bit errors in one row that fail a 4-error decode and that a 6-error",
            "decode with the true S9 and S11 accepts with wrong roots. The level-3",
            "outer decode must find the row, undo its level-2 flips and decode it",
            "again for 8 errors.",
        ],
    },
}

def residual_syndrome(positions, roots, j):
    """S_j of the error left in a row after its decode flipped the roots."""
    return error_syndromes(sorted(set(positions) ^ set(roots)), j)[j - 1]


def keeps_symbol(level, kept, other):
    def test(positions):
        hit, roots = (level1_miscorrects if level == 1 else level2_miscorrects)(positions)
        if not hit:
            return False, roots
        if residual_syndrome(positions, roots, kept) != 0 or residual_syndrome(positions, roots, other) == 0:
            return False, roots
        return True, roots
    return test


def level1_keeps_o11(positions):
    return keeps_symbol(1, 11, 9)(positions)


def level1_keeps_o9(positions):
    # The row must then fail level 2, so that it is an erasure of level 3 and decodes there.
    hit, roots = keeps_symbol(1, 9, 11)(positions)
    if hit and (decode(positions, 6)[0] or sorted(decode(positions, 8)[1]) != sorted(positions)):
        return False, roots
    return hit, roots


def level2_keeps_o15(positions):
    hit, roots = keeps_symbol(2, 15, 13)(positions)
    if hit and sorted(decode(positions, 8)[1]) != sorted(positions):
        return False, roots
    return hit, roots


def level2_keeps_o13(positions):
    # Nine errors are beyond level 3, so take only patterns that level 3 fails rather than miscorrects.
    hit, roots = keeps_symbol(2, 13, 15)(positions)
    if hit and decode(positions, 8)[0]:
        return False, roots
    return hit, roots


# Cases that the compiled search finds: level, symbol that stays right, patterns by error count
SEARCHED = {
    "level1_o11": {
        "file": "level1_miscorrection_o11_right.txt",
        "level": 1,
        "kept": 11,
        "errors": {5: 2, 6: 2},
        "test": level1_keeps_o11,
        "text": [
            "Five or six bit errors in one row that a 4-error decode accepts with wrong",
            "roots, where the error left after the level-1 flips has S11 = 0 and S9 != 0.",
            "Only column O9 lists the row at level 2, which undoes its flips and decodes",
            "it again for 6 errors.",
        ],
    },
    "level1_o9": {
        "file": "level1_miscorrection_o9_right.txt",
        "level": 1,
        "kept": 9,
        "errors": {7: 2, 8: 2},
        "test": level1_keeps_o9,
        "text": [
            "Seven or eight bit errors in one row that a 4-error decode accepts with wrong",
            "roots, where the error left after the level-1 flips has S9 = 0 and S11 != 0.",
            "Only column O11 lists the row at level 2, which undoes its flips, fails its",
            "6-error decode and leaves it an erasure for level 3, where it decodes.",
            "S9 = 0 cannot occur with five or six errors: S1 to S10 of the residual error",
            "would all be zero, which needs a weight of at least 11, and five or six errors",
            "and four roots weigh at most 10.",
        ],
    },
    "level2_o15": {
        "file": "level2_miscorrection_o15_right.txt",
        "level": 2,
        "kept": 15,
        "errors": {7: 1, 8: 1},
        "test": level2_keeps_o15,
        "text": [
            "Seven or eight bit errors in one row that fail a 4-error decode and that a",
            "6-error decode accepts with wrong roots, where the error left after the",
            "level-2 flips has S15 = 0 and S13 != 0. Only column O13 lists the row at",
            "level 3, which undoes its flips and decodes it again for 8 errors.",
        ],
    },
    "level2_o13": {
        "file": "level2_miscorrection_o13_right.txt",
        "level": 2,
        "kept": 13,
        "errors": {9: 2},
        "test": level2_keeps_o13,
        "text": [
            "Nine bit errors in one row that fail a 4-error decode and that a 6-error",
            "decode accepts with wrong roots, where the error left after the level-2",
            "flips has S13 = 0 and S15 != 0. Only column O15 lists the row at level 3,",
            "which undoes its flips, and its 8-error decode fails. S13 = 0 cannot occur",
            "with seven or eight errors: S1 to S14 of the residual error would all be",
            "zero, which needs a weight of at least 15, and eight errors and six roots",
            "weigh at most 14.",
        ],
    },
}

SEARCH_SOURCE = pathlib.Path(__file__).with_name("miscorrection_search.c")

HEADER = [
    "Generated by scripts/find_miscorrections.py --seed {seed}. Do not edit.",
    "",
    "Each pattern is a line 'errors N s1 .. sN' with the sent bits (0 to 591) of",
    "one row to flip, then a line 'roots M r1 .. rM' with the positions that the",
    "accepting decode finds. Error syndromes do not depend on the data, so a",
    "pattern holds in any row of any frame. Errors are placed in data bits.",
]


def search(case, count, rng, progress_every):
    found = []
    trials = 0
    while len(found) < count:
        trials += 1
        positions = sorted(int(s) for s in rng.choice(DATA_BITS, case["errors"], replace=False))
        hit, roots = case["test"](positions)
        if hit:
            found.append((positions, sorted(roots)))
            print(f"  found {len(found)} of {count} after {trials} trials: errors {positions} roots {sorted(roots)}", flush=True)
        elif trials % progress_every == 0:
            print(f"  {trials} trials, {len(found)} found", flush=True)
    return found, trials


def write_case(path, case, seed, patterns):
    lines = ["# " + line if line else "#" for line in HEADER]
    lines[0] = lines[0].format(seed=seed)
    lines.append("#")
    lines += ["# " + line for line in case["text"]]
    for positions, roots in patterns:
        lines.append("")
        lines.append("errors " + " ".join(str(n) for n in [len(positions)] + positions))
        lines.append("roots " + " ".join(str(n) for n in [len(roots)] + roots))
    path.write_text("\n".join(lines) + "\n")


def read_case(path):
    patterns = []
    errors = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        values = [int(w) for w in words[1:]]
        if words[0] not in ("errors", "roots") or values[0] != len(values) - 1:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        if words[0] == "errors":
            errors = values[1:]
        else:
            if errors is None:
                raise ValueError(f"{path}:{number}: roots without errors")
            patterns.append((errors, values[1:]))
            errors = None
    return patterns


def check(directory):
    failures = 0
    passed = 0
    for name, case in list(CASES.items()) + list(SEARCHED.items()):
        path = directory / case["file"]
        if not path.exists():
            print(f"FAIL {path}: missing")
            failures += 1
            continue
        patterns = read_case(path)
        if not patterns:
            print(f"FAIL {path}: no pattern")
            failures += 1
        for positions, roots in patterns:
            hit, found = case["test"](positions)
            good = (hit and sorted(found) == sorted(roots) and len(positions) in case_weights(case)
                    and len(set(positions)) == len(positions) and all(0 <= s < DATA_BITS for s in positions))
            print(f"{'ok  ' if good else 'FAIL'} {name} errors {positions} roots {sorted(found)}")
            if good:
                passed += 1
            else:
                failures += 1
    print(f"{passed} passed, {failures} failed")
    return failures == 0


def case_weights(case):
    return case["errors"] if isinstance(case["errors"], dict) else [case["errors"]]


def build_search(directory):
    program = directory / "miscorrection_search"
    print(f"compiling {SEARCH_SOURCE.name} into {directory}", flush=True)
    subprocess.run(["gcc", "-O2", "-Wall", "-o", str(program), str(SEARCH_SOURCE)], check=True)
    return program


def run_search(program, case, errors, count, seed, trials):
    # Ask for spare patterns, because the case's own test drops a few.
    command = [str(program), str(case["level"]), str(errors), str(case["kept"]), str(2 * count + 1),
               str(seed), str(trials)]
    result = subprocess.run(command, check=True, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    patterns = []
    for index in range(0, len(lines) - 2, 3):
        positions = sorted(int(v) for v in lines[index].split()[2:])
        roots = sorted(int(v) for v in lines[index + 1].split()[2:])
        patterns.append((positions, roots))
    summary = result.stderr.strip().splitlines()
    return patterns, summary[-1].strip() if summary else "no summary"


def search_compiled(names, seed, build_directory, trials, workers):
    directory = pathlib.Path(build_directory or tempfile.mkdtemp(prefix="miscorrection_search_"))
    directory.mkdir(parents=True, exist_ok=True)
    program = build_search(directory)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for name in names:
            case = SEARCHED[name]
            for errors, count in case["errors"].items():
                job_seed = 1000 * seed + 10 * case["kept"] + errors
                print(f"searching {name}: {count} patterns of {errors} errors (seed {job_seed})", flush=True)
                jobs[(name, errors)] = pool.submit(run_search, program, case, errors, count, job_seed, trials)
        results = {}
        for (name, errors), job in jobs.items():
            patterns, summary = job.result()
            case = SEARCHED[name]
            kept = [p for p in patterns if case["test"](p[0])[0] and sorted(case["test"](p[0])[1]) == p[1]]
            wanted = case["errors"][errors]
            print(f"  {name}, {errors} errors: {summary}; {len(kept)} of {len(patterns)} pass the case test",
                  flush=True)
            if len(kept) < wanted:
                raise RuntimeError(f"{name}: only {len(kept)} patterns of {errors} errors, {wanted} wanted")
            results.setdefault(name, []).extend(kept[:wanted])
    return results


def main():
    parser = argparse.ArgumentParser(description="Search for row error patterns that decode to wrong roots.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--level1", type=int, default=4, help="patterns of 5 errors to find")
    parser.add_argument("--level2", type=int, default=2, help="patterns of 7 errors to find")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("--only", nargs="+", choices=list(CASES) + list(SEARCHED),
                        help="make these cases only (all by default)")
    parser.add_argument("--build", help="folder for the compiled search (a new temporary folder by default)")
    parser.add_argument("--trials", type=int, default=2_000_000_000, help="trial limit of one compiled search")
    parser.add_argument("--jobs", type=int, default=4, help="compiled searches run at once")
    parser.add_argument("--check", action="store_true", help="recheck the patterns in --out and search nothing")
    arguments = parser.parse_args()

    if arguments.check:
        return 0 if check(arguments.out) else 1

    names = arguments.only or list(CASES) + list(SEARCHED)
    rng = np.random.default_rng(arguments.seed)
    for name, count, every in (("level1", arguments.level1, 1000), ("level2", arguments.level2, 20000)):
        if name not in names:
            continue
        case = CASES[name]
        print(f"searching {count} {name} patterns of {case['errors']} errors", flush=True)
        found, trials = search(case, count, rng, every)
        path = arguments.out / case["file"]
        write_case(path, case, arguments.seed, found)
        print(f"wrote {path} ({len(found)} patterns, {trials} trials)", flush=True)

    searched = [name for name in names if name in SEARCHED]
    if searched:
        results = search_compiled(searched, arguments.seed, arguments.build, arguments.trials, arguments.jobs)
        for name in searched:
            case = SEARCHED[name]
            path = arguments.out / case["file"]
            write_case(path, case, arguments.seed, results[name])
            print(f"wrote {path} ({len(results[name])} patterns)", flush=True)
    return 0 if check(arguments.out) else 1


if __name__ == "__main__":
    sys.exit(main())
