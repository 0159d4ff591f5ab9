#!/usr/bin/env python3
"""Nets of the 2.0 layout netlist that ECO 2 connects to.

ECO 2 changes two things in the renumbering engine (rtl/mle_renumber.sv):
the pass-control state phase_q goes to waiting whenever the live count of
the source quarter is zero, and the request to stage 0 (op_request) is
gated by the same count. In the layout netlist this needs

  - the data input net of each phase_q register, and whether the register
    holds the state or its complement (read from reset, which loads
    PHASE_WAIT = 0);
  - a net that carries the count's test, active = (quarter_count_q[quarter_q
    - 1] != 0), or its complement;
  - a net that carries op_request = ~hold_q & ((phase_q == SCAN &
    ~issued_q[8]) | phase_q == REWRITE), or its complement, and its loads.

Nets are found by function: the netlist is simulated over random vectors on
every register, macro and port output, with the count registers zero on a
third of the vectors each, and a net whose values equal the reference
function (or its complement) on every vector is taken. The layout is then
proved equal to the patched RTL by the equivalence check, so a wrong pick
cannot pass unseen.

    find_nets.py LAYOUT.v --lef LEF... --liberty LIB... --out NETS.json --tcl NETS.tcl
"""

import argparse
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_cones  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
ENGINE = "u_pipeline.u_renumber."


def words(seed, key):
    generator = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
    return generator


class Netlist:
    def __init__(self, path, directions, functions):
        self.ports, self.instances = eco_cones.read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = {}
        self.sources = {}

    def direction(self, cell, pin):
        pins = self.directions[cell]
        return pins.get(pin, pins.get(pin.split("[", 1)[0]))

    def sequential(self, name):
        return bool(eco_cones.SEQUENTIAL.match(self.instances[name][0]))

    def register(self, pattern):
        """Registers whose names match, by the index in the name."""
        found = {}
        for name in self.instances:
            match = re.fullmatch(pattern, name)
            if match:
                found[match.groups()] = name
        return found

    def stored_key(self, name):
        """Source key of a register's output and whether it is inverted."""
        cell, pins = self.instances[name]
        if "QN" in pins:
            return f"{name}:QN", True
        return f"{name}:Q", False

    def set_stored(self, name, word):
        key, inverted = self.stored_key(name)
        self.sources[key] = (~word & MASK) if inverted else word

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = words(1, key).getrandbits(WIDTH)
        return self.sources[key]

    def stored(self, name):
        key, inverted = self.stored_key(name)
        word = self.source(key)
        return (~word & MASK) if inverted else word

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.value[current] = 0 if current == "const0" else MASK
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.source("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            if self.sequential(name):
                self.value[current] = self.source(f"{name}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.direction(cell, p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[cell][pin]
            values = {p: self.value[n] for p, n in inputs.items()}
            self.value[current] = eval(function[0], {"M": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.value[net]

    def cone(self, nets):
        """Combinational nets behind the given nets, up to registers."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if self.sequential(name):
                continue
            cell, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if self.direction(cell, p) != "OUTPUT")
        return seen

    def fanout(self, names):
        """Combinational nets that the outputs of the given registers reach."""
        seen = set()
        stack = []
        for name in names:
            cell, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if self.direction(cell, p) == "OUTPUT")
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, []):
                if self.sequential(load):
                    continue
                cell, pins = self.instances[load]
                stack.extend(n for p, n in pins.items() if self.direction(cell, p) == "OUTPUT")
        return seen


def bits(word):
    return [(word >> index) & 1 for index in range(WIDTH)]


def matches(netlist, nets, reference):
    """Nets equal to the reference or to its complement on every vector."""
    found = []
    for net in sorted(nets):
        value = netlist.evaluate(net)
        if value == reference:
            found.append((net, False))
        elif value == (~reference & MASK):
            found.append((net, True))
    return found


def depth(netlist, net, memo={}):
    """Gates between a net and the registers, ports and macros behind it."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or netlist.sequential(driver[0]):
            memo[current] = 0
            stack.pop()
            continue
        cell, pins = netlist.instances[driver[0]]
        inputs = [n for p, n in pins.items() if netlist.direction(cell, p) != "OUTPUT"]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = 1 + max([memo[n] for n in inputs] or [0])
        stack.pop()
    return memo[net]


def describe(netlist, net):
    driver = netlist.driver.get(net)
    loads = netlist.loads.get(net, [])
    return {
        "net": net,
        "depth": depth(netlist, net),
        "driver": f"{driver[0]}/{driver[1]} ({netlist.instances[driver[0]][0]})" if driver else "port",
        "loads": [f"{name}/{pin}" for name, pin in loads],
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "[dict create " + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "]"
    if isinstance(value, list):
        return "[list " + " ".join(tcl_value(v) for v in value) + "]"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    return "{" + text + "}" if re.fullmatch(r"[^{}\\]*", text) else "\"" + re.sub(r'([\\$\[\]"{}])', r"\\\1", text) + "\""


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True, help="the same as a Tcl dict, for the edit")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, eco_cones.read_directions(args.lef), eco_cones.read_functions(args.liberty))
    # Functional mode: scan off
    netlist.sources["port:scan_en"] = 0
    netlist.sources["port:scan_mode"] = 0

    phase = netlist.register(re.escape(ENGINE) + r"phase_q\[(\d)\]\$.*")
    quarter = netlist.register(re.escape(ENGINE) + r"quarter_q\[(\d)\]\$.*")
    # The packed [3:0][10:0] array is flattened: bit b of quarter q is q * 11 + b
    count = netlist.register(r"u_pipeline\.quarter_count_q\[(\d+)\]\$.*")
    hold = netlist.register(re.escape(ENGINE) + r"hold_q\$.*")
    issued = netlist.register(re.escape(ENGINE) + r"issued_q\[(\d)\]\$.*")
    if len(phase) != 3 or len(quarter) != 2 or len(count) != 44 or len(hold) != 1 or len(issued) != 9:
        raise SystemExit(f"find_nets.py: registers not found as expected: phase {len(phase)}, quarter {len(quarter)}, "
                         f"count {len(count)}, hold {len(hold)}, issued {len(issued)}")

    # Each count is zero on a third of the vectors, so that active is both
    # 0 and 1 for every source quarter.
    for q in range(4):
        generator = words(2, f"zero{q}")
        zero = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) | (generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH))
        for b in range(11):
            name = count[(str(q * 11 + b),)]
            netlist.set_stored(name, words(3, name).getrandbits(WIDTH) & ~zero & MASK)
    quarter_bits = [netlist.stored(quarter[(str(b),)]) for b in range(2)]
    count_zero = []
    for q in range(4):
        any_one = 0
        for b in range(11):
            any_one |= netlist.stored(count[(str(q * 11 + b),)])
        count_zero.append(~any_one & MASK)
    active = 0
    for q in range(4):
        source = (q - 1) % 4
        select = MASK
        for b in range(2):
            select &= quarter_bits[b] if (q >> b) & 1 else (~quarter_bits[b] & MASK)
        active |= select & ~count_zero[source]
    active &= MASK

    phase_bits = [netlist.stored(phase[(str(b),)]) for b in range(3)]

    def phase_is(value):
        word = MASK
        for b in range(3):
            word &= phase_bits[b] if (value >> b) & 1 else (~phase_bits[b] & MASK)
        return word

    hold_q = netlist.stored(hold[()])
    issued_8 = netlist.stored(issued[("8",)])
    request = ~hold_q & ((phase_is(1) & ~issued_8) | phase_is(4)) & MASK

    # Polarity of the phase registers: with the reset copies at 0 every data
    # input must load PHASE_WAIT.
    # Product terms of the gate that drives each phase input: the ECO gates
    # one input of every term, so that the late terms keep their arcs.
    d_nets = {}
    for b in range(3):
        name = phase[(str(b),)]
        cell, pins = netlist.instances[name]
        d_nets[b] = {"register": name, "cell": cell, "d": pins["D"], "output": "QN" if "QN" in pins else "Q"}
        driver, pin = netlist.driver[pins["D"]]
        driver_cell = netlist.instances[driver][0]
        text = netlist.functions[driver_cell][pin][1]
        terms = [term.strip().strip("()").split("*") for term in text.split("+")]
        terms = [[literal.strip() for literal in term] for term in terms]
        if any(not re.fullmatch(r"[A-Z]\d?", literal) for term in terms for literal in term):
            raise SystemExit(f"find_nets.py: {driver} ({driver_cell}) is not an AND-OR gate: {text}")
        d_nets[b]["driver"] = driver
        d_nets[b]["driver_cell"] = driver_cell
        d_nets[b]["terms"] = terms

    copies = [name for name in netlist.instances if re.fullmatch(r"u_core_reset\.copy_q.*", name)]
    if not copies:
        raise SystemExit("find_nets.py: no core reset copies u_core_reset.copy_q*")
    reset_values = {}
    for value in (0, 1):
        trial = Netlist.__new__(Netlist)
        trial.__dict__.update(netlist.__dict__)
        trial.value = {}
        trial.sources = dict(netlist.sources)
        for name in copies:
            trial.set_stored(name, 0 if value == 0 else MASK)
        reset_values[value] = {b: trial.evaluate(d_nets[b]["d"]) for b in range(3)}
    for b in range(3):
        loaded = reset_values[0][b]
        if loaded == 0:
            d_nets[b]["holds"] = "state"
        elif loaded == MASK:
            d_nets[b]["holds"] = "complement"
        else:
            raise SystemExit(f"find_nets.py: {d_nets[b]['register']} loads no constant under reset")

    # Candidates: the cones of the phase inputs and of the engine's outputs
    engine_registers = [name for name in netlist.instances if name.startswith(ENGINE) and netlist.sequential(name)]
    near = netlist.cone([d_nets[b]["d"] for b in range(3)]) | netlist.fanout(list(phase.values()) + list(hold.values()))
    count_fanout = netlist.fanout(list(count.values()))
    active_nets = matches(netlist, near | count_fanout, active)
    request_nets = matches(netlist, netlist.fanout(list(phase.values()) + list(hold.values())), request)

    result = {
        "netlist": os.path.basename(args.netlist),
        "phase_registers": [d_nets[b] for b in range(3)],
        "active": [dict(describe(netlist, net), inverted=inverted) for net, inverted in active_nets],
        "op_request": [dict(describe(netlist, net), inverted=inverted) for net, inverted in request_nets],
        "vectors": WIDTH,
        "engine_registers": len(engine_registers),
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by eco/eco2/find_nets.py from {result['netlist']}\n")
        handle.write(f"set eco2_nets {tcl_value(result)}\n")
    for b in range(3):
        print(f"phase_q[{b}]: {d_nets[b]['register']} D={d_nets[b]['d']} holds the {d_nets[b]['holds']}, "
              f"driven by {d_nets[b]['driver']} ({d_nets[b]['driver_cell']}, terms {d_nets[b]['terms']})")
    for kind in ("active", "op_request"):
        print(f"{kind}: {len(result[kind])} nets")
        for item in result[kind]:
            print(f"  {item['net']}{' (complement)' if item['inverted'] else ''} from {item['driver']}, {len(item['loads'])} loads")
    if not active_nets or not request_nets:
        raise SystemExit("find_nets.py: no net carries active or op_request")


if __name__ == "__main__":
    main()
