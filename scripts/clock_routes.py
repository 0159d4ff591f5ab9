#!/usr/bin/env python3
"""Compares the clock nets of two routed DEFs: pins, routing and special wiring."""

import argparse
import collections
import concurrent.futures
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Net options that take one value, and those that take none
VALUED = {"USE", "SOURCE", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "WEIGHT", "ESTCAP", "FREQUENCY",
          "XTALK", "SHIELDNET"}
BARE = {"FIXEDBUMP"}
# Words that may never stand where a via name does
KEYWORDS = WIRING | VALUED | BARE | {"SHIELD", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "WIDTH", "VIA", "POLYGON",
                                     "PROPERTY", "SUBNET", "VPIN", "MUSTJOIN", "SYNTHESIZED", "*", ")"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS",
            "NETS", "GROUPS", "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
SHOWN = 4


class CannotRun(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = collections.Counter()
        self.options = {}
        self.routing = collections.Counter()
        self.vias = set()
        self.rules = set()

    def use(self):
        return self.options.get("USE", "")


class Reader:
    """Statements of a DEF, each a list of words up to its semicolon."""

    def __init__(self, path):
        self.path = path
        self.line = 0

    def fail(self, what, line=None):
        raise CannotRun(f"{self.path} line {line or self.line}: {what}")

    def statements(self, stream):
        words = []
        start = None
        for self.line, text in enumerate(stream, 1):
            parts = text.split()
            if "#" in text:
                comment = next((index for index, word in enumerate(parts) if word.startswith("#")), None)
                if comment is not None:
                    parts = parts[:comment]
            if not parts:
                continue
            if not words and parts[0] == "END":
                if len(parts) != 2:
                    self.fail(f"not understood: {text.strip()[:80]}")
                yield self.line, parts
                continue
            if start is None:
                start = self.line
            if '"' in text and parts:
                parts = self.join_quoted(parts)
            for word in parts:
                if word == ";":
                    yield start, words
                    words = []
                    start = None
                else:
                    words.append(word)
        if words:
            self.fail("the file ends inside a statement", start)

    def join_quoted(self, parts):
        joined = []
        open_string = None
        for word in parts:
            if open_string is not None:
                open_string.append(word)
                if word.endswith('"'):
                    joined.append(" ".join(open_string))
                    open_string = None
            elif word.startswith('"') and (len(word) == 1 or not word.endswith('"')):
                open_string = [word]
            else:
                joined.append(word)
        if open_string is not None:
            self.fail("a quoted string runs past the end of the line")
        return joined


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.nets = {}
        self.uses = {}
        self.special = {}
        self.vias = {}
        self.rules = {}
        self.counted = 0
        self.reader = Reader(path)
        try:
            stream = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read DEF {path}: {error.strerror}")
        with stream:
            self.read(stream)

    def fail(self, what, line):
        self.reader.fail(what, line)

    def read(self, stream):
        section = None
        declared = {}
        ended = False
        for line, words in self.reader.statements(stream):
            if words[0] == "END":
                if words[1] == "DESIGN" and section is None:
                    ended = True
                    break
                if words[1] != section:
                    self.fail(f"END {words[1]} inside {section or 'no section'}", line)
                section = None
                continue
            if section is None:
                keyword = words[0]
                if keyword in SECTIONS and len(words) == 2 and words[1].isdigit():
                    section = keyword
                    declared[section] = int(words[1])
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                        self.fail("UNITS not understood", line)
                    self.units = int(words[3])
                elif keyword in SECTIONS or keyword == "-":
                    self.fail(f"{keyword} out of place", line)
                continue
            if section in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES") and (words[0] != "-" or len(words) < 2):
                self.fail(f"{section} entry does not begin with a dash and a name", line)
            if section == "NETS":
                self.counted += 1
                self.add_net(words, line)
            elif section == "SPECIALNETS":
                self.add_special(words, line)
            elif section == "VIAS":
                self.vias[words[1]] = definition(words[2:])
            elif section == "NONDEFAULTRULES":
                self.rules[words[1]] = definition(words[2:])
        if not ended:
            raise CannotRun(f"{self.path}: the file ends before END DESIGN")
        if section is not None:
            raise CannotRun(f"{self.path}: section {section} is not closed")
        if "NETS" not in declared:
            raise CannotRun(f"{self.path}: no NETS section")
        if declared["NETS"] != self.counted:
            raise CannotRun(f"{self.path}: NETS declares {declared['NETS']} nets, {self.counted} were read")
        if self.units is None:
            raise CannotRun(f"{self.path}: no UNITS DISTANCE MICRONS statement")

    def add_net(self, words, line):
        name = words[1]
        if name in self.uses:
            self.fail(f"net {name} is defined twice", line)
        net = Net(name)
        count = len(words)
        index = 2

        # Connections
        while index < count and words[index] != "+":
            word = words[index]
            if word == "MUSTJOIN":
                index += 1
                word = words[index] if index < count else ""
                prefix = "MUSTJOIN "
            else:
                prefix = ""
            if word != "(":
                self.fail(f"net {name}: {word} where a connection must start", line)
            close = index + 3
            if close < count and words[close] == ")":
                net.pins[prefix + words[index + 1] + " " + words[index + 2]] += 1
            elif close + 2 < count and words[close:close + 2] == ["+", "SYNTHESIZED"] and words[close + 2] == ")":
                net.pins[prefix + words[index + 1] + " " + words[index + 2] + " SYNTHESIZED"] += 1
                close += 2
            else:
                self.fail(f"net {name}: connection not understood near {' '.join(words[index:index + 6])}", line)
            index = close + 1

        # Options and wiring
        while index < count:
            if words[index] != "+" or index + 1 >= count:
                self.fail(f"net {name}: {words[index]} where an option must start", line)
            keyword = words[index + 1]
            index += 2
            if keyword in WIRING:
                index = self.wiring(net, keyword, words, index, line)
            elif keyword in VALUED:
                if index >= count or words[index] == "+":
                    self.fail(f"net {name}: + {keyword} without a value", line)
                if keyword in net.options:
                    self.fail(f"net {name}: + {keyword} given twice", line)
                net.options[keyword] = words[index]
                index += 1
            elif keyword in BARE:
                net.options[keyword] = ""
            elif keyword == "PROPERTY":
                end = index
                while end < count and words[end] != "+":
                    end += 1
                if end == index or (end - index) % 2:
                    self.fail(f"net {name}: + PROPERTY not understood", line)
                for position in range(index, end, 2):
                    net.options["PROPERTY " + words[position]] = words[position + 1]
                index = end
            else:
                self.fail(f"net {name}: + {keyword} is not supported", line)
        self.uses[name] = net.use()
        if "NONDEFAULTRULE" in net.options:
            net.rules.add(net.options["NONDEFAULTRULE"])
        if net.use() == "CLOCK":
            self.nets[name] = net

    def wiring(self, net, status, words, index, line):
        """Paths of one + ROUTED (FIXED, COVER, NOSHIELD), each cut into wires, vias and rects."""
        count = len(words)
        items = net.routing
        while True:
            if index >= count:
                self.fail(f"net {net.name}: + {status} without a layer", line)
            layer = words[index]
            index += 1
            rule = ""
            if index < count and words[index] == "TAPER":
                rule = "TAPER"
                index += 1
            elif index < count and words[index] == "TAPERRULE":
                if index + 1 >= count:
                    self.fail(f"net {net.name}: TAPERRULE without a name", line)
                rule = "TAPERRULE " + words[index + 1]
                net.rules.add(words[index + 1])
                index += 2
            if index < count and words[index] == "STYLE":
                if index + 1 >= count:
                    self.fail(f"net {net.name}: STYLE without a number", line)
                rule += " STYLE " + words[index + 1]
                index += 2
            here = (status, layer, rule)
            point = None
            mask = ""
            elements = 0
            after_via = False
            while index < count and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    new_point, index = self.point(net, words, index, point, line)
                    if point is not None:
                        ends = sorted((point, new_point))
                        items[("wire",) + here + (mask, ends[0], ends[1])] += 1
                        elements += 1
                    point = new_point
                    mask = ""
                    after_via = False
                elif point is None:
                    self.fail(f"net {net.name}: {word} before the first point of a {layer} path", line)
                elif word == "MASK":
                    if index + 1 >= count or mask:
                        self.fail(f"net {net.name}: MASK not understood", line)
                    mask = words[index + 1]
                    index += 2
                elif word == "RECT":
                    box = words[index + 1:index + 7]
                    if len(box) != 6 or box[0] != "(" or box[5] != ")":
                        self.fail(f"net {net.name}: RECT not understood", line)
                    items[("rect",) + here + (mask, point, tuple(number(net, value, self, line) for value in box[1:5]))] += 1
                    elements += 1
                    mask = ""
                    index += 7
                elif word == "VIRTUAL":
                    if index + 1 >= count or words[index + 1] != "(":
                        self.fail(f"net {net.name}: VIRTUAL not understood", line)
                    new_point, index = self.point(net, words, index + 1, point, line)
                    items[("virtual",) + here + (point, new_point)] += 1
                    elements += 1
                    point = new_point
                else:
                    if after_via or word in KEYWORDS or word.lstrip("-").isdigit():
                        self.fail(f"net {net.name}: {word} not understood in a {layer} path", line)
                    after_via = True
                    orient = ""
                    index += 1
                    if index < count and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    items[("via",) + here + (mask, point, word, orient)] += 1
                    net.vias.add(word)
                    elements += 1
                    mask = ""
                    # A via moves the path to its other layer, which only the
                    # via's own definition names, so later items carry the via.
                    here = (status, layer + " > " + word, rule)
            if point is None:
                self.fail(f"net {net.name}: a {layer} path without points", line)
            if mask:
                self.fail(f"net {net.name}: MASK at the end of a path", line)
            if not elements:
                items[("point",) + here + (point,)] += 1
            if index >= count or words[index] == "+":
                return index
            index += 1

    def point(self, net, words, index, previous, line):
        close = index + 3
        if close < len(words) and words[close] == ")":
            values = words[index + 1:close]
        elif close + 1 < len(words) and words[close + 1] == ")":
            values = words[index + 1:close + 1]
            close += 1
        else:
            self.fail(f"net {net.name}: point not understood near {' '.join(words[index:index + 5])}", line)
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.fail(f"net {net.name}: * in the first point of a path", line)
                coordinates.append(previous[axis])
            else:
                coordinates.append(number(net, value, self, line))
        extension = number(net, values[2], self, line) if len(values) == 3 else None
        return (coordinates[0], coordinates[1], extension), close + 1

    def add_special(self, words, line):
        name = words[1]
        if name in self.special:
            self.fail(f"special net {name} is defined twice", line)
        use = ""
        for index in range(2, len(words) - 2):
            if words[index] == "+" and words[index + 1] == "USE":
                use = words[index + 2]
        if use in ("POWER", "GROUND"):
            self.special[name] = (use, None)
            return
        self.special[name] = (use, special_pieces(words[2:]))


def number(net, value, layout, line):
    try:
        return int(value)
    except ValueError:
        layout.fail(f"net {net.name}: {value} is not an integer", line)


def definition(words):
    """A VIAS or NONDEFAULTRULES entry as its set of + clauses."""
    clauses = []
    current = []
    for word in words:
        if word == "+" and current:
            clauses.append(" ".join(current))
            current = []
        current.append(word)
    if current:
        clauses.append(" ".join(current))
    return collections.Counter(clauses)


def special_pieces(words):
    """Special wiring cut at every NEW and every + that opens a shape, pins kept whole."""
    pieces = collections.Counter()
    current = []
    opening = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA", "USE", "SOURCE", "WEIGHT",
               "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE", "PROPERTY"}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(" and not current:
            close = words.index(")", index) if ")" in words[index:] else len(words) - 1
            pieces["pin " + " ".join(words[index:close + 1])] += 1
            index = close + 1
            continue
        if word == "NEW" or (word == "+" and index + 1 < len(words) and words[index + 1] in opening):
            if current:
                pieces[" ".join(current)] += 1
            current = []
        current.append(word)
        index += 1
    if current:
        pieces[" ".join(current)] += 1
    return pieces


def show(item):
    kind, status, layer, rule = item[:4]
    rest = item[4:]
    prefix = f"{status} {layer}" + (f" {rule}" if rule else "")

    def place(point):
        x, y, extension = point
        return f"( {x} {y}" + (f" {extension}" if extension is not None else "") + " )"

    if kind == "wire":
        mask, first, second = rest
        return f"{prefix} {place(first)} {'MASK ' + mask + ' ' if mask else ''}{place(second)}"
    if kind == "via":
        mask, point, via, orient = rest
        return f"{prefix} {place(point)} {'MASK ' + mask + ' ' if mask else ''}{via}{' ' + orient if orient else ''}"
    if kind == "rect":
        mask, point, box = rest
        return f"{prefix} {place(point)} {'MASK ' + mask + ' ' if mask else ''}RECT ( {' '.join(map(str, box))} )"
    if kind == "virtual":
        return f"{prefix} {place(rest[0])} VIRTUAL {place(rest[1])}"
    return f"{prefix} {place(rest[0])}"


def counter_difference(base, new):
    return sorted((base - new).elements()), sorted((new - base).elements())


def compare_net(name, base, new):
    """Differences of one clock net, as lines."""
    lines = []
    if base is None or new is None:
        present, absent = ("NEW", "BASE") if base is None else ("BASE", "NEW")
        return [f"a clock net in {present} only"]
    for key in sorted(set(base.options) | set(new.options)):
        if base.options.get(key) != new.options.get(key):
            lines.append(f"+ {key}: {base.options.get(key, '(none)')} in BASE, {new.options.get(key, '(none)')} in NEW")
    lost, gained = counter_difference(base.pins, new.pins)
    lines += [f"pin only in BASE: ( {pin} )" for pin in lost]
    lines += [f"pin only in NEW: ( {pin} )" for pin in gained]
    lost, gained = counter_difference(base.routing, new.routing)
    lines += [f"routing only in BASE: {show(item)}" for item in lost]
    lines += [f"routing only in NEW: {show(item)}" for item in gained]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the released layout")
    parser.add_argument("new", help="DEF of the changed layout")
    args = parser.parse_args()

    started = time.time()
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            base, new = pool.map(Layout, (args.base, args.new))
    except CannotRun as error:
        print(f"CLOCK ROUTES FAIL: the check cannot run: {error}")
        sys.exit(2)

    print(f"BASE {args.base}: {len(base.uses)} nets, {len(base.nets)} clock nets")
    print(f"NEW  {args.new}: {len(new.uses)} nets, {len(new.nets)} clock nets")
    differing = {}
    if base.units != new.units:
        differing["(units)"] = [f"UNITS DISTANCE MICRONS {base.units} in BASE, {new.units} in NEW"]

    # Clock nets
    names = sorted(set(base.nets) | set(new.nets))
    for name in names:
        lines = compare_net(name, base.nets.get(name), new.nets.get(name))
        if lines and (name not in base.nets or name not in new.nets):
            other = new if name not in new.nets else base
            use = other.uses.get(name)
            lines = [lines[0] + (f", USE {use or '(none)'} in {'NEW' if other is new else 'BASE'}"
                                 if use is not None else ", absent from the other DEF")]
        if lines:
            differing[name] = lines

    # Vias and rules that clock nets name
    for kind, base_table, new_table, attribute in (("via", base.vias, new.vias, "vias"),
                                                   ("rule", base.rules, new.rules, "rules")):
        users = collections.defaultdict(set)
        for layout in (base, new):
            for net in layout.nets.values():
                for used in getattr(net, attribute):
                    users[used].add(net.name)
        for used in sorted(users):
            if base_table.get(used) != new_table.get(used):
                where = "BASE" if used in base_table else "the technology LEF"
                where_new = "NEW" if used in new_table else "the technology LEF"
                differing[f"({kind} {used})"] = [f"{kind} {used} is defined differently in {where} and {where_new}, "
                                                 f"used by {len(users[used])} clock nets, first {min(users[used])}"]

    # Special wiring of clock nets
    special = 0
    for name in sorted(set(base.special) | set(new.special)):
        base_use, base_pieces = base.special.get(name, ("", None))
        new_use, new_pieces = new.special.get(name, ("", None))
        if name not in names and "CLOCK" not in (base_use, new_use):
            continue
        special += 1
        if base_pieces != new_pieces:
            lost, gained = counter_difference(base_pieces or collections.Counter(), new_pieces or collections.Counter())
            differing.setdefault(name, []).extend([f"special wiring only in BASE: {piece}" for piece in lost]
                                                  + [f"special wiring only in NEW: {piece}" for piece in gained])

    print(f"{len(names)} clock nets compared ({sum(1 for name in names if name in base.nets and name in new.nets)} in both), "
          f"{sum(sum(net.routing.values()) for net in base.nets.values())} routing items in BASE, "
          f"{special} with special wiring, {time.time() - started:.0f} s")
    for name, lines in differing.items():
        print(f"differs: {name} ({len(lines)} differences)")
        for text in lines[:SHOWN]:
            print(f"  {text}")
        if len(lines) > SHOWN:
            print(f"  ... {len(lines) - SHOWN} more")
    if differing:
        listed = ", ".join(list(differing)[:6]) + (", ..." if len(differing) > 6 else "")
        print(f"CLOCK ROUTES FAIL: {len(differing)} of {len(names)} clock nets or their vias differ: {listed}")
        sys.exit(1)
    if not names:
        print("CLOCK ROUTES FAIL: neither DEF has a USE CLOCK net")
        sys.exit(1)
    print(f"CLOCK ROUTES PASS: {len(names)} clock nets identical in pins and routing")


if __name__ == "__main__":
    main()
