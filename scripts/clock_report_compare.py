#!/usr/bin/env python3
"""Compare two clock reports of scripts/clock_report.tcl.

    clock_report_compare.py BASE.rpt NEW.rpt

Every group, its sink count, its mean insertion and its skew must be equal
at the report's resolution. The earliest and latest arrivals are listed
where they differ, because the extraction of an unchanged clock net still
sees the wiring of its rerouted neighbours.
"""

import sys

COLUMNS = ["pins", "min_ps", "mean_ps", "max_ps", "skew_ps"]
EQUAL = ["pins", "mean_ps", "skew_ps"]


def read(path):
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        raise SystemExit(f"CLOCK REPORT FAIL: cannot read {path}: {error.strerror}")
    if not lines or lines[0] != ["group"] + COLUMNS:
        raise SystemExit(f"CLOCK REPORT FAIL: {path} has no clock report header")
    groups = {}
    for words in lines[1:]:
        if len(words) != len(COLUMNS) + 1:
            raise SystemExit(f"CLOCK REPORT FAIL: {path}: cannot read '{' '.join(words)}'")
        try:
            groups[words[0]] = dict(zip(COLUMNS, (float(word) for word in words[1:])))
        except ValueError:
            raise SystemExit(f"CLOCK REPORT FAIL: {path}: cannot read '{' '.join(words)}'")
    if not groups:
        raise SystemExit(f"CLOCK REPORT FAIL: {path} lists no clock group")
    return groups


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base, new = read(sys.argv[1]), read(sys.argv[2])
    faults = []
    if sorted(base) != sorted(new):
        faults.append(f"groups differ: {sorted(base)} against {sorted(new)}")
    for group in sorted(set(base) & set(new)):
        for column in COLUMNS:
            before, after = base[group][column], new[group][column]
            if before == after:
                continue
            line = f"{group} {column}: {before:g} -> {after:g}"
            if column in EQUAL:
                faults.append(line)
            else:
                print(f"note: {line}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"CLOCK REPORT FAIL: {len(faults)} figures differ")
        sys.exit(1)
    print(f"CLOCK REPORT PASS: {len(base)} groups with equal sinks, mean insertion and skew")


if __name__ == "__main__":
    main()
