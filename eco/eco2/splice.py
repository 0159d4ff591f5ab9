#!/usr/bin/env python3
"""Wiring of the ECO's nets from the scratch DEF, spliced into the edited DEF.

    splice.py EDIT.def SCRATCH.def NETS.txt PIN_CHANGES.txt OUT.def TECH.lef

Every other line of the edited DEF is kept as it is. A new net must have
the same connections in both files. A net that kept its 2.0 wiring keeps it,
and the wiring of the branch that joins its gained pins (pin changes of the
edit) is appended; in the scratch DEF it holds only those pins and their
anchors. Every via that the new wiring uses must be a via of the technology
LEF or of the edited DEF, or is taken over from the scratch DEF.
"""

import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a DEF section by name, as line ranges."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if not match:
            raise SystemExit(f"splice.py: line {index + 1} does not start an entry: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed_vias(text):
    vias = set()
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        for word in re.findall(r"\)\s+([A-Za-z_]\w*)", part):
            if word not in ("RECT", "MASK", "VIRTUAL"):
                vias.add(word)
    return vias


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    edit_path, scratch_path, nets_path, changes_path, out_path, lef_path = sys.argv[1:]
    tech_vias = set(re.findall(r"^\s*VIA\s+(\S+)", open(lef_path).read(), flags=re.M))
    if not tech_vias:
        raise SystemExit(f"splice.py: no via in {lef_path}")
    edit = open(edit_path).read().split("\n")
    scratch = open(scratch_path).read().split("\n")
    names = [line.strip() for line in open(nets_path) if line.strip()]
    gained = {}
    for line in open(changes_path):
        words = line.split()
        if words and words[0] == "gained":
            gained.setdefault(words[1], []).append((words[2], words[3]))

    edit_nets = entries(edit, *sections(edit, "NETS"))
    scratch_nets = entries(scratch, *sections(scratch, "NETS"))
    edit_vias = entries(edit, *sections(edit, "VIAS"))
    scratch_vias = entries(scratch, *sections(scratch, "VIAS"))

    # DEF escapes the brackets of a name
    def def_name(name):
        return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)

    replacements = {}
    new_vias = []
    for name in names:
        key = def_name(name)
        if key not in edit_nets:
            raise SystemExit(f"splice.py: net {name} is missing from the edited DEF")
        first, last = edit_nets[key]
        old = "\n".join(edit[first:last])
        kept = "+ ROUTED" in old
        if kept and name not in gained:
            # Wiring kept and cut only: nothing was routed for it
            continue
        if key not in scratch_nets:
            raise SystemExit(f"splice.py: net {name} is missing from the scratch DEF")
        first, last = scratch_nets[key]
        new = "\n".join(scratch[first:last])
        if "+ ROUTED" not in new:
            raise SystemExit(f"splice.py: net {name} has no wiring in the scratch DEF")
        if kept:
            # The scratch net holds the gained pins and their anchors only
            if not set(connections(new)) <= set(connections(old)):
                raise SystemExit(f"splice.py: net {name} has other connections in the scratch DEF")
            for cell, pin in gained[name]:
                if (cell, pin) not in connections(new):
                    raise SystemExit(f"splice.py: gained pin {cell}/{pin} of {name} is not in the scratch DEF")
        elif connections(old) != connections(new):
            raise SystemExit(f"splice.py: net {name} has other connections in the scratch DEF")
        for via in routed_vias(new):
            if via in edit_vias or via in tech_vias:
                continue
            if via not in scratch_vias:
                raise SystemExit(f"splice.py: net {name} uses via {via}, defined in neither DEF")
            if via not in new_vias:
                new_vias.append(via)
        if kept:
            # The new branch's wiring follows the kept wiring of the net
            branch = new.split("+ ROUTED", 1)[1].rstrip()
            if not branch.endswith(";"):
                raise SystemExit(f"splice.py: net {name}: wiring does not end its scratch entry")
            body = old.rstrip()
            if not body.endswith(";"):
                raise SystemExit(f"splice.py: net {name}: entry does not end in the edited DEF")
            merged = body[:-1].rstrip() + "\n      NEW " + branch.strip()
            replacements[edit_nets[key][0]] = (edit_nets[key][1], merged.split("\n"))
        else:
            replacements[edit_nets[key][0]] = (edit_nets[key][1], scratch[scratch_nets[key][0]:scratch_nets[key][1]])

    out = []
    index = 0
    vias_start, vias_end = sections(edit, "VIAS")
    while index < len(edit):
        if index == vias_start and new_vias:
            count = int(re.match(r"^VIAS\s+(\d+)", edit[index]).group(1)) + len(new_vias)
            out.append(f"VIAS {count} ;")
            index += 1
            continue
        if index == vias_end and new_vias:
            for via in new_vias:
                first, last = scratch_vias[via]
                out.extend(scratch[first:last])
        if index in replacements:
            last, lines = replacements[index]
            out.extend(lines)
            index = last
            continue
        out.append(edit[index])
        index += 1
    open(out_path, "w").write("\n".join(out))
    print(f"splice.py: {len(replacements)} nets spliced, {len(new_vias)} vias taken over")


if __name__ == "__main__":
    main()
