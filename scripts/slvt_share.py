#!/usr/bin/env python3
"""Share of SLVT cells in gate netlists, against the specification's limit.

    slvt_share.py NETLIST...

Counts the standard-cell instances of each netlist by threshold voltage (the
_R, _L and _SL ends of ASAP7 cell names). Taps, fill and decaps do not count.
Exits 1 if any netlist has more than 25% SLVT cells, and 2 if a netlist holds
no standard cells at all.
"""

import collections
import re
import sys

LIMIT_PCT = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def share(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = collections.Counter()
    for cell, flavor in INSTANCE.findall(text):
        if not cell.startswith(PHYSICAL):
            counts[flavor] += 1
    return counts


def main(paths):
    if not paths:
        sys.exit("usage: slvt_share.py NETLIST...")
    status = 0
    for path in paths:
        counts = share(path)
        total = sum(counts.values())
        if total == 0:
            print(f"{path}: no standard cells found")
            status = max(status, 2)
            continue
        slvt = 100.0 * counts["SL"] / total
        verdict = "ok" if slvt <= LIMIT_PCT else "over the limit"
        print(f"{path}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({slvt:.1f}%), {verdict}")
        if slvt > LIMIT_PCT:
            status = max(status, 1)
    sys.exit(status)


if __name__ == "__main__":
    main(sys.argv[1:])
