#!/usr/bin/env python3
"""Virus window, its power by part, and the static drop per rail and at the clock buffers."""

import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_drop import NodeIndex, read_clock_cells  # noqa: E402

# The specification's estimates for the SRAMs, in mW
SRAM_MW = {"fakeram_256x128": 5.0, "fakeregfile_128x64": 3.0}


class Fault(Exception):
    pass


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Fault(f"{path} is not JSON: {error}")


def normal(name):
    return "".join(c for c in name.lower() if c.isalnum())


def column(header, path, *names):
    for index, name in enumerate(header):
        if normal(name) in names:
            return index
    raise Fault(f"{path} has none of the columns {names} in {header}")


def read_table(path, delimiter):
    """Header and rows of a CSV or TSV file, every row as long as the header."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter=delimiter)
        header = next(reader, None)
        if not header:
            raise Fault(f"{path} is empty")
        rows = []
        for row in reader:
            if not row:
                continue
            if len(row) != len(header):
                raise Fault(f"{path} line {reader.line_num}: {len(row)} fields, the header has {len(header)}")
            rows.append((reader.line_num, row))
    if not rows:
        raise Fault(f"{path} has no rows")
    return header, rows


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{path} line {line}: cannot read '{text}' as a number")
    if not math.isfinite(value):
        raise Fault(f"{path} line {line}: '{text}' is not a finite number")
    return value


def read_voltages(path):
    """Every node of one rail: x and y in um, voltage, layer and instance where given."""
    header, rows = read_table(path, ",")
    x_col = column(header, path, "x", "xum", "xlocation", "xlocationum")
    y_col = column(header, path, "y", "yum", "ylocation", "ylocationum")
    v_col = column(header, path, "voltage", "v", "volts", "voltagev")
    layer_col = next((i for i, name in enumerate(header) if normal(name) == "layer"), None)
    inst_col = next((i for i, name in enumerate(header) if normal(name) in ("instance", "inst", "instancename")), None)
    nodes = []
    for line, row in rows:
        node = (number(row[x_col], path, line), number(row[y_col], path, line), number(row[v_col], path, line),
                row[layer_col] if layer_col is not None else "",
                row[inst_col].replace("\\", "") if inst_col is not None else "")
        nodes.append(node)
    return nodes


def read_components(path):
    """Placed components of the DEF with their masters and origins in um."""
    units = 1000.0
    components = {}
    in_components = False
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        stream = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with stream:
        statement = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = pattern.search(statement.strip())
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
                    statement = ""
    if not components:
        raise Fault(f"{path} has no placed components")
    return components


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            stream = open(path)
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
        with stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Places:
    """Names the macro over a point, else the nearest placed cell."""

    def __init__(self, components, sizes):
        self.macros = []
        cells = []
        for name, (master, x, y, orient) in components.items():
            if master in sizes:
                width, height = sizes[master]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                self.macros.append((name, master, x, y, x + width, y + height))
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                cells.append((x, y, 0.0, name))
        self.cells = NodeIndex(cells, bucket=2.0)

    def name(self, x, y):
        for name, master, x0, y0, x1, y1 in self.macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return f"over {name} ({master})"
        for radius in (2.0, 5.0, 20.0):
            near = self.cells.near(x, y, radius)
            if near:
                closest = min(near, key=lambda cell: math.hypot(cell[0] - x, cell[1] - y))
                return f"near {closest[3]}"
        return "no cell nearby"


def window(report):
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Fault("the run has no power check")
    lines = [f"power check: {power.get('status')}"]
    for item in power.get("items", []):
        lines.append(f"  {item.get('name')}: {item.get('text')}")
    for note in power.get("notes", []):
        lines.append(f"  note: {note}")
    wanted = ("bench_virus_from_ns", "bench_virus_to_ns", "workload_ns", "power_mw", "macro_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw")
    for name in wanted:
        if name in figures:
            lines.append(f"  {name} = {figures[name]}")
    if "power_mw" not in figures:
        raise Fault("the run has no power_mw figure")
    # A check that failed still leaves its figures; one that could not run does not.
    failed = []
    for name in ("power", "ir"):
        status = report.get("checks", {}).get(name, {}).get("status")
        if status == "fail":
            failed.append(f"the run's {name} check failed")
        elif status != "pass":
            raise Fault(f"the run's {name} check is {status or 'missing'}, not pass")
    return lines, figures, failed


def split_power(path, components, clock_cells):
    """Window power of each instance, summed into SRAMs, clock tree and logic, in mW."""
    header, rows = read_table(path, "\t")
    name_col = column(header, path, "instance", "inst", "name")
    power_col = column(header, path, "totalw", "totalmw")
    scale = 1000.0 if normal(header[power_col]) == "totalw" else 1.0
    parts = {"sram": 0.0, "clock": 0.0, "logic": 0.0}
    srams = {}
    unplaced = 0
    for line, row in rows:
        name = row[name_col].replace("\\", "")
        value = number(row[power_col], path, line) * scale
        master = components.get(name, (None,))[0]
        if master is None:
            unplaced += 1
        if master in SRAM_MW:
            parts["sram"] += value
            srams[master] = srams.get(master, 0) + 1
        elif name in clock_cells:
            parts["clock"] += value
        else:
            parts["logic"] += value
    return parts, srams, unplaced, header[power_col]


def rail_worst(nodes, nominal):
    worst = max(nodes, key=lambda node: abs(nominal - node[2]))
    return abs(nominal - worst[2]), worst


def buffer_drops(cells, nodes, nominal, radius):
    """Worst deviation at each clock buffer, from its own nodes or those nearby."""
    by_instance = {}
    for node in nodes:
        if node[4]:
            by_instance.setdefault(node[4], []).append(node[2])
    index = NodeIndex([(x, y, v) for x, y, v, _, _ in nodes])
    drops = {}
    missing = []
    for name, (x, y) in cells.items():
        values = by_instance.get(name) or [v for _, _, v in index.near(x, y, radius)]
        if not values:
            missing.append(name)
            continue
        drops[name] = max(abs(nominal - v) for v in values)
    return drops, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="sign-off output folder with report.json, power/ and ir/")
    parser.add_argument("def_file", help="the layout that the run read")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their outlines")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--rail-limit-pct", type=float, default=3.0)
    parser.add_argument("--buffer-limit-pct", type=float, default=2.0)
    parser.add_argument("--radius", type=float, default=1.5)
    parser.add_argument("--report", required=True)
    parser.add_argument("--buffers", help="write every clock buffer's drop here")
    parser.add_argument("--worst-table", help="write the ten worst clock buffers here as a table")
    args = parser.parse_args()

    out = []
    failures = []
    say = out.append
    figures_out = []
    places_out = []

    def figure(name, value):
        figures_out.append(f"FIGURE {name} {value:.3f}")

    try:
        run = os.path.basename(os.path.normpath(args.signoff_out))
        say(f"run {run}")
        report = read_json(os.path.join(args.signoff_out, "report.json"))

        # Window
        lines, figures, failed = window(report)
        failures.extend(failed)
        say("")
        say("Virus window")
        out.extend(lines)
        total = float(figures["power_mw"])
        span = [(float(a), float(b)) for line in lines
                for a, b in re.findall(r"counted from ([\d.]+) to ([\d.]+) ns", line)]
        if not span:
            raise Fault("the power check does not say which span of the run it counted")
        figure("virus_from_ns", span[0][0])
        figure("virus_to_ns", span[0][1])
        figure("virus_power_mw", total)
        figure("rail_current_ma", total / args.supply)
        figure("rail_current_ma_125", args.scale * total / args.supply)

        # Power by part
        components = read_components(args.def_file)
        clock_cells, clock_nets = read_clock_cells(args.def_file)
        clock_cells = {name.replace("\\", ""): place for name, place in clock_cells.items()}
        if not clock_cells:
            raise Fault(f"no clock buffers in {args.def_file} ({clock_nets} clock nets)")
        parts, srams, unplaced, power_column = split_power(
            os.path.join(args.signoff_out, "power", "instances.tsv"), components, clock_cells)
        listed = sum(parts.values())
        estimate = sum(SRAM_MW[master] * count for master, count in srams.items())
        say("")
        say(f"Power in the window by part (power/instances.tsv, column {power_column})")

        # The run adds the SRAMs' fixed power to its total on top of what their
        # Liberty views give, and the instance list holds only the latter.
        sram_liberty = parts["sram"]
        fixed = 0.0
        if abs(listed - total) > 0.01 * total and abs(listed + estimate - total) <= 0.01 * total:
            fixed = estimate
            parts["sram"] += fixed
            listed += fixed
        sram_text = ", ".join(f"{count} x {master} at {SRAM_MW[master]:g} mW" for master, count in sorted(srams.items()))
        say(f"  SRAMs        {parts['sram']:8.2f} mW  (their Liberty views {sram_liberty:.2f} mW, "
            f"fixed {fixed:.1f} mW for {sram_text})")
        say(f"  clock tree   {parts['clock']:8.2f} mW  ({len(clock_cells)} buffers, inverters and gates)")
        say(f"  logic        {parts['logic']:8.2f} mW")
        say(f"  sum          {listed:8.2f} mW, the run's power_mw {total:.2f} mW")
        if unplaced:
            say(f"  {unplaced} instances of the power list are not components of the DEF")
        figure("sram_power_mw", parts["sram"])
        figure("sram_liberty_power_mw", sram_liberty)
        figure("sram_fixed_power_mw", fixed)
        figure("clock_tree_power_mw", parts["clock"])
        figure("logic_power_mw", parts["logic"])
        if abs(listed - total) > 0.01 * total:
            failures.append(f"the instances add up to {listed:.2f} mW, not the run's {total:.2f} mW")

        # Rails
        sizes = read_macro_sizes(args.lef)
        places = Places(components, sizes)
        voltages = {}
        worst_scaled = 0.0
        say("")
        say(f"Static drop per rail, at the window's power and at {args.scale:g} times it "
            f"(scaled: the drop is linear in the load currents for fixed feed points)")
        for rail, nominal in (("VDD", args.supply), ("VSS", 0.0)):
            nodes = read_voltages(os.path.join(args.signoff_out, "ir", f"{rail}.voltage.csv"))
            voltages[rail] = (nodes, nominal)
            drop, worst = rail_worst(nodes, nominal)
            pct = 100 * drop / args.supply
            scaled = pct * args.scale
            place = f"({worst[0]:.2f}, {worst[1]:.2f}) um {worst[3]} {places.name(worst[0], worst[1])}"
            say(f"  {rail}: {drop * 1e3:.2f} mV ({pct:.2f}%), {drop * 1e3 * args.scale:.2f} mV ({scaled:.2f}%) "
                f"at {args.scale:g} times, at {place}; {len(nodes)} nodes")
            figure(f"ir_drop_{rail.lower()}_mv", drop * 1e3)
            figure(f"ir_drop_{rail.lower()}_pct", pct)
            figure(f"ir_drop_{rail.lower()}_mv_125", drop * 1e3 * args.scale)
            figure(f"ir_drop_{rail.lower()}_pct_125", scaled)
            places_out.append(f"PLACE ir_drop_{rail.lower()}_place {place}")
            worst_scaled = max(worst_scaled, scaled)
            if scaled > args.rail_limit_pct:
                failures.append(f"{rail} drops {scaled:.2f}% at {args.scale:g} times, over {args.rail_limit_pct:g}%")

        figure("ir_drop_worst_pct_125", worst_scaled)

        # Clock buffers
        say("")
        say(f"Clock buffers: {len(clock_cells)} cells between two clock nets, limit {args.buffer_limit_pct:g}% "
            f"at {args.scale:g} times")
        drops = {}
        for rail, (nodes, nominal) in voltages.items():
            rail_drops, missing = buffer_drops(clock_cells, nodes, nominal, args.radius)
            if missing:
                raise Fault(f"{len(missing)} clock buffers have no {rail} voltage within {args.radius} um, "
                            f"first {missing[0]}")
            drops[rail] = rail_drops
            name = max(rail_drops, key=rail_drops.get)
            pct = 100 * rail_drops[name] / args.supply
            say(f"  {rail}: worst {pct:.2f}%, {pct * args.scale:.2f}% at {args.scale:g} times, at {name}")
            places_out.append(f"PLACE clock_buffer_drop_{rail.lower()}_place {name} "
                              f"({clock_cells[name][0]:.2f}, {clock_cells[name][1]:.2f}) um")
            figure(f"clock_buffer_drop_{rail.lower()}_pct", pct)
            figure(f"clock_buffer_drop_{rail.lower()}_pct_125", pct * args.scale)
        # A buffer's delay follows the voltage between its own VDD and VSS pins,
        # so its drop is the VDD drop plus the VSS rise at the cell.
        supply_drop = {n: drops["VDD"][n] + drops["VSS"][n] for n in clock_cells}
        ranked = sorted(clock_cells, key=lambda n: supply_drop[n], reverse=True)
        worst_pct = 100 * supply_drop[ranked[0]] / args.supply
        say(f"  VDD drop plus VSS rise: worst {worst_pct:.2f}%, {worst_pct * args.scale:.2f}% at "
            f"{args.scale:g} times, at {ranked[0]}")
        places_out.append(f"PLACE clock_buffer_drop_place {ranked[0]} "
                          f"({clock_cells[ranked[0]][0]:.2f}, {clock_cells[ranked[0]][1]:.2f}) um")
        figure("clock_buffer_drop_pct", worst_pct)
        figure("clock_buffer_drop_pct_125", worst_pct * args.scale)
        over = [n for n in ranked
                if 100 * args.scale * supply_drop[n] / args.supply > args.buffer_limit_pct]
        figure("clock_buffers_over_limit", len(over))
        say(f"  {len(over)} buffers over the limit at {args.scale:g} times")
        say("")
        say(f"  {'instance':36s} {'master':22s} {'x':>8s} {'y':>8s} {'VDD mV':>7s} {'VSS mV':>7s} "
            f"{'sum %':>7s} {'at ' + format(args.scale, 'g'):>7s}")
        for name in ranked[:10]:
            x, y = clock_cells[name]
            worst = supply_drop[name]
            say(f"  {name:36s} {components[name][0]:22s} {x:8.2f} {y:8.2f} {drops['VDD'][name] * 1e3:7.2f} "
                f"{drops['VSS'][name] * 1e3:7.2f} {100 * worst / args.supply:7.2f} "
                f"{100 * args.scale * worst / args.supply:7.2f}")
        if args.worst_table:
            with open(args.worst_table, "w") as stream:
                stream.write(f".. list-table:: Ten worst clock buffers (run {run})\n   :header-rows: 1\n\n")
                header = ("Buffer", "Cell", "x, y (um)", "VDD drop (mV)", "VSS rise (mV)",
                          f"VDD drop plus VSS rise at {args.scale:g} times")
                stream.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(header)))
                for name in ranked[:10]:
                    x, y = clock_cells[name]
                    worst = supply_drop[name]
                    cells = (f"``{name}``", components[name][0], f"{x:.1f}, {y:.1f}",
                             f"{drops['VDD'][name] * 1e3:.2f}", f"{drops['VSS'][name] * 1e3:.2f}",
                             f"{100 * args.scale * worst / args.supply:.2f}%")
                    stream.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(cells)))
        if over:
            failures.append(f"{len(over)} clock buffers over {args.buffer_limit_pct:g}% at {args.scale:g} times, "
                            f"worst {ranked[0]} at {worst_pct * args.scale:.2f}%")
        if args.buffers:
            with open(args.buffers, "w") as stream:
                stream.write("instance,master,x_um,y_um,vdd_drop_mv,vss_rise_mv,supply_drop_pct,"
                             "supply_drop_pct_scaled\n")
                for name in ranked:
                    x, y = clock_cells[name]
                    worst = supply_drop[name]
                    stream.write(f"{name},{components[name][0]},{x:.3f},{y:.3f},{drops['VDD'][name] * 1e3:.3f},"
                                 f"{drops['VSS'][name] * 1e3:.3f},{100 * worst / args.supply:.3f},"
                                 f"{100 * args.scale * worst / args.supply:.3f}\n")
    except Fault as fault:
        failures.append(str(fault))

    say("")
    out.extend(figures_out)
    out.extend(places_out)
    for failure in failures:
        say(f"FAIL: {failure}")
    if not failures:
        say("PASS: every rail and every clock buffer within its limit")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
