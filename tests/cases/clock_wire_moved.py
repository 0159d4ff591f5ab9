#!/usr/bin/env python3
"""Moves one wire of one clknet_* net by one routing track, for make eco2-clock-routes-fails."""

import re
import sys

# A straight wire: ( x y ) ( x2 * ) runs along x, ( x y ) ( * y2 ) along y
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) )\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$")
TRACKS = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;")


def main():
    source, target = sys.argv[1:3]
    steps = {}
    net = None
    clock = False
    chosen = None
    with open(source) as stream:
        for number, line in enumerate(stream):
            match = TRACKS.match(line)
            if match:
                steps[(match.group(3), match.group(1))] = int(match.group(2))
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                clock = False
            if "+ USE CLOCK" in line:
                clock = True
            if net is None or not net.startswith("clknet_"):
                continue
            match = WIRE.match(line)
            if match and clock and (match.group(5) == "*") != (match.group(6) == "*"):
                chosen = (number, net, match)
                break
    if chosen is None:
        sys.exit(f"{source}: no straight wire found in a clknet_ net")

    # A wire along x sits on a Y track of its layer and moves across to the next
    number, net, match = chosen
    head, layer, x, y, x2, y2 = match.groups()
    along_x = y2 == "*"
    step = steps.get((layer, "Y" if along_x else "X"))
    if step is None:
        sys.exit(f"{source}: no TRACKS {'Y' if along_x else 'X'} for layer {layer}")
    if along_x:
        moved = f"{head}( {x} {int(y) + step} ) ( {x2} {y2} )\n"
    else:
        moved = f"{head}( {int(x) + step} {y} ) ( {x2} {y2} )\n"

    changed = 0
    with open(source) as stream, open(target, "w") as out:
        for index, line in enumerate(stream):
            if index == number:
                if line == moved:
                    sys.exit("the moved wire reads the same as the original")
                line = moved
                changed += 1
            out.write(line)
    with open(source) as first, open(target) as second:
        differing = sum(1 for old, new in zip(first, second) if old != new)
    if changed != 1 or differing != 1:
        sys.exit(f"{target} differs from {source} in {differing} lines, one was meant")

    print(f"line {number + 1}: {match.group(0).strip()}")
    print(f"        now: {moved.strip()}")
    print(f"moved net {net}: {layer} wire one track ({step} DBU) {'up' if along_x else 'right'}")


if __name__ == "__main__":
    main()
