#!/usr/bin/env python3
"""Mask list of a metal-only change"""

import argparse
import collections
import itertools
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EPILOG = """exit status: 0 when only allowed layers differ, 1 when an input can't be read or a layer can't be named,
2 when a base layer differs, 3 when another layer outside the allowed list differs"""


class InputError(Exception):
    pass


def say(text):
    print(f"mask list: {text}", flush=True)


def read_names(technology_path, numbered):
    """Layer names by (layer, datatype): the layer properties first, then the technology's layer map, then the
    caller's numbers for layers that the DEF reader makes and the GDS writer numbers."""
    technology = db.Technology()
    try:
        technology.load(technology_path)
    except RuntimeError as error:
        raise InputError(f"can't read {technology_path} ({error})")
    properties_path = pathlib.Path(technology_path).parent / technology.layer_properties_file
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"can't read {properties_path} ({error})")

    # Take "19 / 0 M1 drawing" as M1 and "19 / 251 M1 pin" as M1 pin
    names = {}
    for entry in properties.iter("properties"):
        name = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)(?: drawing)?\s*", entry.findtext("name") or "")
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))

    # Add the LEF/DEF layer map's names, and the DEF reader's own layers, which have no numbers there
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        found = re.fullmatch(r"(\S+) : (\d+)/(\d+)", line.strip())
        if found:
            names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))
    reader_layers = {config.cell_outline_layer, config.placement_blockage_layer, config.region_layer}
    for item in numbered:
        found = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not found or found.group(3) not in reader_layers:
            raise InputError(f"--numbered takes LAYER/DATATYPE=NAME with a name of the DEF reader's layers in "
                             f"{technology_path} ({' '.join(sorted(reader_layers))}), not {item}")
        names.setdefault((int(found.group(1)), int(found.group(2))), found.group(3))
    return names


def read_gds(path, top_name):
    if not pathlib.Path(path).is_file():
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"can't read {path} ({error})")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"no cell {top_name} in {path}, whose top cells are "
                         f"{' '.join(cell.name for cell in layout.top_cells()) or 'none'}")
    return layout, top


def flat_texts(layout, top, index):
    """Texts of the layer under the top cell, flattened, as a count of (string, x, y)."""
    texts = collections.Counter()
    if any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
           for cell in layout.each_cell()):
        for text in db.Texts(top.begin_shapes_rec(index)).each():
            texts[(text.string, text.x, text.y)] += 1
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG)
    parser.add_argument("--base", required=True, help="GDS of the base layers")
    parser.add_argument("--changed", required=True, help="GDS of the change, same top cell")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--allowed", nargs="+", required=True, metavar="LAYER",
                        help="layers that the change may alter, by name")
    parser.add_argument("--base-layers", nargs="+", required=True, metavar="LAYER",
                        help="layers of the base, by name, which must not change")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit, .lyt")
    parser.add_argument("--numbered", nargs="*", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="numbers that the GDS writer gave the DEF reader's own layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tsv", help="mask list to write, as TSV")
    parser.add_argument("--rst", help="mask list to write, as a reStructuredText table")
    options = parser.parse_args()
    started = time.time()

    # Drop the outputs of an earlier run
    for path in (options.tsv, options.rst):
        if path:
            pathlib.Path(path).unlink(missing_ok=True)

    # Read the layer names and both layouts
    try:
        names = read_names(options.technology, options.numbered)
        known = set(names.values())
        unknown = [name for name in options.allowed + options.base_layers if name not in known]
        if unknown:
            raise InputError(f"no layer named {' '.join(unknown)} in {options.technology} or its layer properties")
        both = set(options.allowed) & set(options.base_layers)
        if both:
            raise InputError(f"{' '.join(sorted(both))} both allowed and base")
        say(f"{len(names)} layer names from {options.technology}")
        base, base_top = read_gds(options.base, options.top)
        say(f"read {options.base}, {base.cells()} cells, {len(base.layer_indexes())} layers "
            f"({time.time() - started:.1f} s)")
        changed, changed_top = read_gds(options.changed, options.top)
        say(f"read {options.changed}, {changed.cells()} cells, {len(changed.layer_indexes())} layers "
            f"({time.time() - started:.1f} s)")
        if base.dbu != changed.dbu:
            raise InputError(f"database units differ, {base.dbu} um against {changed.dbu} um")
        layers = sorted({(info.layer, info.datatype) for layout in (base, changed)
                         for info in (layout.get_info(index) for index in layout.layer_indexes())})
        unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
        if unnamed:
            raise InputError(f"no name for layer {' '.join(unnamed)} in the kit's files or --numbered")
    except InputError as error:
        say(f"FAIL, {error}")
        return 1

    # Compare each layer's flat, merged shapes over the whole hierarchy. The exclusive or takes one pass over
    # both hierarchies, and only a layer that differs is split into added and removed parts.
    store = db.DeepShapeStore()
    store.threads = options.threads
    square = base.dbu * base.dbu
    rows = []
    for layer, datatype in layers:
        name = names[(layer, datatype)]
        kind = "may change" if name in options.allowed else "base" if name in options.base_layers else "fixed"
        info = db.LayerInfo(layer, datatype)
        begun = time.time()
        try:
            base_index = base.layer(info)
            changed_index = changed.layer(info)
            base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
            changed_region = db.Region(changed_top.begin_shapes_rec(changed_index), store)
            difference = base_region ^ changed_region
            added = removed = db.Region()
            if not difference.is_empty():
                added = (difference & changed_region).flatten().merged()
                removed = (difference & base_region).flatten().merged()
            base_texts = flat_texts(base, base_top, base_index)
            changed_texts = flat_texts(changed, changed_top, changed_index)
        except RuntimeError as error:
            say(f"FAIL, can't compare {name} ({layer}/{datatype}): {error}")
            return 1
        texts_added = changed_texts - base_texts
        texts_removed = base_texts - changed_texts
        row = {"name": name, "gds": f"{layer}/{datatype}", "kind": kind,
               "added": added.count() + texts_added.total(), "removed": removed.count() + texts_removed.total(),
               "added_um2": added.area() * square, "removed_um2": removed.area() * square}
        row["remake"] = "yes" if row["added"] or row["removed"] else "no"
        rows.append(row)
        say(f"{name} ({row['gds']}, {kind}): {row['added']} added, {row['removed']} removed "
            f"({time.time() - begun:.1f} s)")

        # Place the first few changed shapes
        for label, region in (("added", added), ("removed", removed)):
            for polygon in itertools.islice(region.each(), 3):
                say(f"  {label} {polygon.bbox().to_dtype(base.dbu)} um, {polygon.area() * square:.4f} um2")
        for label, texts in (("added", texts_added), ("removed", texts_removed)):
            for string, x, y in itertools.islice(texts, 3):
                say(f"  {label} text {string} at ({x * base.dbu:.3f}, {y * base.dbu:.3f}) um")

    # Write the list
    columns = ["name", "gds", "kind", "added", "removed", "added_um2", "removed_um2", "remake"]
    if options.tsv:
        lines = ["\t".join(columns)]
        for row in rows:
            lines.append("\t".join(f"{row[column]:.4f}" if column.endswith("um2") else str(row[column])
                                   for column in columns))
        pathlib.Path(options.tsv).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(options.tsv).write_text("\n".join(lines) + "\n")
        say(f"wrote {options.tsv}")
    if options.rst:
        write_rst(options.rst, rows, options)
        say(f"wrote {options.rst}")

    # Judge the layers that differ
    remade = [row for row in rows if row["remake"] == "yes"]
    listed = " ".join(f"{row['name']} ({row['gds']})" for row in remade)
    say(f"masks to make again: {listed or 'none'}")
    base_faults = [row for row in remade if row["kind"] == "base"]
    fixed_faults = [row for row in remade if row["kind"] == "fixed"]
    elapsed = time.time() - started
    if base_faults or fixed_faults:
        parts = [f"{kind} layers differ: {' '.join(row['name'] + ' (' + row['gds'] + ')' for row in faults)}"
                 for kind, faults in (("base", base_faults), ("fixed", fixed_faults)) if faults]
        say(f"FAIL, {'; '.join(parts)} ({elapsed:.0f} s)")
        return 2 if base_faults else 3
    say(f"PASS, {len(rows)} layers, {len(remade)} to make again, all in the allowed list ({elapsed:.0f} s)")
    return 0


def write_rst(path, rows, options):
    """Rows of the allowed layers and of every layer that differs, in a simple table."""
    shown = [row for row in rows if row["kind"] == "may change" or row["remake"] == "yes"]
    header = ["Layer", "GDS", "Kind", "Added", "Removed", "Added (um2)", "Removed (um2)", "Remake"]
    table = [header] + [[row["name"], row["gds"], row["kind"], str(row["added"]), str(row["removed"]),
                         f"{row['added_um2']:.4f}", f"{row['removed_um2']:.4f}", row["remake"]] for row in shown]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table[1:]]
    lines.append(rule)
    unchanged = len(rows) - len(shown)
    lines += ["", f"Base ``{options.base}``, changed ``{options.changed}``, top cell ``{options.top}``. "
              f"The other {unchanged} of the {len(rows)} layers in either file are the same in both."]
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
