#!/usr/bin/env python3
"""Read every hand-off view back in a fresh session and report what was read."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Edge and layer of each port group, as the pins are placed
SIDES = [
    ("hdr_*", "west", "M4"),
    ("res_*", "east", "M4"),
    ("unlink_*", "east", "M4"),
    ("post_*", "south", "M5"),
    ("cpl0_*", "south", "M5"),
    ("cpl1_*", "south", "M5"),
    ("clk", "north", "M5"),
    ("rst_n", "north", "M5"),
    ("ring_*", "north", "M5"),
    ("scan_*", "north", "M5"),
]

# Clock periods of each mode in ps
PERIODS = {
    "func": {"clk": 1067.0, "ring_clk": 10000.0},
    "shift": {"clk": 10000.0, "ring_clk": 10000.0},
}

ERROR = re.compile(r"^\s*(\[ERROR|Error\b|ERROR\b|error:)")
WARNING = re.compile(r"warning", re.IGNORECASE)
CODE = re.compile(r"(\[WARNING [A-Z]+-\d+\]|Warning \d+|WARNING [A-Z]+-\d+|Warning:)")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"fail: {text}")


def run_session(report, name, command, env, log_path):
    """Run one reading session and return its printed lines."""
    full_env = dict(os.environ)
    full_env.update(env)
    with open(log_path, "w") as log:
        status = subprocess.call(command, env=full_env, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    errors = [line for line in lines if ERROR.search(line)]
    warnings = [line for line in lines if WARNING.search(line) and not ERROR.search(line)]
    groups = {}
    for line in warnings:
        match = CODE.search(line)
        key = match.group(1) if match else line
        groups.setdefault(key, []).append(line)

    report.say(f"{name}: exit {status}, {len(warnings)} warnings, {len(errors)} errors ({log_path})")
    for key, members in groups.items():
        if len(members) == 1:
            report.say(f"  warning: {members[0].strip()}")
        else:
            report.say(f"  warning: {len(members)} x {members[0].strip()}")
    for line in errors:
        report.fail(f"{name}: {line.strip()}")
    if status != 0 and not errors:
        report.fail(f"{name}: session ended with exit {status}")
    return lines


def fields(lines, tag):
    return [line.split()[len(tag.split()):] for line in lines if line.startswith(tag + " ")]


def bus_names(ports):
    return {port.split("[")[0] for port in ports if "[" in port}


def check_lef(report, lines, top_supply_layer, obs_layers, open_layers):
    size = fields(lines, "lef size")
    if not size:
        report.fail("lef: no macro size read")
        return
    report.say(f"  macro mle {size[0][0]} x {size[0][1]} um")

    pins = {row[0]: row for row in fields(lines, "lef pin")}
    ports = {row[0]: row for row in fields(lines, "netlist port")}
    signal_pins = {name for name, row in pins.items() if row[1] not in ("POWER", "GROUND")}
    signal_ports = {name for name, row in ports.items() if row[1] not in ("POWER", "GROUND")}
    report.say(f"  {len(signal_pins)} signal pins, {len(pins) - len(signal_pins)} supply pins, "
               f"{len(signal_ports)} netlist ports")
    for name in sorted(signal_ports - signal_pins)[:10]:
        report.fail(f"lef: netlist port {name} has no pin")
    for name in sorted(signal_pins - signal_ports)[:10]:
        report.fail(f"lef: pin {name} is not a port of the netlist")

    # Sides and layers by port group
    for pattern, side, layer in SIDES:
        members = [row for name, row in pins.items() if fnmatch.fnmatchcase(name, pattern)]
        if not members:
            report.fail(f"lef: no pin matches {pattern}")
            continue
        wrong = [row for row in members if row[3] != layer or row[4] != side]
        report.say(f"  {pattern}: {len(members)} pins, {len(members) - len(wrong)} on {layer} at the {side} edge")
        for row in wrong[:5]:
            report.fail(f"lef: pin {row[0]} is on {row[3]} at {row[4]}, not {layer} at {side}")
    unplaced = [name for name in signal_pins
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern, _, _ in SIDES)]
    for name in unplaced[:5]:
        report.fail(f"lef: pin {name} belongs to no port group")

    # Supplies on the top supply layer
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        row = pins.get(net)
        if row is None:
            report.fail(f"lef: no {net} pin")
        elif row[1] != use or row[3] != top_supply_layer:
            report.fail(f"lef: {net} is {row[1]} on {row[3]}, not {use} on {top_supply_layer}")
        else:
            report.say(f"  {net}: {use} on {row[3]}")

    # Obstructions
    obs = {row[0]: float(row[1]) for row in fields(lines, "lef obs")}
    report.say("  obstructions: " + ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in sorted(obs.items())))
    for layer in obs_layers:
        if obs.get(layer, 0.0) < 0.9:
            report.fail(f"lef: obstruction on {layer} covers {100 * obs.get(layer, 0.0):.0f}% of the outline")
    for layer in open_layers:
        if obs.get(layer, 0.0) >= 0.9:
            report.fail(f"lef: obstruction on {layer} covers {100 * obs.get(layer, 0.0):.0f}% of the outline, "
                        f"where the chip routes over the block")
    return float(size[0][0]), float(size[0][1])


def check_timing(report, lines, corner):
    ports = {row[0]: row[1] for row in fields(lines, "netlist port")}
    annotated = [line for line in lines if re.search(r"Found \d+ (partially )?unannotated", line)]
    for line in annotated:
        report.say(f"  {line.strip()}")
    # A driver with no load has no wire and so no parasitics, such as an
    # unused SRAM read bit or an adder's internal carry output.
    unannotated = fields(lines, "spef unannotated")
    loaded = [row for row in unannotated if not row[1].isdigit() or int(row[1]) > 0]
    if not annotated:
        report.fail(f"spef {corner}: no annotation report read")
    else:
        report.say(f"  {len(unannotated) - len(loaded)} unannotated drivers have no load")
    for row in loaded[:10]:
        report.fail(f"spef {corner}: driver {row[0]} with {row[1]} loads is not annotated")

    model = {row[0]: row[1] for row in fields(lines, "model pin")}
    buses = bus_names(ports)
    model_bits = {name: direction for name, direction in model.items() if name not in buses}
    arcs = fields(lines, "model arcs")
    report.say(f"  model: {len(model_bits)} pins and {len(model) - len(model_bits)} buses, "
               f"{arcs[0][0] if arcs else 'no'} arc sets, netlist {len(ports)} ports")
    for name in sorted(set(ports) - set(model_bits))[:10]:
        report.fail(f"liberty {corner}: port {name} is missing from the model")
    for name in sorted(set(model_bits) - set(ports))[:10]:
        report.fail(f"liberty {corner}: model pin {name} is not a port of the netlist")
    for name in sorted(set(ports) & set(model_bits)):
        if ports[name] != model_bits[name]:
            report.fail(f"liberty {corner}: {name} is {model_bits[name]} in the model, {ports[name]} in the netlist")
    if not arcs or int(arcs[0][0]) == 0:
        report.fail(f"liberty {corner}: the model has no timing arcs")


def check_sdc(report, lines, mode):
    clocks = {row[0]: float(row[1]) for row in fields(lines, "sdc clock")}
    report.say("  clocks: " + ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items())))
    for name, period in PERIODS[mode].items():
        if name not in clocks:
            report.fail(f"sdc {mode}: no clock {name}")
        elif abs(clocks[name] - period) > 0.5:
            report.fail(f"sdc {mode}: {name} has a period of {clocks[name]:g} ps, not {period:g}")


def check_gds(report, lines, size):
    tops = fields(lines, "gds top")
    if len(tops) != 1 or tops[0][0] != "mle":
        report.fail(f"gds: top cells are {[row[0] for row in tops]}, not mle alone")
        return
    x0, y0, x1, y1 = (float(value) for value in tops[0][1:5])
    layers = fields(lines, "gds layers")
    cells = fields(lines, "gds cells")
    report.say(f"  top mle {x1 - x0:.3f} x {y1 - y0:.3f} um, {cells[0][0] if cells else '?'} cells, "
               f"{layers[0][0] if layers else '?'} layers")
    if size and (abs(x1 - x0 - size[0]) > 0.001 or abs(y1 - y0 - size[1]) > 0.001):
        report.fail(f"gds: outline {x1 - x0:.3f} x {y1 - y0:.3f} um differs from the LEF's {size[0]} x {size[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-typical", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--top-supply-layer", default="M9")
    parser.add_argument("--obs-layers", nargs="+", default=[f"M{n}" for n in range(1, 8)])
    parser.add_argument("--open-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--threads", default="3")
    args = parser.parse_args()

    report = Report()
    views = args.views
    logs = os.path.join(views, "check")
    os.makedirs(logs, exist_ok=True)
    netlist = os.path.join(views, "mle.v")
    libraries = {"slow": args.liberty_slow, "typical": args.liberty_typical, "fast": args.liberty_fast}

    expected = ["mle.gds", "mle.lef", "mle.v"]
    expected += [f"mle_{corner}.lib" for corner in CORNERS]
    expected += [f"mle_{corner}.spef" for corner in CORNERS]
    expected += [f"mle_{mode}.sdc" for mode in MODES]
    report.say(f"views in {views}")
    for name in expected:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report.fail(f"missing view {name}")
        else:
            report.say(f"  {name}: {os.path.getsize(path)} bytes")
    have = lambda name: os.path.isfile(os.path.join(views, name)) and os.path.getsize(os.path.join(views, name)) > 0

    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads]
    sta = ["sta", "-no_init", "-no_splash", "-exit", "-threads", args.threads]
    size = None

    # Abstract with the netlist
    if have("mle.lef") and have("mle.v"):
        lines = run_session(report, "lef", openroad + [os.path.join(HERE, "views", "read_lef.tcl")],
                            {"VIEWS_TECH_LEF": args.tech_lef, "VIEWS_CELL_LEFS": " ".join(args.cell_lefs),
                             "VIEWS_LEF": os.path.join(views, "mle.lef"), "VIEWS_NETLIST": netlist},
                            os.path.join(logs, "lef.log"))
        size = check_lef(report, lines, args.top_supply_layer, args.obs_layers, args.open_layers)

    # Each corner's model and parasitics with the netlist
    for corner in CORNERS:
        if not (have(f"mle_{corner}.lib") and have(f"mle_{corner}.spef") and have("mle.v")):
            continue
        lines = run_session(report, f"liberty and spef {corner}", sta + [os.path.join(HERE, "views", "read_timing.tcl")],
                            {"VIEWS_LIBERTY": " ".join(libraries[corner]), "VIEWS_NETLIST": netlist,
                             "VIEWS_SPEF": os.path.join(views, f"mle_{corner}.spef"),
                             "VIEWS_MODEL": os.path.join(views, f"mle_{corner}.lib")},
                            os.path.join(logs, f"timing_{corner}.log"))
        check_timing(report, lines, corner)

    # Each mode's constraints with the netlist
    for mode in MODES:
        if not (have(f"mle_{mode}.sdc") and have("mle.v")):
            continue
        lines = run_session(report, f"sdc {mode}", sta + [os.path.join(HERE, "views", "read_timing.tcl")],
                            {"VIEWS_LIBERTY": " ".join(args.liberty_typical), "VIEWS_NETLIST": netlist,
                             "VIEWS_SDC": os.path.join(views, f"mle_{mode}.sdc")},
                            os.path.join(logs, f"sdc_{mode}.log"))
        check_sdc(report, lines, mode)

    # GDS
    if have("mle.gds"):
        lines = run_session(report, "gds", ["klayout", "-b", "-r", os.path.join(HERE, "views", "read_gds.py"),
                                            "-rd", f"gds={os.path.join(views, 'mle.gds')}"],
                            {}, os.path.join(logs, "gds.log"))
        check_gds(report, lines, size)

    verdict = "FAIL" if report.failures else "PASS"
    report.say(f"VIEWS CHECK {verdict}: {len(report.failures)} faults")
    with open(args.report, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    print("\n".join(line for line in report.lines if not line.startswith("  warning")))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
