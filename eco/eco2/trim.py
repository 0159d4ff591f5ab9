#!/usr/bin/env python3
"""Cut a routed net's wiring from the pins it lost in the edit.

    trim.py EDIT.def PIN_CHANGES.txt OUT.def

ECO 2 keeps the 2.0 wiring of every net that was routed before the edit.
For each pin that such a net lost (a ``lost`` line of the edit's pin
changes: net, cell, pin and the pin's box in database units), the via from
M1 that lands inside the pin's box is removed, and then every piece of the
stub that led to it on M2 and M3 (wires, patches and V2 vias) that no longer
joins anything at one of its ends. Wiring on M4 and up and V3 and up is
never cut, nor the M3 piece on which such a via lands, so the stub ends at
the first via to M4 at the latest, with its landing, and those masks stay as
they were. A lost pin without such a via, a wire on M1, or an
element that cannot be read stops the script. Every other line is kept.
"""

import re
import sys

CUT_LAYERS = {"M2", "M3"}


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise SystemExit(f"trim.py: unknown layer {layer}")
    return int(match.group(1))


class Element:
    """One element of a DEF wire: a segment, a patch or a via."""

    def __init__(self, text):
        self.text = text
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = words[0]
        number = layer_number(self.layer)
        points = []
        index = 1
        last = None
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = close + 1
        rest = words[index:]
        self.points = points
        if len(points) == 2 and not rest:
            self.kind = "wire"
            self.layers = {self.layer}
        elif len(points) == 1 and rest and rest[0] == "RECT":
            self.kind = "patch"
            self.layers = {self.layer}
        elif len(points) == 1 and len(rest) == 1 and re.match(r"^[A-Za-z_]\w*$", rest[0]):
            self.kind = "via"
            self.via = rest[0]
            self.layers = {self.layer, f"M{number + 1}"}
        else:
            raise SystemExit(f"trim.py: cannot read wire element: {text}")

    def touches(self, layer, point):
        """Whether this element holds metal of LAYER at POINT."""
        if layer not in self.layers:
            return False
        if self.kind == "wire":
            (x0, y0), (x1, y1) = self.points
            return min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
        return self.points[0] == point

    def ends(self):
        """Layer and point of each end that must join something."""
        if self.kind == "wire":
            return [(self.layer, self.points[0]), (self.layer, self.points[1])]
        if self.kind == "patch":
            return [(self.layer, self.points[0])]
        return [(layer, self.points[0]) for layer in sorted(self.layers)]

    def cuttable(self):
        if self.kind == "via":
            return self.layers <= CUT_LAYERS
        return self.layer in CUT_LAYERS


def prune(elements):
    """Drop M2 and M3 pieces with an end that joins nothing, until none is left."""
    removed = []
    changed = True
    while changed:
        changed = False
        for element in list(elements):
            if not element.cuttable():
                continue
            # A piece under a via that is never cut stays, so that the via
            # keeps its landing
            if any(not other.cuttable() and other.kind == "via"
                   and any(element.touches(layer, other.points[0]) for layer in other.layers)
                   for other in elements):
                continue
            for layer, point in element.ends():
                joined = any(other is not element and other.kind != "patch" and other.touches(layer, point)
                             for other in elements)
                if element.kind == "patch":
                    joined = any(other is not element and other.touches(layer, point) and other.kind != "patch"
                                 for other in elements)
                if not joined:
                    elements.remove(element)
                    removed.append(element)
                    changed = True
                    break
    return removed


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    edit_path, changes_path, out_path = sys.argv[1:]
    lost = {}
    for line in open(changes_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "lost":
            net, cell, pin = words[1:4]
            box = tuple(int(value) for value in words[4:8])
            lost.setdefault(def_name(net), []).append((cell, pin, box))
        elif words[0] != "gained":
            raise SystemExit(f"trim.py: cannot read line: {line.strip()}")
    lines = open(edit_path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    out = lines[:start + 1]
    index = start + 1
    done = set()
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entry = lines[first:index + 1]
        index += 1
        match = re.match(r"^\s*-\s+(\S+)", entry[0])
        name = match.group(1)
        if name not in lost:
            out.extend(entry)
            continue
        text = "\n".join(entry)
        if "+ ROUTED" not in text:
            raise SystemExit(f"trim.py: net {name} lost a pin but has no wiring")
        head, routing = text.split("+ ROUTED", 1)
        routing = routing.rstrip()
        if not routing.endswith(";"):
            raise SystemExit(f"trim.py: net {name}: wiring does not end its entry")
        parts = [part.strip() for part in re.split(r"\n\s*NEW\s+", " " + routing[:-1].strip())]
        elements = [Element(part) for part in parts]
        for element in elements:
            if element.kind != "via" and element.layer == "M1":
                raise SystemExit(f"trim.py: net {name} has metal on M1 ({element.text}); not handled")
        for cell, pin, (x0, y0, x1, y1) in lost[name]:
            hits = [element for element in elements
                    if element.kind == "via" and element.layer == "M1"
                    and x0 <= element.points[0][0] <= x1 and y0 <= element.points[0][1] <= y1]
            if not hits:
                raise SystemExit(f"trim.py: net {name} has no via onto lost pin {cell}/{pin}")
            for element in hits:
                elements.remove(element)
            removed = prune(elements)
            layers = sorted({layer for element in removed for layer in element.layers} | {"V1"})
            print(f"trim.py: {name}: cut at {cell}/{pin}: {len(hits)} V1 via(s) and {len(removed)} "
                  f"piece(s) of the stub on {', '.join(sorted({e.layer if e.kind != 'via' else e.via for e in removed})) or 'no other layer'}")
        if not elements:
            raise SystemExit(f"trim.py: net {name} has no wiring left")
        body = "      + ROUTED " + elements[0].text + "".join(f"\n      NEW {e.text}" for e in elements[1:]) + " ;"
        out.append(head.rstrip())
        out.append(body)
        done.add(name)
    missing = set(lost) - done
    if missing:
        raise SystemExit(f"trim.py: nets not in the DEF: {sorted(missing)}")
    out.extend(lines[end:])
    open(out_path, "w").write("\n".join(out))
    print(f"trim.py: {len(done)} nets trimmed")


if __name__ == "__main__":
    main()
