#!/usr/bin/env python3
"""Static drop across the supply pins of every clock buffer, against the clock-buffer limit."""

import argparse
import csv
import math
import re
import sys


def read_clock_cells(path):
    """Placed components that sit between two clock nets, and the die's units."""
    units = 1000.0
    places = {}
    touches = {}
    section = None
    net = None
    is_clock = False
    members = []
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = float(match.group(1))

    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            words = words[2:]
        if not words:
            continue
        if section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement)
            if place:
                places[words[1]] = (float(place.group(1)) / units,
                                    float(place.group(2)) / units)
        elif section == "NETS" and words[0] == "-":
            net = words[1]
            is_clock = re.search(r"\+\s+USE\s+CLOCK\b", statement) is not None
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            if is_clock:
                for component, _ in members:
                    if component != "PIN":
                        touches.setdefault(component, set()).add(net)

    cells = {name: places[name] for name, nets in touches.items()
             if len(nets) >= 2 and name in places}
    return cells, len({n for nets in touches.values() for n in nets})


def find_column(header, *names):
    """Index of the first column whose name, letters and digits only, is in names."""
    for index, name in enumerate(header):
        if "".join(c for c in name.lower() if c.isalnum()) in names:
            return index
    return None


def read_voltages(path):
    """Voltages by instance where the file names instances, and every node."""
    by_instance = {}
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        inst_col = find_column(header, "instance", "inst")
        x_col = find_column(header, "x", "xum", "xlocation", "xlocationum")
        y_col = find_column(header, "y", "yum", "ylocation", "ylocationum")
        v_col = find_column(header, "voltage", "v", "volts", "voltagev")
        if None in (x_col, y_col, v_col):
            sys.exit(f"FAIL: {path} has no x, y and voltage columns in {header}")
        for row in reader:
            if not row:
                continue
            x, y, v = float(row[x_col]), float(row[y_col]), float(row[v_col])
            nodes.append((x, y, v))
            if inst_col is not None and row[inst_col]:
                by_instance.setdefault(row[inst_col], []).append(v)
    if not nodes:
        sys.exit(f"FAIL: {path} has no nodes")
    return by_instance, nodes


class NodeIndex:
    """Nodes bucketed on a coarse grid, for the nearest-node search."""

    def __init__(self, nodes, bucket=2.0):
        self.bucket = bucket
        self.cells = {}
        for node in nodes:
            key = (int(node[0] // bucket), int(node[1] // bucket))
            self.cells.setdefault(key, []).append(node)

    def near(self, x, y, radius):
        found = []
        reach = int(math.ceil(radius / self.bucket))
        cx, cy = int(x // self.bucket), int(y // self.bucket)
        for i in range(cx - reach, cx + reach + 1):
            for j in range(cy - reach, cy + reach + 1):
                for node in self.cells.get((i, j), ()):
                    if math.hypot(node[0] - x, node[1] - y) <= radius:
                        found.append(node)
        return found


def drop_at(name, place, by_instance, index, nominal, radius):
    """Worst deviation from the nominal voltage at one cell, in V."""
    values = by_instance.get(name)
    if not values:
        values = [v for _, _, v in index.near(place[0], place[1], radius)]
    if not values:
        return None
    return max(abs(nominal - v) for v in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed and clocked layout")
    parser.add_argument("--power-csv", required=True, help="voltage file of VDD")
    parser.add_argument("--ground-csv", required=True, help="voltage file of VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--radius", type=float, default=1.5,
                        help="search radius in um where the file has no instance rows")
    parser.add_argument("--report", help="write every clock cell's drop here")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    cells, clock_nets = read_clock_cells(args.def_file)
    if not cells:
        sys.exit(f"FAIL: no clock buffers found in {args.def_file} "
                 f"({clock_nets} clock nets)")
    power_by_instance, power_nodes = read_voltages(args.power_csv)
    ground_by_instance, ground_nodes = read_voltages(args.ground_csv)
    power_index = NodeIndex(power_nodes)
    ground_index = NodeIndex(ground_nodes)

    limit = args.supply * args.limit_pct / 100.0
    rows = []
    missing = []
    for name, place in sorted(cells.items()):
        power_drop = drop_at(name, place, power_by_instance, power_index,
                             args.supply, args.radius)
        ground_rise = drop_at(name, place, ground_by_instance, ground_index,
                              0.0, args.radius)
        if power_drop is None or ground_rise is None:
            missing.append(name)
            continue
        # A buffer's delay follows the voltage between its own VDD and VSS
        # pins, so its drop is the VDD drop plus the VSS rise at the cell.
        rows.append((power_drop + ground_rise, power_drop, ground_rise, name, place))
    rows.sort(reverse=True)

    if args.report:
        with open(args.report, "w") as out:
            out.write("instance,x_um,y_um,vdd_drop_mv,vss_rise_mv,supply_drop_pct\n")
            for total, power_drop, ground_rise, name, (x, y) in rows:
                out.write(f"{name},{x:.3f},{y:.3f},{power_drop * 1e3:.3f},"
                          f"{ground_rise * 1e3:.3f},{100 * total / args.supply:.3f}\n")

    print(f"{len(rows)} clock buffers on {clock_nets} clock nets, "
          f"limit {args.limit_pct:g}% = {limit * 1e3:.2f} mV of VDD drop plus VSS rise")
    print(f"{'instance':40s} {'x':>8s} {'y':>8s} {'VDD mV':>8s} {'VSS mV':>8s} {'%':>6s}")
    for total, power_drop, ground_rise, name, (x, y) in rows[:args.show]:
        print(f"{name:40s} {x:8.2f} {y:8.2f} {power_drop * 1e3:8.2f} "
              f"{ground_rise * 1e3:8.2f} {100 * total / args.supply:6.2f}")

    over = [row for row in rows if row[0] > limit]
    worst_pct = 100 * rows[0][0] / args.supply if rows else 0.0
    print(f"FIGURE clock_buffer_ir_drop_pct {worst_pct:.3f}")
    if missing:
        print(f"FAIL: {len(missing)} clock buffers have no voltage nearby, "
              f"first {missing[0]}")
        sys.exit(1)
    if over:
        print(f"FAIL: {len(over)} clock buffers above {args.limit_pct:g}%")
        sys.exit(1)
    print(f"PASS: every clock buffer within {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
