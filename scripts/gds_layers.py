#!/usr/bin/env python3
"""Layers on which two GDS files differ, by the XOR of the flattened top cell."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

NUMBERS = re.compile(r"^(\d+)/(\d+)")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class CannotRun(Exception):
    pass


def default_map():
    if os.environ.get("KLAYOUT_TECH_FILE"):
        return os.environ["KLAYOUT_TECH_FILE"]
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow, "platforms", "asap7", "KLayout", "asap7.lyt")


def read_names(path):
    """Layer names by (layer, datatype) from a KLayout .lyt, .lyp or a plain name-to-number list."""
    names = {}
    try:
        if path.endswith(".lyt"):
            root = ElementTree.parse(path).getroot()
            # The LEF/DEF layer map is the one the flow streams its DEF with,
            # so its names come first. The layer properties name the rest.
            for layer_map in root.iter("layer-map"):
                for name, layer, datatype in MAP_ENTRY.findall(layer_map.text or ""):
                    names.setdefault((int(layer), int(datatype)), name)
            properties = root.findtext("layer-properties_file")
            if properties:
                lyp = os.path.join(os.path.dirname(path), properties.strip())
                for key, name in read_names(lyp).items():
                    names.setdefault(key, name)
        elif path.endswith(".lyp"):
            root = ElementTree.parse(path).getroot()
            for entry in root.iter("properties"):
                source = NUMBERS.match((entry.findtext("source") or "").strip())
                if not source:
                    continue
                label = (entry.findtext("name") or "").strip()
                # Names read like "19 / 0 M1 drawing"
                label = re.sub(r"^\d+\s*/\s*\d+\s*", "", label)
                if label:
                    names.setdefault((int(source.group(1)), int(source.group(2))), label)
        else:
            with open(path) as stream:
                for line in stream:
                    words = line.replace(":", " ").split()
                    if not words or words[0].startswith("#"):
                        continue
                    numbers = [word for word in words if NUMBERS.match(word)]
                    if numbers:
                        layer, datatype = NUMBERS.match(numbers[0]).groups()
                        names.setdefault((int(layer), int(datatype)), words[0])
                    elif len(words) >= 4 and words[-1].isdigit() and words[-2].isdigit():
                        names.setdefault((int(words[-2]), int(words[-1])), " ".join(words[:-2]))
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read layer map {path}: {error}")
    if not names:
        raise CannotRun(f"layer map {path} names no layers")
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read GDS {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read GDS {path}: {error}")
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CannotRun(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, layout.cell(top_name)


def compare(base_path, new_path, top_name, tile_um, threads):
    base, base_top = load(base_path, top_name)
    new, new_top = load(new_path, top_name)
    keys = sorted({(info.layer, info.datatype) for layout in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    def index(layout, key):
        found = layout.find_layer(db.LayerInfo(*key))
        return found if found is not None else layout.layer(db.LayerInfo(*key))

    # One pass over the tiles takes every layer. The new file is scaled to
    # the base file's database unit if the two differ.
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    scale = db.ICplxTrans(new.dbu / base.dbu)
    results = []
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base_top.begin_shapes_rec(index(base, key)))
        processor.input(f"b{number}", new_top.begin_shapes_rec(index(new, key)), scale)
        region = db.Region()
        results.append(region)
        processor.output(f"x{number}", region)
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("GDS layer XOR")

    rows = []
    for key, region in zip(keys, results):
        region.merge()
        if not region.is_empty():
            rows.append((key, region.area() * base.dbu * base.dbu, region.count()))
    return keys, rows, base.dbu, new.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--map", default=default_map(), help="KLayout technology (.lyt), layer properties (.lyp) or layer list")
    parser.add_argument("--out", help="copy of the table")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    lines = []
    try:
        if db is None:
            raise CannotRun("the Python module klayout.db is not installed for this interpreter")
        names = read_names(args.map)
        keys, rows, base_dbu, new_dbu = compare(args.base, args.new, args.top, args.tile, args.threads)
    except CannotRun as error:
        print(f"GDS LAYERS FAIL: the check cannot run: {error}")
        sys.exit(2)
    elapsed = time.time() - started

    lines.append(f"GDS layers of {args.top}: {args.base} against {args.new}")
    lines.append(f"layer names from {args.map}")
    units = f"database unit {base_dbu:g} um" + (f" (NEW {new_dbu:g} um, scaled)" if new_dbu != base_dbu else "")
    lines.append(f"{len(keys)} layers compared, {units}, {args.tile:g} um tiles on {args.threads} threads, {elapsed:.0f} s")
    lines.append("")
    lines.append(f"{'layer':16s} {'GDS':>8s} {'XOR um2':>12s} {'polygons':>9s}")
    for (layer, datatype), area, count in rows:
        name = names.get((layer, datatype), "-")
        lines.append(f"{name:16s} {f'{layer}/{datatype}':>8s} {area:12.4f} {count:9d}")
    if not rows:
        lines.append("(no layer differs)")
    lines.append("")
    lines.append(f"GDS LAYERS: {len(rows)} of {len(keys)} layers differ"
                 + (": " + ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key, _area, _count in rows) if rows else ""))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            with open(args.out, "w") as stream:
                stream.write(text)
        except OSError as error:
            print(f"GDS LAYERS FAIL: cannot write {args.out}: {error.strerror}")
            sys.exit(2)


if __name__ == "__main__":
    main()
