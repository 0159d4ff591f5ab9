#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists of one design.

Pairs the nets of the old and the new netlist by function. Both netlists are
simulated over the same 49,152 random vectors on ports, register outputs and
macro outputs (registers pair by name), a third of them sparse or dense, and nets with equal results are
taken as one net, or as a net and its complement at the cost of an
inverter. A register whose input cone reaches a new register counts as
changed even where the vectors show no difference.

Writes what the layout must change: the registers that the new netlist
adds, and for each register whose input changed either a copy of its new
cone, cut at nets that the 1.0 layout still has, or a two-way select in
front of its old input where that is smaller. A wrong pairing cannot pass
unseen, because the patched layout is proved against the new netlist by the
equivalence check.

    eco_cones.py OLD.v NEW.v --layout-netlist LAYOUT.v --lef LEF... --liberty LIB...
        --out PATCH.json --tcl PATCH.tcl --report PATCH.txt
"""

import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|fakeregfile)")
CONSTANTS = {"1'b0": "const0", "1'b1": "const1", "1'h0": "const0", "1'h1": "const1"}
WIDTH = 49152
MASK = (1 << WIDTH) - 1

# A net that the vectors set to one value nearly everywhere (a wide decode,
# a counter's terminal count) pairs with no old net: its gate is copied and
# the walk goes on behind it.
MINIMUM_ONES = 256
EXHAUSTIVE_INPUTS = 15


def read_directions(lef_files):
    directions = {}
    for name in lef_files:
        cell = pin = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return directions


def read_functions(liberty_files):
    """Output functions of combinational cells as Python expressions."""
    functions = {}
    for name in liberty_files:
        opener = gzip.open if name.endswith(".gz") else open
        text = opener(name, "rt").read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, cell_match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell_match.end():end]
            outputs = {}
            for chunk in re.split(r"\bpin\s*\(", body)[1:]:
                pin = re.match(r"\s*\"?(\w+)", chunk).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function and re.search(r"direction\s*:\s*output", chunk):
                    outputs[pin] = (to_python(function.group(1)), " ".join(function.group(1).split()))
            functions[cell_match.group(1)] = outputs
    return functions


def to_python(expression):
    expression = {"1": "M", "0": "0"}.get(expression.strip(), expression)
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['M']", "M")
    return compile(expression.strip(), "<liberty>", "eval")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return CONSTANTS.get(net, net)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2: text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = head
            else:
                ports[rest] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            raise SystemExit(f"eco_cones.py: {path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_cones.py: {path}: cannot read: {statement[:120]}")
        cell, name, pins_text = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins_text):
            nets = [normal_net(net) for net in split_nets(pin_match.group(2)) if net]
            if len(nets) == 1:
                pins[pin_match.group(1)] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin_match.group(1)}[{len(nets) - 1 - index}]"] = net
        instances[name] = (cell, pins)
    return ports, instances


# Vectors by density of ones: 32,768 uniform, then 16,384 sparse or dense,
# so that wide compares (two fields equal, a counter at its top value),
# which uniform vectors never make true, are exercised too. A sparse word is
# the AND of uniform words, a dense one their OR.
UNIFORM = 32768
BIASED = [(4096, "and", 5), (4096, "or", 5), (4096, "and", 2), (4096, "or", 2)]


def source_word(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = random.Random(digest)
    word = generator.getrandbits(UNIFORM)
    position = UNIFORM
    for count, kind, terms in BIASED:
        part = generator.getrandbits(count)
        for _ in range(terms - 1):
            other = generator.getrandbits(count)
            part = part & other if kind == "and" else part | other
        word |= part << position
        position += count
    return word


class Design:
    def __init__(self, path, directions, functions, seed):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise SystemExit(f"eco_cones.py: no LEF for cell {cell}")
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    raise SystemExit(f"eco_cones.py: cell {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones.py: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {"const0": 0, "const1": MASK}
        self.seed = seed
        self.overrides = {}
        for net in self.driver:
            self.evaluate(net)

    def source_key(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f"reg:{name}:{pin}"
        return ("port:" if self.ports.get(net) == "input" else "undriven:") + net

    def source(self, key):
        return self.overrides[key] if key in self.overrides else source_word(key, self.seed)

    def support(self, nets):
        """Source keys (ports, register and macro outputs) behind these nets."""
        keys = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in ("const0", "const1"):
                continue
            seen.add(net)
            if net not in self.driver or self.is_sequential(self.driver[net][0]):
                keys.add(self.source_key(net))
                continue
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if not self.is_output(cell, p))
        return keys

    def cofactor(self, nets, lanes):
        """A copy simulated with the support of these nets held, vector by
        vector, at the values of the given vectors, so that they keep the
        values they had there on every vector."""
        chosen = [index for index in range(WIDTH) if lanes >> index & 1]
        copy = object.__new__(Design)
        copy.__dict__.update(self.__dict__)
        copy.value = {"const0": 0, "const1": MASK}
        copy.overrides = {}
        for key in self.support(nets):
            word = self.source(key)
            bits = [(word >> chosen[index % len(chosen)]) & 1 for index in range(WIDTH)]
            copy.overrides[key] = int("".join(str(bit) for bit in reversed(bits)), 2)
        return copy

    def direction(self, cell, pin):
        cell_pins = self.directions[cell]
        return cell_pins.get(pin, cell_pins.get(pin.split("[", 1)[0]))

    def is_output(self, cell, pin):
        return self.direction(cell, pin) == "OUTPUT"

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def shape(self, net):
        """A name for a net's logic that ignores drive strength, threshold
        voltage and buffers: equal shapes are equal functions."""
        if not hasattr(self, "shapes"):
            self.shapes = {"const0": "const0", "const1": "const1"}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            if current not in self.driver or self.is_sequential(self.driver[current][0]):
                self.shapes[current] = self.source_key(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = sorted((p, n) for p, n in pins.items() if not self.is_output(cell, p))
            missing = [n for _, n in inputs if n not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            text = self.functions[cell][pin][1]
            if text == "A" and len(inputs) == 1:
                self.shapes[current] = self.shapes[inputs[0][1]]
            else:
                key = text + "|" + ",".join(f"{p}={self.shapes[n]}" for p, n in inputs)
                self.shapes[current] = "gate:" + hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.shapes[net]

    def fanout_nets(self, sources):
        """Nets that the outputs of the given registers reach through gates."""
        nets = set()
        stack = []
        for name in sources:
            cell, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if self.is_output(cell, pin))
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for load, pin in self.loads.get(net, []):
                if self.is_sequential(load):
                    continue
                cell, pins = self.instances[load]
                stack.extend(n for p, n in pins.items() if self.is_output(cell, p))
        return nets

    def fanout_registers(self, sources):
        """Registers whose input cones reach the outputs of the given ones."""
        found = set()
        stack = []
        for name in sources:
            cell, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if self.is_output(cell, pin))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.is_sequential(load):
                    found.add(load)
                    continue
                cell, pins = self.instances[load]
                stack.extend(n for p, n in pins.items() if self.is_output(cell, p))
        return found

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.source(self.source_key(current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            if self.is_sequential(name):
                self.value[current] = self.source(f"reg:{name}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.is_output(cell, p)}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones.py: no function for {cell}/{pin}")
            values = {p: self.value[n] for p, n in inputs.items()}
            self.value[current] = eval(function[0], {"M": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.value[net]


def pin_words(spec):
    """A pin's source as a Tcl list: kind and arguments."""
    if "new_net" in spec:
        return ["new", spec["new_net"]]
    if "old_driver" in spec:
        return ["old", spec["old_driver"], spec["pin"], spec["old_net"]]
    if "register" in spec:
        return ["register", spec["register"], spec["pin"]]
    if "register_input" in spec:
        return ["input", spec["register_input"], spec["pin"]]
    if "port" in spec:
        return ["port", spec["port"]]
    if "const" in spec:
        return ["const", str(spec["const"])]
    raise SystemExit(f"eco_cones.py: cannot write pin {spec}")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, cells, rewired):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py; do not edit\n")
        handle.write("set eco_cells {\n")
        for cell in cells:
            pins = " ".join("{" + " ".join(tcl_word(word) for word in [pin] + pin_words(spec)) + "}"
                            for pin, spec in sorted(cell["pins"].items()))
            handle.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {int(cell['register'])} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for item in rewired:
            words = " ".join(tcl_word(word) for word in [item["instance"], item["pin"]] + pin_words(item["to"]))
            handle.write(f"  {{{words}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--layout-netlist", required=True, help="the 1.0 layout's netlist, whose nets the patch uses")
    parser.add_argument("--tcl", help="the patch as Tcl lists for the layout script")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    synthesized = Design(args.old, directions, functions, args.seed)
    new = Design(args.new, directions, functions, args.seed)

    # Partners come from the 1.0 layout's own netlist. Its repair kept
    # instance and net names but moved loads and inverted some nets, so a
    # name of the synthesized netlist does not name the same function there.
    old = Design(args.layout_netlist, directions, functions, args.seed)
    old_by_value = collections.defaultdict(list)
    for net in old.driver:
        name, _ = old.driver[net]
        if not old.is_sequential(name):
            old_by_value[old.value[net]].append(net)
    for net in old.ports:
        if old.ports[net] == "input":
            old.evaluate(net)
            old_by_value[old.value[net]].append(net)

    # Registers: added, and changed against 1.0's synthesized netlist
    old_registers = {n for n in synthesized.instances if synthesized.is_sequential(n)}
    new_registers = {n for n in new.instances if new.is_sequential(n)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"eco_cones.py: registers removed by the new RTL are not handled: {removed[:5]}")
    reaches_new = new.fanout_registers(added)
    changed = []
    for name in sorted(new_registers & old_registers):
        new_cell, new_pins = new.instances[name]
        old_cell, old_pins = synthesized.instances[name]
        for pin, net in new_pins.items():
            if new.is_output(new_cell, pin):
                continue
            if pin not in old_pins or synthesized.evaluate(old_pins[pin]) != new.evaluate(net) or name in reaches_new:
                changed.append(name)
                break

    # New gates: back from the inputs of added and changed registers to nets
    # that the old netlist has
    # A net behind a new register has no partner, whatever the vectors show
    behind_new = new.fanout_nets(added)

    # Equal vectors only propose a partner. It is taken if both nets have
    # the same shape, or if their functions agree on every assignment of
    # their inputs, for up to 15 inputs; else the gate is copied. Vectors
    # alone once paired nets that differ only when a 10-bit wait count is
    # full and everything else is 0.
    exhaustive = [sum(1 << lane for lane in range(WIDTH) if lane >> bit & 1) for bit in range(EXHAUSTIVE_INPUTS)]

    def proved(new_net, old_net, invert):
        if not invert and new.shape(new_net) == old.shape(old_net):
            return True
        keys = sorted(new.support([new_net]) | old.support([old_net]))
        if len(keys) > EXHAUSTIVE_INPUTS:
            return False
        overrides = {key: exhaustive[index] for index, key in enumerate(keys)}
        words = []
        for design, net in ((new, new_net), (old, old_net)):
            copy = object.__new__(Design)
            copy.__dict__.update(design.__dict__)
            copy.value = {"const0": 0, "const1": MASK}
            copy.overrides = overrides
            words.append(copy.evaluate(net))
        return words[0] == words[1] ^ (MASK if invert else 0)

    partners = {}

    def partner(net):
        if net not in partners:
            partners[net] = find_partner(net)
        found = partners[net]
        return dict(found) if found is not None else None

    def find_partner(net):
        if net in ("const0", "const1"):
            return {"const": int(net == "const1")}
        if net in behind_new:
            return None
        value = new.evaluate(net)
        if net in new.driver:
            name, pin = new.driver[net]
            if new.is_sequential(name):
                if name in old_registers:
                    return {"register": name, "pin": pin}
                return {"new_net": net}
        elif new.ports.get(net) == "input":
            return {"port": net}
        if not MINIMUM_ONES <= bin(value).count("1") <= WIDTH - MINIMUM_ONES:
            return None
        for word, invert in ((value, False), (value ^ MASK, True)):
            candidates = sorted(old_by_value.get(word, []), key=lambda old_net: old.shape(old_net) != new.shape(net))
            for old_net in candidates[:8]:
                if not proved(net, old_net, invert):
                    continue
                if old_net in old.driver:
                    driver, pin = old.driver[old_net]
                    found = {"old_driver": driver, "pin": pin, "old_net": old_net}
                else:
                    found = {"port": old_net}
                if invert:
                    found["invert"] = True
                return found
        return None

    new_gates = set()
    seen = set()
    stack = []
    for name in added + changed:
        cell, pins = new.instances[name]
        stack.extend(net for pin, net in pins.items() if not new.is_output(cell, pin))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if partner(net) is not None:
            continue
        if net not in new.driver:
            raise SystemExit(f"eco_cones.py: net {net} has no driver and no partner")
        gate, _ = new.driver[net]
        if gate in new_gates:
            continue
        new_gates.add(gate)
        cell, pins = new.instances[gate]
        stack.extend(n for p, n in pins.items() if not new.is_output(cell, p))

    def connection(net):
        found = partner(net)
        return found if found is not None else {"new_net": net}

    def cone_gates(nets):
        """New gates that a copy of these nets needs, cut at partners."""
        gates = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if partner(net) is not None or net not in new.driver:
                continue
            gate, _ = new.driver[net]
            if new.is_sequential(gate) or gate in gates:
                continue
            gates.add(gate)
            cell, pins = new.instances[gate]
            stack.extend(n for p, n in pins.items() if not new.is_output(cell, p))
        return gates

    def cone_nets(net):
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if current not in new.driver:
                continue
            gate, _ = new.driver[current]
            if new.is_sequential(gate):
                continue
            cell, pins = new.instances[gate]
            stack.extend(n for p, n in pins.items() if not new.is_output(cell, p))
        return nets

    # Select patch
    # Where a changed register's new input equals its old input except
    # under a select (an AND of up to three existing nets), the register
    # keeps its old input behind a two-way select, and only the select's and
    # the data net's cones are copied. Registers are grouped by select. The
    # full copy is kept where it is smaller.
    def cheapest(nets):
        return min(nets, key=lambda net: (len(cone_gates([net])), net))

    def find_select(lanes, candidates):
        terms = []
        value = MASK
        for _ in range(3):
            best = None
            for net in candidates:
                word = new.evaluate(net)
                if lanes & ~word & MASK or word == MASK or net in terms:
                    continue
                ones = bin(value & word).count("1")
                if best is None or ones < best[0]:
                    best = (ones, [net])
                elif ones == best[0]:
                    best[1].append(net)
            if best is None or (terms and best[0] == bin(value).count("1")):
                break
            chosen = cheapest(best[1])
            terms.append(chosen)
            value &= new.value[chosen]
            if value == lanes:
                break
        return terms, value

    def find_data(held, target_net, candidates):
        """The data under the select: a constant, a net, its complement, or
        an AND of two nets or their complements, as held on every vector."""
        target = held.evaluate(target_net)
        for constant, word in (("const0", 0), ("const1", MASK)):
            if word == target:
                return {"kind": constant}
        options = []
        for invert in (False, True):
            matches = [net for net in candidates if held.evaluate(net) ^ (MASK if invert else 0) == target]
            if matches:
                net = cheapest(matches)
                options.append((len(cone_gates([net])) + invert, {"kind": "net", "nets": [net], "invert": [invert]}))
        words = []
        for net in candidates:
            word = held.evaluate(net)
            if word & target == target:
                words.append((net, False, word))
            if (word ^ MASK) & target == target:
                words.append((net, True, word ^ MASK))
        pairs = []
        for first in range(len(words)):
            for second in range(first + 1, len(words)):
                if words[first][2] & words[second][2] == target:
                    pairs.append((words[first], words[second]))
        if pairs:
            cost = lambda pair: len(cone_gates([pair[0][0], pair[1][0]])) + pair[0][1] + pair[1][1] + 1
            best = min(pairs, key=lambda pair: (cost(pair), pair[0][0], pair[1][0]))
            options.append((cost(best), {"kind": "and", "nets": [best[0][0], best[1][0]],
                                         "invert": [best[0][1], best[1][1]]}))
        if not options:
            return None
        return min(options, key=lambda option: (option[0], option[1]["kind"]))[1]

    register_inputs = {}
    for name in changed:
        cell, pins = new.instances[name]
        old_cell, old_pins = old.instances[name]
        if set(p for p in pins if not new.is_output(cell, p)) == {"CLK", "D"}:
            register_inputs[name] = (pins["D"], old_pins["D"])
    groups = []
    pending = sorted(register_inputs) if len(register_inputs) == len(changed) else []
    while pending:
        lanes = 0
        for name in pending:
            new_d, old_d = register_inputs[name]
            lanes |= new.evaluate(new_d) ^ old.evaluate(old_d)
        if not lanes:
            break
        # Candidates come from the new input cones alone: a select seen on few
        # vectors would match unrelated nets elsewhere by chance.
        cones = {name: cone_nets(register_inputs[name][0]) for name in pending}
        terms, select_value = find_select(lanes, sorted(set().union(*cones.values())))
        held = new.cofactor(terms, select_value)
        if any(held.evaluate(net) != MASK for net in terms):
            raise SystemExit("eco_cones.py: the held copy does not hold the select")
        members = {}
        for name in pending:
            data = find_data(held, register_inputs[name][0], sorted(cones[name] - {register_inputs[name][0]}))
            if data is not None:
                members[name] = data
        sys.stderr.write(f"select attempt: terms {terms}, {bin(select_value).count('1')} vectors for "
                         f"{bin(lanes).count('1')} changed, {len(members)} of {len(pending)} registers\n")
        if not members:
            break
        groups.append({"terms": terms, "members": members})
        pending = [name for name in pending if name not in members]
    full_copy = cone_gates([inputs[0] for inputs in register_inputs.values()]) if register_inputs else set()
    selects = {}
    if groups and not pending:
        nets = [net for group in groups for net in group["terms"]]
        nets += [net for group in groups for data in group["members"].values() for net in data.get("nets", [])]
        patch_gates = cone_gates(nets)
        extra = sum(2 + sum(1 + (data["kind"] == "and") + sum(data.get("invert", [])) for data in group["members"].values())
                    for group in groups)
        if len(patch_gates) + extra < len(full_copy):
            added_inputs = []
            for name in added:
                cell, pins = new.instances[name]
                added_inputs.extend(net for pin, net in pins.items() if not new.is_output(cell, pin))
            keep = cone_gates(added_inputs)
            new_gates.intersection_update(keep)
            new_gates.update(patch_gates)
            selects = {"groups": groups, "gates": len(patch_gates) + extra}

    def connection(net):
        found = partner(net)
        return found if found is not None else {"new_net": net}

    cells = []
    for name in sorted(new_gates) + added:
        cell, pins = new.instances[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if new.is_output(cell, pin):
                connections[pin] = {"new_net": net}
            else:
                connections[pin] = connection(net)
        cells.append({"name": name, "master": cell, "register": name in added, "pins": connections})
    rewired = []
    and_masters = {1: "BUFx2_ASAP7_75t_R", 2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R"}
    and_pins = ["A", "B", "C"]
    for group_index, group in enumerate(selects.get("groups", [])):
        prefix = f"select{group_index}"
        terms = group["terms"]
        pins = {"Y": {"new_net": f"{prefix}_on"}}
        if len(terms) == 1:
            pins["A"] = connection(terms[0])
        else:
            pins.update({and_pins[index]: connection(net) for index, net in enumerate(terms)})
        cells.append({"name": f"{prefix}_and", "master": and_masters[len(terms)], "register": False, "pins": pins})
        cells.append({"name": f"{prefix}_inverter", "master": "INVx1_ASAP7_75t_R", "register": False,
                      "pins": {"A": {"new_net": f"{prefix}_on"}, "Y": {"new_net": f"{prefix}_off"}}})
        for index, (name, data) in enumerate(sorted(group["members"].items())):
            inputs = []
            for term, (net, invert) in enumerate(zip(data.get("nets", []), data.get("invert", []))):
                pin = connection(net)
                if invert:
                    cells.append({"name": f"{prefix}_data{index}_inverter{term}", "master": "INVx1_ASAP7_75t_R",
                                  "register": False, "pins": {"A": pin, "Y": {"new_net": f"{prefix}_data{index}_n{term}"}}})
                    pin = {"new_net": f"{prefix}_data{index}_n{term}"}
                inputs.append(pin)
            if data["kind"] in ("const0", "const1"):
                data_pin = {"const": int(data["kind"] == "const1")}
            elif data["kind"] == "net":
                data_pin = inputs[0]
            else:
                cells.append({"name": f"{prefix}_data{index}_and", "master": "AND2x2_ASAP7_75t_R", "register": False,
                              "pins": {"A": inputs[0], "B": inputs[1], "Y": {"new_net": f"{prefix}_data{index}"}}})
                data_pin = {"new_net": f"{prefix}_data{index}"}
            if data["kind"] == "const0":
                cells.append({"name": f"{prefix}_mux{index}", "master": "AND2x2_ASAP7_75t_R", "register": False,
                              "pins": {"A": {"new_net": f"{prefix}_off"}, "B": {"register_input": name, "pin": "D"},
                                       "Y": {"new_net": f"{prefix}_mux{index}_y"}}})
                rewired.append({"instance": name, "pin": "D", "to": {"new_net": f"{prefix}_mux{index}_y"}})
                continue
            if data["kind"] == "const1":
                cells.append({"name": f"{prefix}_mux{index}", "master": "OR2x2_ASAP7_75t_R", "register": False,
                              "pins": {"A": {"new_net": f"{prefix}_on"}, "B": {"register_input": name, "pin": "D"},
                                       "Y": {"new_net": f"{prefix}_mux{index}_y"}}})
                rewired.append({"instance": name, "pin": "D", "to": {"new_net": f"{prefix}_mux{index}_y"}})
                continue
            cells.append({"name": f"{prefix}_mux{index}", "master": "AO22x1_ASAP7_75t_R", "register": False,
                          "pins": {"A1": {"new_net": f"{prefix}_on"}, "A2": data_pin,
                                   "B1": {"new_net": f"{prefix}_off"}, "B2": {"register_input": name, "pin": "D"},
                                   "Y": {"new_net": f"{prefix}_mux{index}_y"}}})
            rewired.append({"instance": name, "pin": "D", "to": {"new_net": f"{prefix}_mux{index}_y"}})
    for name in ([] if selects else changed):
        cell, pins = new.instances[name]
        old_cell, old_pins = old.instances[name]
        for pin, net in sorted(pins.items()):
            if new.is_output(cell, pin):
                continue
            if pin not in old_pins or old.evaluate(old_pins[pin]) != new.evaluate(net) or net in behind_new:
                rewired.append({"instance": name, "pin": pin, "to": connection(net)})

    # Complement partners get one inverter each
    inverters = {}
    for cell in cells:
        for pin, spec in cell["pins"].items():
            if spec.pop("invert", False):
                key = json.dumps(spec, sort_keys=True)
                if key not in inverters:
                    inverters[key] = {"name": f"partner_inverter{len(inverters)}", "master": "INVx1_ASAP7_75t_R",
                                      "register": False,
                                      "pins": {"A": dict(spec), "Y": {"new_net": f"partner_inverter{len(inverters)}_y"}}}
                cell["pins"][pin] = {"new_net": inverters[key]["pins"]["Y"]["new_net"]}
    cells.extend(inverters.values())

    patch = {"old": args.old, "new": args.new, "added_registers": added, "changed_registers": changed,
             "select_groups": [{"terms": g["terms"], "registers": sorted(g["members"])} for g in selects.get("groups", [])],
             "cells": cells, "rewired": rewired}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)

    if args.tcl:
        write_tcl(args.tcl, cells, rewired)

    counts = collections.Counter(new.instances[g][0] for g in new_gates)
    lines = [
        f"1.0 synthesized netlist: {len(synthesized.instances)} cells, {len(old_registers)} registers",
        f"1.0 layout netlist: {len(old.instances)} cells",
        f"new netlist: {len(new.instances)} cells, {len(new_registers)} registers",
        f"registers added {len(added)}, changed {len(changed)}; new gates {len(new_gates)}"
        f" and {len(cells) - len(new_gates) - len(added)} select cells; rewired pins {len(rewired)}",
        f"select groups: {[(g['terms'], len(g['members'])) for g in selects.get('groups', [])]}"
        f" (a full copy of the changed cones needs {len(full_copy)} gates)",
        "new gates by cell: " + ", ".join(f"{c} {n}" for c, n in counts.most_common()),
        "changed registers: " + " ".join(changed[:200]),
        "added registers: " + " ".join(added),
    ]
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
