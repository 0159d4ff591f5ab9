#!/usr/bin/env python3
"""Spoils the spare cells of a layout DEF in four ways for make spares-fails."""

import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_group_(\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def statements(path, section):
    """Start and end line of each statement of a DEF section, by name."""
    found = {}
    inside = False
    name = None
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if not inside:
                inside = words[:1] == [section]
                continue
            if words[:2] == ["END", section]:
                break
            if name is None and words[:1] == ["-"]:
                name, start = words[1], number
            if name is not None and words and words[-1] == ";":
                found[name] = (start, number)
                name = None
    return found


def read_nets(path, wanted):
    """Connections of the nets that wanted(name, connections) accepts, in file order."""
    nets = {}
    name = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            connections = words
            if name is None:
                if words[:1] != ["-"]:
                    continue
                name, members, collecting = words[1], [], True
                connections = words[2:]
            for word in connections if collecting else ():
                if word in ("+", ";"):
                    collecting = False
                    break
                members.append(word)
            if words and words[-1] == ";":
                pairs = [tuple(members[index + 1:index + 3]) for index in range(0, len(members), 4)]
                if wanted(name, pairs, line):
                    nets[name] = pairs
                name = None
    return nets


def main():
    source, target = sys.argv[1:3]

    # Groups and placed logic cells
    places = {}
    logic = []
    with open(source) as stream:
        for line in stream:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, status, x, y = match.groups()
            spare = SPARE.match(name)
            if spare:
                places.setdefault(int(spare.group(1)), []).append((int(x), int(y)))
            elif status == "PLACED" and not PHYSICAL.match(master):
                logic.append((int(x), int(y)))
    if len(places) < 4 or not logic:
        sys.exit(f"{source} has {len(places)} spare groups and {len(logic)} logic cells, four groups are needed")
    centres = {number: (sum(x for x, _y in cells) / len(cells), sum(y for _x, y in cells) / len(cells))
               for number, cells in places.items()}

    # The group that leaves the largest hole goes: the farthest that a logic
    # cell nearest to it lies from the next group. Three others take one
    # fault each.
    hole = dict.fromkeys(centres, 0.0)
    for x, y in logic:
        distances = sorted((abs(x - centre[0]) + abs(y - centre[1]), number) for number, centre in centres.items())
        hole[distances[0][1]] = max(hole[distances[0][1]], distances[1][0])
    removed = max(hole, key=hole.get)
    others = sorted(number for number in centres if number != removed)
    output_cell = f"spare_group_{others[0]:02d}_nand2_1"
    input_cell = f"spare_group_{others[1]:02d}_nor2_1"
    flop = f"spare_group_{others[2]:02d}_flop_1"
    prefix = f"spare_group_{removed:02d}_"

    logic_nets = []

    # Logic nets are driven by a gate (output Y) and hold no port, tie,
    # clock or scan pin.
    def wanted(name, pairs, line):
        if any(instance.startswith("spare_group_") for instance, _pin in pairs):
            return True
        plain = (len(pairs) >= 2 and any(pin == "Y" for _instance, pin in pairs)
                 and all(instance != "PIN" and pin not in ("CLK", "SI", "SE", "QN", "H", "L") for instance, pin in pairs))
        if plain and len(logic_nets) < 2:
            logic_nets.append(name)
            return True
        return False

    nets = read_nets(source, wanted)
    original = {name: list(pairs) for name, pairs in nets.items()}
    if len(logic_nets) < 2:
        sys.exit(f"{source} has no two logic nets to spoil with")

    def net_of(instance, pin):
        return next((name for name, pairs in nets.items() if (instance, pin) in pairs), None)

    def take_off_chain(instance):
        scan_in = net_of(instance, "SI")
        scan_out = net_of(instance, "QN")
        if scan_in is None or scan_out is None:
            sys.exit(f"{instance} has no SI or QN net")
        nets[scan_in].remove((instance, "SI"))
        nets[scan_in].extend(pair for pair in nets[scan_out] if pair != (instance, "QN"))
        nets[scan_out] = [(instance, "QN")]

    # Spare output onto a logic net, spare input off its tie net
    for name, pairs in nets.items():
        if (output_cell, "Y") in pairs:
            pairs.remove((output_cell, "Y"))
    nets[logic_nets[0]].append((output_cell, "Y"))
    tie = net_of(input_cell, "A")
    if tie is None:
        sys.exit(f"{input_cell} A is on no net")
    nets[tie].remove((input_cell, "A"))
    nets[logic_nets[1]].append((input_cell, "A"))

    # A flop off its chain, and a whole group out with its chain closed
    take_off_chain(flop)
    for cell in ("flop_1", "flop_2"):
        if net_of(prefix + cell, "SI") is not None:
            take_off_chain(prefix + cell)
    for name in list(nets):
        nets[name] = [pair for pair in nets[name] if not pair[0].startswith(prefix)]
    dropped_nets = {name for name, pairs in nets.items() if not pairs}

    net_lines = statements(source, "NETS")
    component_lines = statements(source, "COMPONENTS")
    skipped = set()
    for name in dropped_nets:
        skipped.update(range(net_lines[name][0], net_lines[name][1] + 1))
    dropped_cells = [name for name in component_lines if name.startswith(prefix)]
    for name in dropped_cells:
        skipped.update(range(component_lines[name][0], component_lines[name][1] + 1))
    rewritten = {net_lines[name][0]: name for name in nets
                 if name not in dropped_nets and nets[name] != original[name]}

    with open(source) as stream, open(target, "w") as out:
        rest = None
        for number, line in enumerate(stream):
            words = line.split()
            if number in skipped:
                continue
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) - len(dropped_cells)} ;\n"
            elif words[:1] == ["NETS"]:
                line = f"NETS {int(words[1]) - len(dropped_nets)} ;\n"
            elif number in rewritten:
                name = rewritten[number]
                pairs = " ".join(f"( {instance} {pin} )" for instance, pin in nets[name])
                out.write(f"    - {name} {pairs}\n")
                rest = number
            if rest is not None:
                # The old connections of a rewritten net run up to its first
                # plus or its closing semicolon.
                start = 2 if number == rest else 0
                tail = next((index for index in range(start, len(words)) if words[index] in ("+", ";")), None)
                if tail is None:
                    continue
                line = "      " + " ".join(words[tail:]) + "\n"
                rest = None
            out.write(line)

    print(f"removed {prefix[:-1]} ({len(dropped_cells)} cells, {len(dropped_nets)} nets), "
          f"logic up to {hole[removed] / 1000:.2f} um from the next group centre")
    print(f"{output_cell} Y on net {logic_nets[0]}")
    print(f"{input_cell} A moved from {tie} to net {logic_nets[1]}")
    print(f"{flop} taken off its chain")


if __name__ == "__main__":
    main()
