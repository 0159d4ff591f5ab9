#!/usr/bin/env python3
"""Group the paths of paths.tsv by start and end unit.

    path_groups.py PATHS_TSV [--worst N]

A unit is the instance under u_pipeline (u_pipeline.u_reservation), the
top-level instance elsewhere (u_tracker), a table way's SRAM (way SRAM) or
a port group (port hdr), and mle for registers of the top module. Each group gives its count, worst slack, total
negative slack and the depth of its worst path.
"""

import argparse
import csv
import re
import sys


def unit(name):
    name = name.replace("\\", "")
    if "/" not in name and "." not in name:
        return "port " + re.split(r"[_\[]", name)[0]
    name = name.split("/")[0]
    if re.match(r"u_pipeline\.g_way\[\d+\]\.u_way\.u_macro", name):
        return "way SRAM"
    parts = name.split(".")
    if not parts[0].startswith("u_"):
        return "mle"
    if parts[0] == "u_pipeline" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if parts[0] == "u_pipeline" and len(parts) > 2 and parts[1].startswith("g_"):
        return "u_pipeline." + re.sub(r"\[\d+\]", "[]", parts[1])
    if parts[0] == "u_pipeline":
        stage = re.match(r"(s\d)_", parts[1])
        return "u_pipeline " + (stage.group(1) if stage else "control")
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    with open(args.paths) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        print("no endpoints")
        return 0

    groups = {}
    for row in rows:
        row["slack"] = float(row["slack_ps"])
        key = (unit(row["start"]), unit(row["end"]))
        groups.setdefault(key, []).append(row)

    failing = [row for row in rows if row["slack"] < 0.0]
    total = sum(row["slack"] for row in failing)
    print(f"endpoints {len(rows)}, failing {len(failing)}, worst {min(r['slack'] for r in rows):.1f} ps, "
          f"total negative {total:.1f} ps")
    print()
    print(f"{'start unit':34} {'end unit':34} {'paths':>6} {'worst':>8} {'negative':>9} {'depth':>5}  worst path")
    order = sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1]))
    for (start, end), members in order:
        worst = min(members, key=lambda r: r["slack"])
        total = sum(min(r["slack"], 0.0) for r in members)
        print(f"{start:34} {end:34} {len(members):6d} {worst['slack']:8.1f} {total:9.1f} {int(worst['depth']):5d}"
              f"  {worst['start']} -> {worst['end']}")
    print()
    print(f"{args.worst} worst paths")
    for row in sorted(rows, key=lambda r: r["slack"])[: args.worst]:
        print(f"{row['slack']:8.1f} depth {int(row['depth']):3d} (buffers {int(row['buffers']):2d})  "
              f"{row['start']} -> {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
