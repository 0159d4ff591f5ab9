#!/usr/bin/env python3
"""Spare cell groups of a layout DEF: content, ties, clocks, scan chains and reach."""

import argparse
import collections
import os
import re
import sys

LIMIT_UM = 30.0
CHAINS = 8
RING_CHAIN = 7
CLOCK_PORT = "clk"
RING_PORT = "ring_clk"
SCAN_ENABLE = "scan_en"

# Content of every group by cell name
CONTENT = {
    "tielo_1": "TIELOx1_ASAP7_75t_R",
    "tielo_2": "TIELOx1_ASAP7_75t_R",
    "inv_1": "INVxp33_ASAP7_75t_R",
    "inv_2": "INVx1_ASAP7_75t_R",
    "buf_1": "BUFx2_ASAP7_75t_R",
    "nand2_1": "NAND2xp33_ASAP7_75t_R",
    "nand2_2": "NAND2xp33_ASAP7_75t_R",
    "nor2_1": "NOR2xp33_ASAP7_75t_R",
    "nor2_2": "NOR2xp33_ASAP7_75t_R",
    "and2_1": "AND2x2_ASAP7_75t_R",
    "or2_1": "OR2x2_ASAP7_75t_R",
    "aoi22_1": "AOI22xp33_ASAP7_75t_R",
    "oai22_1": "OAI22xp33_ASAP7_75t_R",
    "xor2_1": "XOR2xp5_ASAP7_75t_R",
    "flop_1": "SDFHx1_ASAP7_75t_R",
    "flop_2": "SDFHx1_ASAP7_75t_R",
}
FUNCTIONS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "aoi22", "oai22", "xor2", "flop")

SPARE = re.compile(r"^spare_group_(\d+)_(.+)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDF")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)|FILL", re.IGNORECASE)
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")

PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
TURNED = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "FN", "FS") + TURNED
BUCKET_UM = 5.0


class CannotRun(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.directions = {}
        self.uses = {}

    def signal_pins(self, direction):
        return [pin for pin, value in self.directions.items()
                if value == direction and self.uses.get(pin) not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin is None and words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                    master.directions[pin] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) > 1:
                    master.uses[pin] = words[1]
    return masters


class Layout:
    """Components, ports and net connections of a DEF, without routing."""

    SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
    SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS",
               "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        self.declared = {}
        try:
            stream = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read DEF {path}: {error.strerror}")
        with stream:
            self.read(stream)
        for section, count in self.declared.items():
            found = {"COMPONENTS": self.components, "PINS": self.ports, "NETS": self.nets}[section]
            if len(found) != count:
                raise CannotRun(f"{path}: {section} declares {count} entries, {len(found)} were read")
        if self.units is None:
            raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS line")

    def fail(self, number, line):
        raise CannotRun(f"{self.path} line {number}: not understood: {line.strip()[:100]}")

    def read(self, stream):
        section = None
        statement = []
        net = None
        state = None
        ended = False
        for number, line in enumerate(stream, 1):
            # Routing of a net, up to its semicolon
            if section == "NETS" and state == "skip":
                if ";" not in line:
                    continue
                words = line.split()
                if words[-1] != ";" or words.count(";") != 1:
                    self.fail(number, line)
                state = None
                net = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section in self.SKIPPED:
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                continue
            # Components and ports
            if section in ("COMPONENTS", "PINS"):
                if not statement and words[0] == "END":
                    if words[1:] != [section]:
                        self.fail(number, line)
                    section = None
                    continue
                if ";" in words[:-1]:
                    self.fail(number, line)
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    self.fail(number, line)
                if section == "COMPONENTS":
                    self.add_component(statement, number, line)
                else:
                    self.add_port(statement, number, line)
                statement = []
                continue
            # Net connections, up to the first plus
            if section == "NETS":
                index = 0
                if net is None:
                    if words[0] == "END":
                        if words[1:] != ["NETS"]:
                            self.fail(number, line)
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2 or words[1] in self.nets:
                        self.fail(number, line)
                    net = words[1]
                    self.nets[net] = []
                    index = 2
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        try:
                            close = words.index(")", index)
                        except ValueError:
                            self.fail(number, line)
                        inside = words[index + 1:close]
                        if len(inside) not in (2, 4) or inside[2:] not in ([], ["+", "SYNTHESIZED"]):
                            self.fail(number, line)
                        self.connect(net, inside[0], inside[1], number, line)
                        index = close + 1
                    elif word == "+":
                        rest = words[index:]
                        if ";" in rest:
                            if rest[-1] != ";" or rest.count(";") != 1:
                                self.fail(number, line)
                            net = None
                        else:
                            state = "skip"
                        break
                    elif word == ";":
                        if index != len(words) - 1:
                            self.fail(number, line)
                        net = None
                        break
                    else:
                        self.fail(number, line)
                continue

            # Top level
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            if keyword in ("COMPONENTS", "PINS", "NETS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit() or keyword in self.declared:
                    self.fail(number, line)
                self.declared[keyword] = int(words[1])
                section = keyword
                continue
            if keyword in self.SKIPPED:
                section = keyword
                continue
            if keyword in self.SINGLE:
                if words[-1] != ";":
                    self.fail(number, line)
                if keyword == "DESIGN":
                    self.design = words[1]
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        self.fail(number, line)
                    self.units = float(words[3])
                continue
            self.fail(number, line)
        if not ended:
            raise CannotRun(f"{self.path}: the file ends before END DESIGN")

    def add_component(self, words, number, line):
        name, master = words[1], words[2]
        if name in self.components:
            self.fail(number, line)
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        index = 3
        while index < len(words) - 1:
            if words[index] != "+":
                self.fail(number, line)
            keyword = words[index + 1]
            if keyword in PLACED:
                place = words[index + 2:index + 7]
                if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                    self.fail(number, line)
                try:
                    x, y = int(place[1]), int(place[2])
                except ValueError:
                    self.fail(number, line)
                status, orient = keyword, place[4]
                index += 7
            else:
                index += 2
                while index < len(words) - 1 and words[index] != "+":
                    index += 1
        self.components[name] = (master, status, x, y, orient)

    def add_port(self, words, number, line):
        name = words[1]
        direction = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION" and words[index - 1] == "+":
                direction = words[index + 1]
        if name in self.ports:
            self.fail(number, line)
        self.ports[name] = direction

    def connect(self, net, instance, pin, number, line):
        if instance == "*":
            self.fail(number, line)
        if instance == "PIN":
            self.nets[net].append((None, pin))
            self.port_net[pin] = net
            return
        key = (instance, pin)
        if key in self.pin_net:
            raise CannotRun(f"{self.path} line {number}: pin {pin} of {instance} is on nets "
                            f"{self.pin_net[key]} and {net}")
        self.pin_net[key] = net
        self.nets[net].append(key)


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.units = layout.units
        for name, (master, *_rest) in layout.components.items():
            if master not in masters:
                raise CannotRun(f"no LEF macro for {master} (component {name})")
            if masters[master].width is None:
                raise CannotRun(f"LEF macro {master} has no SIZE")
        for net, members in layout.nets.items():
            for instance, pin in members:
                if instance is None:
                    if pin not in layout.ports:
                        raise CannotRun(f"net {net} names port {pin}, which PINS does not hold")
                    continue
                if instance not in layout.components:
                    raise CannotRun(f"net {net} names component {instance}, which COMPONENTS does not hold")
                if pin not in masters[layout.components[instance][0]].directions:
                    raise CannotRun(f"net {net} names pin {pin} of {instance}, which "
                                    f"{layout.components[instance][0]} does not have")
        self.root_cache = {}

    def master(self, instance):
        return self.masters[self.layout.components[instance][0]]

    def master_name(self, instance):
        return self.layout.components[instance][0]

    def net_of(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def direction(self, instance, pin):
        if instance is None:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin), "INOUT")
        return self.master(instance).directions.get(pin)

    def drivers(self, net):
        return [member for member in self.layout.nets.get(net, []) if self.direction(*member) == "OUTPUT"]

    def loads(self, net):
        return [member for member in self.layout.nets.get(net, []) if self.direction(*member) == "INPUT"]

    def box(self, instance):
        master, _status, x, y, orient = self.layout.components[instance]
        cell = self.masters[master]
        width, height = cell.width * self.units, cell.height * self.units
        if orient in TURNED:
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, instance):
        left, bottom, right, top = self.box(instance)
        return (left + right) / 2, (bottom + top) / 2

    def group_centre(self, cells):
        boxes = [self.box(instance) for instance in cells.values()]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def um(self, value):
        return value / self.units

    def describe(self, member):
        instance, pin = member
        if instance is None:
            return f"port {pin}"
        return f"{instance} {pin} ({self.master_name(instance)})"

    def trace_back(self, net, through_gates):
        """Port that drives a net through buffers and inverters, with the cells on the way."""
        path = []
        inverted = 0
        for _ in range(64):
            if net is None:
                return None, inverted, path, "unconnected"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                what = "no driver" if not drivers else f"{len(drivers)} drivers"
                return None, inverted, path, f"net {net} has {what}"
            instance, pin = drivers[0]
            if instance is None:
                return pin, inverted, path, None
            master = self.master_name(instance)
            inputs = self.master(instance).signal_pins("INPUT")
            if BUFFER.match(master) or INVERTER.match(master):
                if len(inputs) != 1:
                    return None, inverted, path, f"{instance} ({master}) has {len(inputs)} inputs"
                inverted ^= bool(INVERTER.match(master))
                path.append(instance)
                net = self.net_of(instance, inputs[0])
            elif CLOCK_GATE.match(master) and through_gates:
                path.append(instance)
                net = self.net_of(instance, "CLK")
            elif CLOCK_GATE.match(master):
                return None, inverted, path, f"behind clock gate {instance} ({master})"
            else:
                return None, inverted, path, f"net {net} is driven by {instance} {pin} ({master})"
        return None, inverted, path, f"over 64 cells back from net {net}"

    def clock_root(self, instance):
        """Clock port of a flop through the tree and its clock gates, cached by net."""
        net = self.net_of(instance, "CLK")
        if net not in self.root_cache:
            port, _inverted, _path, _problem = self.trace_back(net, through_gates=True)
            self.root_cache[net] = port
        return self.root_cache[net]

    def tie_of(self, net):
        """The tie cell that drives a net, or why there is none."""
        if net is None:
            return None, "is unconnected"
        drivers = self.drivers(net)
        ties = [member for member in drivers if member[0] is not None and TIE.match(self.master_name(member[0]))]
        if len(drivers) == 1 and ties:
            return ties[0][0], None
        if not drivers:
            return None, f"is not tied: net {net} has no driver"
        others = [self.describe(member) for member in drivers if member not in ties]
        return None, f"is not tied: net {net} is driven by {', '.join(others[:3])}"

    def forward(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net is None or net in seen or depth > 64:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin))
                    continue
                master = self.master_name(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin))
                elif BUFFER.match(master) or INVERTER.match(master):
                    for output in self.master(instance).signal_pins("OUTPUT"):
                        pending.append((self.net_of(instance, output), depth + 1))
        return found


class Report:
    def __init__(self):
        self.lines = []
        self.faults = []
        self.notes = []

    def say(self, text=""):
        self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def read_used(path, groups, report):
    """Spare cells named in the used list, checked against the groups."""
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read used list {path}: {error.strerror}")
    spares = {instance: cell for cells in groups.values() for cell, instance in cells.items()}
    used = set()
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 1:
                raise CannotRun(f"{path} line {number}: one instance name per line, not {line.strip()[:80]}")
            name = words[0]
            if name in used:
                report.note(f"{name} is listed twice in {path}")
            elif name not in spares:
                report.fault(f"{name} is listed as used but is not a spare cell of the layout")
            elif spares[name].startswith("tielo"):
                report.fault(f"{name} is listed as used but is a tie cell")
            used.add(name)
    return used


def group_ties(design, cells):
    """Nets of a group's own tie cells."""
    nets = set()
    for cell in ("tielo_1", "tielo_2"):
        instance = cells.get(cell)
        if instance is None:
            continue
        for pin in design.master(instance).signal_pins("OUTPUT"):
            net = design.net_of(instance, pin)
            if net is not None:
                nets.add(net)
    return nets


def outside_scan(design, net, depth=0):
    """Loads of a flop output that are not on the way to a scan input or scan_out port."""
    found = []
    for instance, pin in design.loads(net):
        if instance is None:
            if not pin.startswith("scan_out["):
                found.append((instance, pin))
            continue
        master = design.master_name(instance)
        if SCAN_FLOP.match(master) and pin == "SI":
            continue
        if (BUFFER.match(master) or INVERTER.match(master)) and depth < 64:
            beyond = [load for output in design.master(instance).signal_pins("OUTPUT")
                      for load in outside_scan(design, design.net_of(instance, output), depth + 1)]
            if not beyond:
                continue
        found.append((instance, pin))
    return found


def rewiring(design, instance, ties, flop):
    """How a spare differs from its untouched state, one phrase per pin."""
    changes = []
    master = design.master(instance)
    inputs = ["D"] if flop else master.signal_pins("INPUT")
    for pin in inputs:
        net = design.net_of(instance, pin)
        if net not in ties:
            changes.append(f"input {pin} on net {net}" if net else f"input {pin} unconnected")
    for pin in master.signal_pins("OUTPUT"):
        net = design.net_of(instance, pin)
        if flop:
            others = outside_scan(design, net)
        else:
            others = [member for member in design.layout.nets.get(net, []) if member != (instance, pin)]
        if others:
            changes.append(f"output {pin} on net {net} to {design.describe(others[0])}"
                           + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
    return changes


def read_groups(design, report):
    groups = collections.defaultdict(dict)
    for name, (master, status, *_place) in design.layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        number, cell = match.groups()
        if len(number) < 2:
            report.fault(f"{name}: group number {number} has fewer than two digits")
        if cell not in CONTENT:
            report.fault(f"{name}: spare_group_{number} holds an unknown cell {cell} ({master})")
            continue
        if master != CONTENT[cell]:
            report.fault(f"{name} is {master}, not {CONTENT[cell]}")
        if status not in PLACED:
            report.fault(f"{name} is not placed")
        groups[int(number)][cell] = name

    for number in sorted(groups):
        missing = [cell for cell in CONTENT if cell not in groups[number]]
        if missing:
            report.fault(f"spare_group_{number:02d} lacks {', '.join(missing)}")
    if groups:
        gaps = sorted(set(range(max(groups) + 1)) - set(groups))
        if gaps:
            report.fault("group numbers skip " + ", ".join(f"spare_group_{number:02d}" for number in gaps))
    return groups


def check_gates(design, groups, report, used=None):
    checked = 0
    for number in sorted(groups):
        own_ties = {groups[number].get(cell) for cell in ("tielo_1", "tielo_2")}
        for cell, instance in sorted(groups[number].items()):
            if cell.startswith(("tielo", "flop")):
                continue
            checked += 1
            if used is not None:
                check_use(design, instance, group_ties(design, groups[number]), instance in used, False, report)
                continue
            master = design.master(instance)
            for pin in master.signal_pins("INPUT"):
                net = design.net_of(instance, pin)
                tie, problem = design.tie_of(net)
                if problem:
                    report.fault(f"{instance} input {pin} {problem}")
                elif tie not in own_ties:
                    report.note(f"{instance} input {pin} is tied from {tie}, outside its group")
            for pin in master.signal_pins("OUTPUT"):
                net = design.net_of(instance, pin)
                others = [member for member in design.layout.nets.get(net, []) if member != (instance, pin)]
                if others:
                    first = design.describe(others[0])
                    report.fault(f"{instance} output {pin} is not open: net {net} has {len(others)} "
                                 f"other pins, first {first}")
    return checked


def check_use(design, instance, ties, listed, flop, report):
    """A listed spare must be rewired and any other left as placed."""
    changes = rewiring(design, instance, ties, flop)
    if listed and not changes:
        pins = "D is" if flop else "inputs are"
        report.fault(f"{instance} is listed as used but is not rewired: its {pins} on its group's tie nets "
                     f"and its output {'drives only the scan chain' if flop else 'is open'}")
    elif not listed and changes:
        report.fault(f"{instance} is rewired but not listed as used: {', '.join(changes[:3])}")
    if not listed:
        return
    master = design.master(instance)
    for pin in ["D"] if flop else master.signal_pins("INPUT"):
        net = design.net_of(instance, pin)
        if net is None or not design.drivers(net):
            report.fault(f"{instance} is listed as used and its input {pin} is "
                         + ("unconnected" if net is None else f"on net {net}, which has no driver"))


def tree_built(design, port):
    """Whether a clock port feeds a buffered tree rather than the flops themselves."""
    loads = design.loads(design.layout.port_net.get(port))
    flops = [instance for instance, pin in loads
             if instance and not SPARE.match(instance) and SCAN_FLOP.match(design.master_name(instance))]
    buffers = [instance for instance, _pin in loads if instance and BUFFER.match(design.master_name(instance))]
    return bool(buffers) and not flops


def check_flops(design, groups, report, used=None):
    """Clock port and depth of each group's flops, after their D, SE and CLK checks."""
    built = {port: tree_built(design, port) for port in (CLOCK_PORT, RING_PORT)}
    report.say("clock trees: " + ", ".join(f"{port} {'built' if done else 'not built'}" for port, done in built.items()))
    clocks = {}
    for number in sorted(groups):
        own_ties = {groups[number].get(cell) for cell in ("tielo_1", "tielo_2")}
        ports = set()
        for cell in ("flop_1", "flop_2"):
            instance = groups[number].get(cell)
            if instance is None:
                continue
            if used is not None:
                check_use(design, instance, group_ties(design, groups[number]), instance in used, True, report)
                tie, problem = None, None
            else:
                tie, problem = design.tie_of(design.net_of(instance, "D"))
            if problem:
                report.fault(f"{instance} D {problem}")
            elif used is None and tie not in own_ties:
                report.note(f"{instance} D is tied from {tie}, outside its group")

            port, inverted, _path, problem = design.trace_back(design.net_of(instance, "SE"), through_gates=False)
            if problem:
                report.fault(f"{instance} SE does not reach {SCAN_ENABLE}: {problem}")
            elif port != SCAN_ENABLE or inverted:
                polarity = "inverted " if inverted else ""
                report.fault(f"{instance} SE is on {polarity}port {port}, not {SCAN_ENABLE}")

            port, inverted, path, problem = design.trace_back(design.net_of(instance, "CLK"), through_gates=False)
            if problem:
                report.fault(f"{instance} CLK does not trace to a clock port: {problem}")
                continue
            if port not in (CLOCK_PORT, RING_PORT):
                report.fault(f"{instance} CLK is on port {port}, not {CLOCK_PORT} or {RING_PORT}")
                continue
            if inverted:
                report.fault(f"{instance} CLK is on inverted {port} after {len(path)} cells")
            if built[port] and not path:
                report.fault(f"{instance} CLK is on the root net of {port}, outside its clock tree")
            ports.add((port, len(path)))
        names = sorted({port for port, _depth in ports})
        if len(names) > 1:
            report.fault(f"spare_group_{number:02d} clocks its flops from both {' and '.join(names)}")
        clocks[number] = ports
    ring = [number for number, ports in clocks.items() if any(port == RING_PORT for port, _depth in ports)]
    if groups and len(ring) != 1:
        listed = ", ".join(f"spare_group_{number:02d}" for number in ring) or "none"
        report.fault(f"{len(ring)} groups clock their flops from {RING_PORT} ({listed}), exactly one must")
    return clocks, ring


def trace_chains(design, report):
    chains = {}
    on_chain = {}
    scan_in = sorted(int(port[8:-1]) for port in design.layout.ports if re.match(r"^scan_in\[\d+\]$", port))
    scan_out = sorted(int(port[9:-1]) for port in design.layout.ports if re.match(r"^scan_out\[\d+\]$", port))
    if scan_in != list(range(CHAINS)) or scan_out != list(range(CHAINS)):
        report.fault(f"scan ports are scan_in{scan_in} and scan_out{scan_out}, not {CHAINS} of each")
    for chain in sorted(set(scan_in) & set(scan_out)):
        flops = []
        end = f"scan_out[{chain}]"
        where = f"scan_in[{chain}]"
        net = design.layout.port_net.get(where)
        while True:
            reached = design.forward(net)
            ports = [pin for instance, pin in reached if instance is None]
            targets = [instance for instance, _pin in reached if instance is not None]
            if ports and ports != [end]:
                report.fault(f"chain {chain} reaches {', '.join(ports)} after {where}")
                break
            if ports and targets:
                report.fault(f"chain {chain} forks after {where} into {end} and {targets[0]}")
                break
            if ports:
                break
            if not targets:
                report.fault(f"chain {chain} is broken after {where}")
                break
            if len(targets) > 1:
                report.fault(f"chain {chain} forks after {where} into {', '.join(targets[:3])}")
                break
            flop = targets[0]
            if flop in on_chain:
                report.fault(f"chain {chain} reaches {flop} again, already on chain {on_chain[flop]}")
                break
            on_chain[flop] = chain
            flops.append(flop)
            where = flop
            net = design.net_of(flop, "QN")
        chains[chain] = flops
    return chains, on_chain


def worst_reach(design, logic, spares):
    """Worst distance from any logic cell to its nearest spare, by buckets of cells."""
    bucket = BUCKET_UM * design.units
    buckets = collections.defaultdict(list)
    for name, (x, y) in logic:
        buckets[(int(x // bucket), int(y // bucket))].append((x, y, name))
    worst = (-1.0, None, None)
    for (column, row), cells in buckets.items():
        left, right = column * bucket, (column + 1) * bucket
        bottom, top = row * bucket, (row + 1) * bucket
        bound = min(max(abs(x - left), abs(x - right)) + max(abs(y - bottom), abs(y - top))
                    for x, y, _name in spares)
        near = [spare for spare in spares
                if max(0, left - spare[0], spare[0] - right) + max(0, bottom - spare[1], spare[1] - top) <= bound]
        for x, y, name in cells:
            distance, nearest = min((abs(x - sx) + abs(y - sy), spare_name) for sx, sy, spare_name in near)
            if distance > worst[0]:
                worst = (distance, name, nearest)
    return worst


def check_reach(design, groups, report, used=None):
    physical = 0
    macros = 0
    unplaced = []
    logic = []
    for name, (master, status, *_place) in design.layout.components.items():
        cell = design.masters[master]
        if cell.kind.startswith(("BLOCK", "PAD", "RING", "COVER")):
            macros += 1
            continue
        if PHYSICAL.search(master) or any(kind in cell.kind for kind in PHYSICAL_CLASSES):
            physical += 1
            continue
        if SPARE.match(name):
            continue
        if status not in PLACED:
            unplaced.append(name)
            continue
        logic.append((name, design.centre(name)))
    if unplaced:
        report.fault(f"{len(unplaced)} logic cells are not placed, first {unplaced[0]}")
    report.say(f"{len(logic)} logic cells measured, {macros} macros and {physical} physical cells left out")
    if not logic:
        report.fault("no placed logic cells to measure")
        return

    report.say()
    if used is None:
        report.say(f"{'function':9s} {'spares':>6s} {'worst um':>9s}  {'logic cell (x, y um)':58s} nearest spare")
    else:
        report.say(f"{'function':9s} {'used':>4s} {'left':>6s} {'worst um':>9s}  {'logic cell (x, y um)':58s} nearest unused spare")
    for function in FUNCTIONS:
        spares = []
        taken = 0
        for number in sorted(groups):
            for cell, instance in groups[number].items():
                if cell.rsplit("_", 1)[0] != function:
                    continue
                if used is not None and instance in used:
                    taken += 1
                    continue
                x, y = design.centre(instance)
                spares.append((x, y, instance))
        counts = f"{0:6d}" if used is None else f"{taken:4d} {0:6d}"
        if not spares:
            report.say(f"{function:9s} {counts} {'-':>9s}  no {'' if used is None else 'unused '}spare of this function")
            report.fault(f"{function}: no {'' if used is None else 'unused '}spare cell of this function")
            continue
        distance, name, nearest = worst_reach(design, logic, spares)
        x, y = design.centre(name)
        cell = f"{name} ({design.um(x):.2f}, {design.um(y):.2f})"
        counts = f"{len(spares):6d}" if used is None else f"{taken:4d} {len(spares):6d}"
        report.say(f"{function:9s} {counts} {design.um(distance):9.2f}  {cell:58s} {nearest}")
        if design.um(distance) > LIMIT_UM:
            # Spares that an ECO has used leave holes by design: the reach
            # left is reported, and the limit binds a layout before its ECOs.
            kind = function if used is None else f"unused {function}"
            text = (f"{function}: logic cell {name} at ({design.um(x):.2f}, {design.um(y):.2f}) is "
                    f"{design.um(distance):.2f} um from the nearest {kind} spare, over {LIMIT_UM:g} um")
            if used is None:
                report.fault(text)
            else:
                report.say(f"note: {text}")


def group_table(design, groups, clocks, on_chain, report):
    report.say(f"{'group':15s} {'x um':>8s} {'y um':>8s}  {'cells':>5s}  {'clock:cells':12s} {'flop_1':>7s} {'flop_2':>7s}  content")
    for number in sorted(groups):
        cells = groups[number]
        x, y = design.group_centre(cells)
        counts = collections.Counter(cell.rsplit("_", 1)[0] for cell in cells)
        content = ", ".join(f"{function} {counts[function]}" for function in ("tielo",) + FUNCTIONS if counts[function])
        ports = sorted(clocks.get(number, ()))
        clock = "/".join(f"{port}:{depth}" for port, depth in ports) or "-"
        chain = []
        for cell in ("flop_1", "flop_2"):
            instance = cells.get(cell)
            chain.append(f"chain {on_chain[instance]}" if instance in on_chain else "none")
        report.say(f"spare_group_{number:02d}  {design.um(x):8.2f} {design.um(y):8.2f}  "
                   f"{len(cells):5d}  {clock:12s} {chain[0]:>7s} {chain[1]:>7s}  {content}")


def used_table(design, groups, used, report):
    cells = {instance: cell for members in groups.values() for cell, instance in members.items()}
    listed = sorted(name for name in used if name in cells and not cells[name].startswith("tielo"))
    report.say(f"Used spares: {len(listed)}")
    if not listed:
        return
    report.say(f"{'spare':26s} {'cell':22s} {'x um':>8s} {'y um':>8s}  pins")
    for instance in listed:
        master = design.master(instance)
        x, y = design.centre(instance)
        if cells[instance].startswith("flop"):
            pins = ["D", "QN"]
        else:
            pins = master.signal_pins("INPUT") + master.signal_pins("OUTPUT")
        wiring = []
        for pin in pins:
            net = design.net_of(instance, pin)
            if master.directions.get(pin) == "OUTPUT" and net is not None:
                loads = len(design.loads(net))
                wiring.append(f"{pin} {net} ({loads} load{'s' * (loads != 1)})")
            else:
                wiring.append(f"{pin} {net or '-'}")
        report.say(f"{instance:26s} {design.master_name(instance):22s} {design.um(x):8.2f} {design.um(y):8.2f}  "
                   + ", ".join(wiring))


def ring_node(design, groups, ring, chains, report):
    """Distance from the ring group to the centre of the ring_clk flops."""
    places = [design.centre(flop) for flop in chains.get(RING_CHAIN, []) if not SPARE.match(flop)]
    if not places or len(ring) != 1:
        return
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    distances = {}
    for number, cells in groups.items():
        group_x, group_y = design.group_centre(cells)
        distances[number] = abs(group_x - x) + abs(group_y - y)
    nearest = min(distances, key=distances.get)
    report.say(f"ring node: {len(places)} {RING_PORT} flops centred at ({design.um(x):.2f}, {design.um(y):.2f}), "
               f"spare_group_{ring[0]:02d} {design.um(distances[ring[0]]):.2f} um from it")
    if nearest != ring[0]:
        report.note(f"spare_group_{nearest:02d} is nearer the ring node "
                    f"({design.um(distances[nearest]):.2f} um) than the ring group spare_group_{ring[0]:02d}")


def check_chains(design, groups, chains, on_chain, report):
    report.say(f"{'chain':5s} {'clock':9s} {'flops':>6s} {'spares':>6s}")
    for chain, flops in sorted(chains.items()):
        expected = RING_PORT if chain == RING_CHAIN else CLOCK_PORT
        roots = collections.Counter(design.clock_root(flop) for flop in flops)
        spares = sum(1 for flop in flops if SPARE.match(flop))
        clock = ", ".join(f"{root} {count}" if len(roots) > 1 else str(root) for root, count in roots.items()) or "-"
        report.say(f"{chain:<5d} {clock:9s} {len(flops):6d} {spares:6d}")
        strays = [flop for flop in flops if design.clock_root(flop) != expected]
        if strays:
            report.fault(f"chain {chain} holds {len(strays)} flop{'s' * (len(strays) > 1)} not clocked from "
                         f"{expected}, first {strays[0]}")

    clock_chains = [len(flops) for chain, flops in chains.items() if chain != RING_CHAIN]
    if clock_chains:
        spread = max(clock_chains) - min(clock_chains)
        report.say(f"{CLOCK_PORT} chains hold {min(clock_chains)} to {max(clock_chains)} flops, "
                   f"a spread of {spread} (limit 1)")
        if spread > 1:
            report.fault(f"{CLOCK_PORT} chains differ by {spread} flops ({min(clock_chains)} to "
                         f"{max(clock_chains)}), over 1")

    for number in sorted(groups):
        for cell in ("flop_1", "flop_2"):
            instance = groups[number].get(cell)
            if instance is None:
                continue
            if instance not in on_chain:
                report.fault(f"{instance} is on no scan chain")


def run(args, report):
    masters = read_lefs(args.lef)
    layout = Layout(args.def_file)
    design = Design(layout, masters)
    report.say(f"Spare cells of {args.def_file}")
    report.say(f"design {layout.design}, {len(layout.components)} components, {len(layout.nets)} nets, "
               f"{len(masters)} LEF macros from {len(args.lef)} files")

    groups = read_groups(design, report)
    cells = sum(len(cells) for cells in groups.values())
    report.say(f"{len(groups)} spare groups, {cells} spare cells ({len(CONTENT)} per group)")
    if not groups:
        report.fault(f"no spare groups in {args.def_file}")

    used = None
    if args.used:
        used = read_used(args.used, groups, report)
        report.say(f"{len(used)} spare cells listed as used in {args.used}")

    gates = check_gates(design, groups, report, used)
    clocks, ring = check_flops(design, groups, report, used)
    chains, on_chain = trace_chains(design, report)
    flops = sum(1 for cells in groups.values() for cell in cells if cell.startswith("flop"))
    report.say(f"{gates} spare gates and {flops} spare flops checked, ring group "
               + (", ".join(f"spare_group_{number:02d}" for number in ring) or "none"))

    if groups:
        report.say()
        group_table(design, groups, clocks, on_chain, report)
    if used is not None:
        report.say()
        used_table(design, groups, used, report)
    report.say()
    scope = " by its unused spares" if used is not None else ""
    report.say(f"Reach of each function{scope}, limit {LIMIT_UM:g} um (Manhattan, between cell centres)")
    if groups:
        check_reach(design, groups, report, used)
    else:
        report.say("not measured: the layout has no spare cells")
    report.say()
    report.say("Scan chains")
    check_chains(design, groups, chains, on_chain, report)
    if groups:
        ring_node(design, groups, ring, chains, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--used", help="spare cells that a metal fix uses, one name a line")
    args = parser.parse_args()

    report = Report()
    status = 0
    try:
        run(args, report)
        report.say()
        for note in report.notes:
            report.say(f"note: {note}")
        for fault in report.faults:
            report.say(f"fault: {fault}")
        if report.faults:
            report.say(f"SPARES FAIL: {len(report.faults)} faults")
            status = 1
        else:
            report.say("SPARES PASS")
    except CannotRun as error:
        for fault in report.faults:
            report.say(f"fault: {fault}")
        report.say(f"SPARES FAIL: the check cannot run: {error}")
        status = 2

    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"SPARES FAIL: cannot write {args.report}: {error.strerror}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
