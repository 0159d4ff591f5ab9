#!/usr/bin/env python3
"""Scan shift check of a layout netlist: trace every chain, then flush it in simulation."""

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")

# Testbench timing in ns
PERIOD = 10.0
SAMPLE_OFFSET = 4.0
DRIVE_TIME = 2.0


class Finding(Exception):
    pass


def cell_pins(model_files):
    """Pin directions of the kit's cells and our macro models."""
    directions = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                for pin in re.findall(r"\b(\w+)\s*(?:,|$)", names):
                    pins[pin] = kind
            for kind, pin in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header):
                pins[pin] = kind
            directions[name] = pins
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                for port in self.port_bits(statement):
                    self.ports[port] = head
                continue
            if head == "wire":
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.add_assign(net_name(left), net_name(right))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Finding(f"netlist statement not understood: {statement[:80]}")
            cell, instance, connections = match.groups()
            instance = net_name(instance)
            if cell not in directions:
                raise Finding(f"no model for cell {cell} ({instance})")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                if not net or net.startswith("{") or "'" in net:
                    continue
                net = net_name(net)
                pins[pin] = net
                if directions[cell].get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            self.cells[instance] = cell
            self.pins[instance] = pins
        for port, kind in self.ports.items():
            if kind == "output":
                self.loads[port].append((None, port))

    @staticmethod
    def port_bits(statement):
        match = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        high, low, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if high is None:
                yield name
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    yield f"{name}[{bit}]"

    def add_assign(self, left, right):
        # An assign is a buffer with no cell.
        instance = f"assign {left}"
        self.cells[instance] = "assign"
        self.pins[instance] = {"A": right, "Y": left}
        self.loads[right].append((instance, "A"))
        self.driver[left] = (instance, "Y")


def forward(netlist, net, limit=64):
    """Chain elements and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inverted, depth = pending.pop()
        if net in seen or depth > limit:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", instance, inverted))
            elif (cell == "assign" or BUFFER.match(cell)) and pin == "A":
                pending.append((netlist.pins[instance]["Y"], inverted, depth + 1))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((netlist.pins[instance]["Y"], inverted ^ 1, depth + 1))
    return found


def clock_of(netlist, instance, limit=64):
    """Clock port and polarity at a cell's CLK pin, through the tree and clock gates."""
    net = netlist.pins[instance].get("CLK")
    inverted = 0
    for _ in range(limit):
        if net is None:
            return None
        if netlist.ports.get(net) == "input":
            return net, inverted
        if net not in netlist.driver:
            return None
        source, _pin = netlist.driver[net]
        cell = netlist.cells[source]
        if cell == "assign" or BUFFER.match(cell):
            net = netlist.pins[source]["A"]
        elif INVERTER.match(cell):
            net = netlist.pins[source]["A"]
            inverted ^= 1
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[source]["CLK"]
        else:
            return None
    return None


def source_register(netlist, instance, limit=16):
    """The register or port behind a flop's D pin through buffers and inverters."""
    net = netlist.pins[instance].get("D")
    for _ in range(limit):
        if net is None:
            return None
        if netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in netlist.driver:
            return None
        source, _pin = netlist.driver[net]
        cell = netlist.cells[source]
        if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[source]["A"]
        elif SCAN_FLOP.match(cell) or cell.startswith("DFF"):
            return ("register", source)
        else:
            return None
    return None


def arrival(time, kind, edge_rising, transparent_low):
    """Time at which a bit present at time reaches an element's output."""
    if kind == "flop":
        phase = 0.0 if edge_rising else PERIOD / 2
        edge = (time - phase) // PERIOD * PERIOD + phase
        return edge + PERIOD if edge <= time else edge
    low = time % PERIOD >= PERIOD / 2
    if low == transparent_low:
        return time
    return time + (PERIOD / 2 - time % (PERIOD / 2))


def trace_chain(netlist, chain, on_chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
        raise Finding(f"chain {chain}: port {scan_in} or {scan_out} is missing")
    elements = []
    inverted = 0
    net = scan_in
    while True:
        reached = forward(netlist, net)
        where = elements[-1][1] if elements else scan_in
        ports = [item for item in reached if item[0] == "port"]
        targets = [item for item in reached if item[0] != "port"]
        wrong_ports = [item[1] for item in ports if item[1] != scan_out]
        if wrong_ports:
            raise Finding(f"chain {chain}: {where} reaches {', '.join(wrong_ports)}")
        if ports and targets:
            raise Finding(f"chain {chain}: {where} drives {scan_out} and also {targets[0][1]} ({targets[0][0]})")
        if ports:
            inverted ^= ports[0][2]
            return {"chain": chain, "elements": elements, "inverted": inverted}
        if not targets:
            raise Finding(f"chain {chain} is broken after {where}: it reaches no scan input and no {scan_out}")
        if len(targets) > 1:
            names = ", ".join(item[1] for item in targets[:4])
            raise Finding(f"chain {chain} forks after {where} into {names}")
        kind, instance, path_inverted = targets[0]
        if instance in on_chain:
            raise Finding(f"chain {chain}: {instance} is reached again (already on chain {on_chain[instance]})")
        on_chain[instance] = chain
        inverted ^= path_inverted
        cell = netlist.cells[instance]
        clock = clock_of(netlist, instance)
        if clock is None:
            raise Finding(f"chain {chain}: clock of {instance} does not trace to a clock port")
        if kind == "flop":
            inverted ^= 1
            net = netlist.pins[instance].get("QN")
            rising = (SCAN_FLOP.match(cell).group(1) == "H") ^ bool(clock[1])
            elements.append(("flop", instance, clock[0], rising))
        else:
            net = netlist.pins[instance].get("Q")
            transparent_low = (LATCH.match(cell).group(1) == "L") ^ bool(clock[1])
            elements.append(("latch", instance, clock[0], transparent_low))
        if net is None:
            raise Finding(f"chain {chain}: output of {instance} is not connected")


def trace(netlist, chains, faults):
    results = []
    on_chain = {}
    for chain in range(chains):
        try:
            results.append(trace_chain(netlist, chain, on_chain))
        except Finding as fault:
            faults.append(str(fault))
    return results, on_chain


def audit(netlist, results, on_chain, problems):
    """Rules whose breach still leaves the chains shiftable, so the simulation runs anyway."""
    flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, first {missing[0]}")

    for result in results:
        chain = result["chain"]
        elements = result["elements"]
        flop_elements = [item for item in elements if item[0] == "flop"]
        if not flop_elements:
            problems.append(f"chain {chain} holds no scan flop")
            continue

        # Clock changes need a lockup latch between the two flops.
        previous = None
        latch_between = False
        for kind, instance, clock, setting in elements:
            if kind == "latch":
                latch_between = True
                continue
            if previous is not None:
                if clock != previous[2] and not latch_between:
                    problems.append(f"chain {chain}: {previous[1]} ({previous[2]}) feeds {instance} ({clock}) without a lockup latch")
                # A rising-edge flop ahead of a falling-edge one on the same clock is overwritten before the
                # falling edge samples it, so its captured bit never reaches scan_out.
                if clock == previous[2] and previous[3] and not setting:
                    problems.append(f"chain {chain}: rising-edge {previous[1]} feeds falling-edge {instance}, which loses its capture")
            previous = (kind, instance, clock, setting)
            latch_between = False

        # Synchronizer first stage at the chain end
        last = flop_elements[-1]
        source = source_register(netlist, last[1])
        crossing = False
        if source and source[0] == "register":
            source_clock = clock_of(netlist, source[1])
            crossing = source_clock is not None and source_clock[0] != last[2]
        if crossing or re.search(r"sync\w*\.stage1\b", last[1]):
            problems.append(f"chain {chain} ends on synchronizer first stage {last[1]}")


def timing(result):
    time = DRIVE_TIME
    for kind, _instance, _clock, setting in result["elements"]:
        if kind == "flop":
            time = arrival(time, "flop", setting, False)
        else:
            time = arrival(time, "latch", False, setting)
    samples = 0
    while samples * PERIOD / 2 + SAMPLE_OFFSET < time:
        samples += 1
    return samples


def write_report(path, results):
    with open(path, "w") as report:
        for result in results:
            elements = result["elements"]
            flops = sum(1 for item in elements if item[0] == "flop")
            latches = len(elements) - flops
            clocks = sorted({item[2] for item in elements})
            report.write(f"chain {result['chain']} {' '.join(clocks)} flops {flops} latches {latches} "
                         f"{'inverting' if result['inverted'] else 'non-inverting'} delay {result['delay']} half-cycles\n")
            for kind, instance, clock, _setting in elements:
                report.write(f"  {kind} {instance} {clock}\n")


def write_parameters(path, results, seed):
    delays = ", ".join(str(result["delay"]) for result in results)
    inverted = ", ".join(str(result["inverted"]) for result in results)
    lengths = ", ".join(str(sum(1 for item in result["elements"] if item[0] == "flop")) for result in results)
    longest = max(result["delay"] for result in results) // 2 + 1
    with open(path, "w") as parameters:
        parameters.write(f"localparam int CHAINS = {len(results)};\n")
        parameters.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        parameters.write(f"localparam int DELAY [CHAINS] = '{{{delays}}};\n")
        parameters.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        parameters.write(f"localparam int LONGEST = {longest};\n")
        parameters.write(f"localparam int unsigned SEED = {seed};\n")


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"
        except OSError as error:
            return str(error)


CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def cell_models(arguments, work):
    """Verilog models of the kit's cells from their Liberty functions."""
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in arguments.liberty)
    status = run([arguments.yosys, "-q", "-p", f"{script} write_verilog -noattr {models}"],
                 os.path.join(work, "cells.log"), arguments.timeout)
    if status != 0:
        raise Finding(f"cell models from Liberty failed ({status}), see {work}/cells.log")

    # Liberty gives the clock gate as a state table, which the reader leaves out.
    gates = set()
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            gates.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", library.read()))
    with open(models, "a") as target:
        for name in sorted(gates):
            target.write(CLOCK_GATE_MODEL.format(name=name))
    return models


def simulate(arguments, models, work):
    build = os.path.join(work, "obj")
    command = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-CFLAGS", "-O1", "-I" + work, "--Mdir", build, "-o", "scan_shift_tb",
               arguments.testbench, arguments.netlist, models] + arguments.macros
    start = time.monotonic()
    status = run(command, os.path.join(work, "build.log"), arguments.timeout)
    built = time.monotonic() - start
    if status != 0:
        print(f"simulation build failed ({status}), see {work}/build.log")
        return False
    print(f"simulation built in {built:.0f} s")

    start = time.monotonic()
    log_path = os.path.join(work, "shift.log")
    status = run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2",
                  f"+verilator+seed+{arguments.seed}"], log_path, arguments.timeout)
    elapsed = time.monotonic() - start
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith(("chain", "mismatch", "FLUSH")):
            print(line)
    print(f"shift simulation ran in {elapsed:.0f} s")
    own = [line for line in lines if line and not line.startswith("- ")]
    passed = (status == 0 and own and own[-1] == "FLUSH PASS"
              and not any("%Error" in line or "FLUSH FAIL" in line for line in lines))
    if status != 0:
        print(f"shift simulation exit {status}, see {log_path}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, one corner")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--trace-only", action="store_true", help="trace and check the chains without simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    start = time.monotonic()
    faults = []
    problems = []
    try:
        models = cell_models(arguments, arguments.work)
        netlist = Netlist(arguments.netlist, cell_pins([models] + arguments.macros))
    except (Finding, OSError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    results, on_chain = trace(netlist, arguments.chains, faults)
    audit(netlist, results, on_chain, problems)

    # Chains
    total = 0
    for result in results:
        result["delay"] = timing(result)
        elements = result["elements"]
        flops = sum(1 for item in elements if item[0] == "flop")
        total += flops
        clocks = "/".join(sorted({item[2] for item in elements}))
        print(f"chain {result['chain']}: {flops} flops, {len(elements) - flops} latches on {clocks}, "
              f"{'inverting' if result['inverted'] else 'non-inverting'}")
    print(f"traced {total} scan flops in {time.monotonic() - start:.0f} s")
    plain = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for name, cell in netlist.cells.items()
                                if re.match(r"^(DFF|DHL|DLL)", cell) and name not in on_chain)
    if plain:
        print("flops and latches without scan: " + ", ".join(f"{count} {cell}" for cell, count in sorted(plain.items())))
    for problem in faults + problems:
        print(f"trace: {problem}")
    write_report(os.path.join(arguments.work, "chains.rpt"), results)
    if faults:
        print("SCAN SHIFT FAIL")
        return 1

    if arguments.trace_only:
        passed = not problems
    else:
        write_parameters(os.path.join(arguments.work, "scan_shift_chains.svh"), results, arguments.seed)
        passed = simulate(arguments, models, arguments.work) and not problems
    print(f"total {time.monotonic() - start:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
