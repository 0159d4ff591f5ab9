#!/usr/bin/env python3
"""Spoils a layout DEF or its list of used spares for make eco2-spares-fails."""

import re
import sys

SPARE_GATE = re.compile(r"^spare_group_\d+_(inv|buf|nand2|nor2|and2|or2|aoi22|oai22|xor2)_\d+$")
TIE_NET = re.compile(r"^spare_group_\d+_tie_\d+$")
USAGE = """usage: spares_used_spoiled.py rewired DEF USED OUT.def
       spares_used_spoiled.py listed DEF USED OUT.txt"""
# Pins that mark a clock, scan, tie or port net
SPECIAL_PINS = {"CLK", "SI", "SE", "QN", "H", "L", "GCLK"}


def read_used(path):
    used = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            used.extend(words)
    return set(used)


def read_nets(path):
    """Connections of every net, and the line where each net starts."""
    nets = {}
    starts = {}
    inside = False
    name = None
    collecting = False
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if name is None and words[:1] == ["-"]:
                name = words[1]
                nets[name] = []
                starts[name] = number
                collecting = True
                words = words[2:]
            if collecting:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word == "(" and index + 2 < len(words):
                        nets[name].append((words[index + 1], words[index + 2]))
            if words and words[-1] == ";":
                name = None
    return nets, starts


def spare_pins(nets):
    pins = {}
    for net, members in nets.items():
        for instance, pin in members:
            if SPARE_GATE.match(instance):
                pins.setdefault(instance, {})[pin] = net
    return pins


def rewire(source, used_path, target):
    used = read_used(used_path)
    nets, starts = read_nets(source)
    pins = spare_pins(nets)

    # First unlisted spare gate with input A on a tie net, moved to a logic net
    candidates = [instance for instance in sorted(pins)
                  if instance not in used and TIE_NET.match(pins[instance].get("A", ""))]
    if not candidates:
        sys.exit(f"{source}: no unlisted spare gate with input A on a tie net")
    instance = candidates[0]
    tie = pins[instance]["A"]
    logic = next((net for net, members in nets.items()
                  if len(members) >= 2 and not TIE_NET.match(net) and not net.startswith("eco2_")
                  and any(pin == "Y" for _cell, pin in members)
                  and all(cell != "PIN" and pin not in SPECIAL_PINS and not cell.startswith("spare_group_")
                          for cell, pin in members)), None)
    if logic is None:
        sys.exit(f"{source}: no logic net to move {instance} A to")

    pin_text = re.compile(r"\( " + re.escape(instance) + r" A \) ?")
    removed = 0
    with open(source) as stream, open(target, "w") as out:
        net = None
        for number, line in enumerate(stream):
            words = line.split()
            if words[:1] == ["-"] and number in (starts[tie], starts[logic]):
                net = words[1]
            if net == tie:
                line, count = pin_text.subn("", line)
                removed += count
            if number == starts[logic]:
                head = f"- {logic} "
                at = line.index(head) + len(head)
                line = line[:at] + f"( {instance} A ) " + line[at:]
            if words and words[-1] == ";":
                net = None
            out.write(line)
    if removed != 1:
        sys.exit(f"{instance} A was found {removed} times on net {tie}, once was meant")
    print(f"spoiled: {instance} input A moved from {tie} to {logic}, not in {used_path}")


def add_listed(source, used_path, target):
    used = read_used(used_path)
    nets, _starts = read_nets(source)
    pins = spare_pins(nets)

    # First unlisted spare gate whose inputs are all on tie nets and whose
    # output is on no net
    untouched = [instance for instance in sorted(pins) if instance not in used
                 and all(TIE_NET.match(net) for net in pins[instance].values())
                 and "Y" not in pins[instance]]
    if not untouched:
        sys.exit(f"{source}: no untouched spare gate outside {used_path}")
    instance = untouched[0]
    with open(used_path) as stream:
        text = stream.read()
    with open(target, "w") as out:
        out.write(text if text.endswith("\n") or not text else text + "\n")
        out.write(f"{instance}\n")
    print(f"spoiled: {instance} listed as used in {target}, untouched in {source}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("rewired", "listed"):
        sys.exit(USAGE)
    mode, source, used_path, target = sys.argv[1:]
    if mode == "rewired":
        rewire(source, used_path, target)
    else:
        add_listed(source, used_path, target)


if __name__ == "__main__":
    main()
