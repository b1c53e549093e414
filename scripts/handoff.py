#!/usr/bin/env python3
"""Hand-off folder of the top"""

import argparse
import gzip
import hashlib
import pathlib
import re
import shutil
import sys
import textwrap

import klayout.db as db

from build_source import StampError, describe

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

failures = []
passes = []


def check(ok, text):
    """Print one item as it is checked, and keep it with the passes or the failures."""
    print(("handoff: pass  " if ok else "handoff: FAIL  ") + text, flush=True)
    (passes if ok else failures).append(text)


def def_pins(path):
    """Die and pin shapes of a DEF, in microns: {pin: [(layer, box), ...]}."""
    lines = []
    with open(path) as source:
        for line in source:
            lines.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(lines)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    pins = {}
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in body.split(";"):
        words = item.split()
        if not words:
            continue
        shapes = []
        waiting = []
        tokens = iter(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item))
        for layer, x1, y1, x2, y2, x, y, orientation in tokens:
            if layer:
                waiting.append((layer, int(x1), int(y1), int(x2), int(y2)))
                continue
            turn = ORIENTATIONS[orientation]
            for name, a, b, c, d in waiting:
                corners = [turn(a, b), turn(c, d)]
                xs = [int(x) + point[0] for point in corners]
                ys = [int(y) + point[1] for point in corners]
                shapes.append((name, tuple(round(value / units, 3) for value in (min(xs), min(ys), max(xs), max(ys)))))
            waiting = []
        pins[words[1]] = shapes
    return (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])), pins


def lef_macro(path, name):
    """Size, pin shapes with each pin's use, and obstructions of one macro in a LEF."""
    size = None
    pins = {}
    uses = {}
    obstructions = {}
    inside = False
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
            uses[pin] = "SIGNAL"
        elif pin and words[0] == "USE":
            uses[pin] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            inside = False
    return size, pins, uses, obstructions


def edge(box, die):
    """Die edge that a pin shape touches, or 'inside'."""
    sides = [side for side, touched in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                        ("east", box[2] == die[2]), ("north", box[3] == die[3])) if touched]
    return sides[0] if len(sides) == 1 else "inside"


def liberty_header(path):
    """Library name and nominal voltage and temperature of a Liberty file."""
    with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as source:
        text = source.read(20000)
    name = re.search(r"library\s*\(\s*\"?([^\s\")]+)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if not (name and voltage and temperature):
        return None
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


def libraries_read(log):
    """Liberty files that a layout session's log reports as read."""
    return {line.split()[1] for line in pathlib.Path(log).read_text().splitlines()
            if line.startswith("read ") and re.search(r"\.lib(\.gz)?$", line.split()[1])}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def paragraph(text):
    """A paragraph wrapped to the width of the project's files."""
    return textwrap.wrap(text, 110) + [""]


def table(header, rows):
    """A reStructuredText list table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--stage", required=True, help="the final layout stage of both levels")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--black-boxes", nargs="+", required=True, help="SRAM masters that the GDS leaves empty")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract of the top")
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--view-logs", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="logs of the sessions that wrote each timing model")
    parser.add_argument("--view-sdc", required=True, help="constraints that the timing models were written from")
    parser.add_argument("--slow-libraries", nargs="+", required=True)
    parser.add_argument("--fast-libraries", nargs="+", required=True)
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("TOP", "TILE"))
    parser.add_argument("--spef", nargs=2, required=True, metavar=("TOP", "TILE"))
    parser.add_argument("--sdc", nargs="+", required=True, help="each mode's resolved constraints, NAME.MODE.sdc")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SLOW", "FAST"), help="flat timing reports")
    parser.add_argument("--spares", nargs=2, required=True, metavar=("TOP", "TILE"), help="spare check's lists")
    parser.add_argument("--source", required=True, type=pathlib.Path, help="the build's source record")
    parser.add_argument("--tile-stage", help="the tile's final layout stage, where it differs from the top's")
    parser.add_argument("--masks", nargs=2, metavar=("TOP", "TILE"), help="mask lists against the base layouts")
    parser.add_argument("--abstract-sum", help="SHA-256 that the abstract must have, that of the base release")
    arguments = parser.parse_args()

    # Name the build that the views come from, before any check
    try:
        build = describe(arguments.source)
    except StampError as error:
        print(f"handoff: FAIL, {error}, folder not written")
        sys.exit(1)
    print(f"handoff: views of {build}", flush=True)

    out = pathlib.Path(arguments.out)
    top = pathlib.Path(arguments.def_file).stem
    tile = pathlib.Path(arguments.netlists[1]).stem
    slow_only = set(arguments.slow_libraries) - set(arguments.fast_libraries)
    fast_only = set(arguments.fast_libraries) - set(arguments.slow_libraries)

    # Abstract against the final DEF: outline, then every pin's layer and shapes, then the edges
    die, placed = def_pins(arguments.def_file)
    size, abstract, uses, obstructions = lef_macro(arguments.lef, top)
    print(f"handoff: {len(placed)} pins in {arguments.def_file}, {len(abstract)} in {arguments.lef}", flush=True)
    check(size == (round(die[2] - die[0], 3), round(die[3] - die[1], 3)),
          f"abstract size {size} against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    check(set(placed) == set(abstract), f"abstract and DEF name the same {len(placed)} pins"
          + "".join(f", {name} only in one" for name in sorted(set(placed) ^ set(abstract))[:5]))
    moved = [name for name in sorted(set(placed) & set(abstract)) if sorted(placed[name]) != sorted(abstract[name])]
    check(not moved, f"every pin has the DEF's layer and shapes in the abstract ({len(moved)} differ"
          + (f": {' '.join(moved[:5])})" if moved else ")"))
    signals = [name for name in abstract if uses[name] in ("SIGNAL", "CLOCK")]
    counts = {}
    for name in signals:
        for source, shapes in (("lef", abstract[name]), ("def", placed.get(name, []))):
            for layer, box in shapes[:1]:
                key = (edge(box, (0.0, 0.0) + size) if source == "lef" else edge(box, die), layer)
                counts.setdefault(key, {"lef": 0, "def": 0})[source] += 1
    check(all(count["lef"] == count["def"] for count in counts.values()),
          "signal pins by edge and layer: " + ", ".join(f"{edge_name} {layer} {count['lef']}"
                                                       for (edge_name, layer), count in sorted(counts.items())))
    check(not any(edge_name == "inside" for edge_name, _ in counts), "every signal pin touches one die edge")
    supplies = {name: sorted({layer for layer, _ in abstract[name]}) for name in abstract if name not in signals}
    outline = (0.0, 0.0) + size
    covered = sorted(layer for layer, boxes in obstructions.items() if outline in boxes)
    check(bool(obstructions), f"obstructions on {len(obstructions)} layers, the whole outline on {len(covered)}")

    # GDS: the top cell, the tile drawn, and the SRAMs as empty cells
    layout = db.Layout()
    layout.read(arguments.gds)
    top_cell = layout.top_cell()
    print(f"handoff: read {arguments.gds}, top cell {top_cell.name}, {layout.cells()} cells", flush=True)
    check(top_cell.name == top, f"GDS top cell {top_cell.name}")
    placements = {}
    for instance in top_cell.each_inst():
        placements[instance.cell.name] = placements.get(instance.cell.name, 0) + instance.size()
    tile_cell = layout.cell(tile)
    check(tile_cell is not None and not tile_cell.is_empty() and placements.get(tile, 0) > 0,
          f"{tile} drawn in the GDS, {placements.get(tile, 0)} instances")
    sram_notes = []
    for name in arguments.black_boxes:
        cell = layout.cell(name)
        shapes = None
        if cell is not None:
            shapes = sum(db.Region(cell.begin_shapes_rec(layer)).count() for layer in layout.layer_indexes())
        check(shapes == 0 and placements.get(name, 0) > 0,
              f"{name} in the GDS as an empty cell ({shapes} shapes), {placements.get(name, 0)} instances")
        sram_notes.append((name, placements.get(name, 0), shapes))

    # Timing models: one corner a session, from constraints without driving cells
    view_sdc = pathlib.Path(arguments.view_sdc).read_text()
    drivers = len(re.findall(r"^\s*set_driving_cell", view_sdc, re.M))
    check(drivers == 0, f"{arguments.view_sdc} sets {drivers} driving cells")
    corners = {}
    for corner, liberty, log, own, other, kit in (
            ("SS", arguments.liberty[0], arguments.view_logs[0], slow_only, fast_only, arguments.slow_libraries[0]),
            ("FF", arguments.liberty[1], arguments.view_logs[1], fast_only, slow_only, arguments.fast_libraries[0])):
        read = libraries_read(log)
        check(bool(read & own) and not read & other,
              f"{corner} model's session read {len(read & own)} files of its corner and {len(read & other)} of the other")
        header = liberty_header(pathlib.Path(liberty))
        expected = liberty_header(pathlib.Path(kit))
        check(header is not None and expected is not None and header[1:] == expected[1:],
              f"{liberty} is library {header[0] if header else '?'} at {header[1] if header else '?'} V, "
              f"{header[2] if header else '?'} C, as the kit's {corner} cells")
        corners[corner] = header

    # Resolved constraints name no library, so that each corner takes its own driving cell
    modes = {}
    for path in arguments.sdc:
        mode = pathlib.Path(path).suffixes[-2].lstrip(".")
        text = pathlib.Path(path).read_text()
        named = len(re.findall(r"^set_driving_cell .*-library", text, re.M))
        check(named == 0, f"{path}: {named} driving cells name a library")
        modes[mode] = path

    # netlists and parasitics of both levels
    for path, module in zip(arguments.netlists + arguments.spef, [top, tile, top, tile]):
        text = open(path).read(4000000)
        declared = re.search(rf"^module {module}\b", text, re.M) if path.endswith(".v") else \
            re.search(rf'^\*DESIGN "{module}"', text, re.M)
        check(bool(declared), f"{path} holds {module}")

    # flat timing reports of both corners
    for corner, path in zip(("ss", "ff"), arguments.flat):
        with open(path) as report:
            title = report.readline().strip()
        check(title.endswith(f"at corner {corner}, one corner loaded"), f"{path}: {title}")

    # spare lists of both levels
    for path in arguments.spares:
        listed = pathlib.Path(path).is_file()
        rows = pathlib.Path(path).read_text().splitlines()[1:] if listed else []
        check(len(rows) > 0, f"{path} lists {len(rows)} spare cells" if listed else f"{path} is missing")

    # mask lists of both levels, and the abstract against the base release's
    for path in arguments.masks or []:
        listed = pathlib.Path(path).is_file()
        rows = pathlib.Path(path).read_text().splitlines()[1:] if listed else []
        check(len(rows) > 0, f"{path} lists {len(rows)} layers" if listed else f"{path} is missing")
    if arguments.abstract_sum:
        check(sha256(pathlib.Path(arguments.lef)) == arguments.abstract_sum,
              f"abstract {arguments.lef} has the base release's SHA-256 {arguments.abstract_sum[:16]}")
    if failures:
        print(f"handoff: FAIL, {len(failures)} failed, folder not written")
        sys.exit(1)

    # Copy the views under their hand-off names
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    names = {
        f"{top}.gds": arguments.gds,
        f"{top}.lef": arguments.lef,
        f"{top}_ss.lib": arguments.liberty[0],
        f"{top}_ff.lib": arguments.liberty[1],
        f"{top}.v": arguments.netlists[0],
        f"{tile}.v": arguments.netlists[1],
        f"{top}.spef": arguments.spef[0],
        f"{tile}.spef": arguments.spef[1],
        "flat_timing_ss.rpt": arguments.flat[0],
        "flat_timing_ss.paths.rpt": str(pathlib.Path(arguments.flat[0]).with_suffix(".paths.rpt")),
        "flat_timing_ff.rpt": arguments.flat[1],
        "flat_timing_ff.paths.rpt": str(pathlib.Path(arguments.flat[1]).with_suffix(".paths.rpt")),
        f"{top}_spares.tsv": arguments.spares[0],
        f"{tile}_spares.tsv": arguments.spares[1],
    }
    names.update({f"{top}.{mode}.sdc": path for mode, path in modes.items()})
    if arguments.masks:
        names.update({f"{top}_masks.tsv": arguments.masks[0], f"{tile}_masks.tsv": arguments.masks[1]})
    for name, source in names.items():
        shutil.copyfile(source, out / name)
        print(f"handoff: {name} from {source}", flush=True)

    slow, fast = corners["SS"], corners["FF"]
    corner_ss = f"SS ({slow[1]:.2f} V, {slow[2]:.0f} C)"
    corner_ff = f"FF ({fast[1]:.2f} V, {fast[2]:.0f} C)"
    stage = arguments.stage
    rows = [
        [f"``{top}.gds``", "Layout with the tiles merged", f"Final layout ({stage}), streamed from its DEF", "All",
         "All"],
        [f"``{top}.lef``", "Abstract", f"Final layout ({stage}), written in the SS timing model's session", "All",
         "All"],
        [f"``{top}_ss.lib``", "Timing model, an estimate", f"Final layout ({stage}), extracted",
         corner_ss, "``func``"],
        [f"``{top}_ff.lib``", "Timing model, an estimate", f"Final layout ({stage}), extracted",
         corner_ff, "``func``"],
        [f"``{top}.v``", "Netlist of the top", f"Final layout ({stage}) of the top", "All", "All"],
        [f"``{tile}.v``", "Netlist of the tile", f"Final layout ({arguments.tile_stage or stage}) of the tile",
         "All", "All"],
        [f"``{top}.spef``", "Parasitics of the top", "Extraction of the top's final DEF with the kit's rules",
         "All", "All"],
        [f"``{tile}.spef``", "Parasitics of the tile, for each of its instances",
         "Extraction of the tile's final DEF with the kit's rules", "All", "All"],
    ]
    rows += [[f"``{top}.{mode}.sdc``", "Constraints as the timer resolved them",
              f"``constraints/{top}.{mode}.sdc`` read on the final layout", "All", f"``{mode}``"]
             for mode in modes]
    rows += [[f"``flat_timing_{corner.lower()}.rpt``, ``.paths.rpt``", "Flat path-group report, an estimate",
              "Flat timing of the top and tile netlists with both SPEF files", label, "``func``"]
             for corner, label in (("SS", corner_ss), ("FF", corner_ff))]
    rows += [[f"``{name}_spares.tsv``", f"Spare cells of the {level}: instance, cell, group, origin (um) and "
              "orientation", f"Spare check of the {level}'s final layout ({stage})", "All", "All"]
             for name, level in ((top, "top"), (tile, "tile"))]
    if arguments.masks:
        rows += [[f"``{name}_masks.tsv``", f"Mask list of the {level}: each GDS layer with the shapes added and "
                  "removed against the base release, and whether the mask is made again",
                  f"Comparison of the {level}'s base and final GDS", "All", "All"]
                 for name, level in ((top, "top"), (tile, "tile"))]

    lines = [f"{top} hand-off views", "=" * len(f"{top} hand-off views"), ""]
    lines += paragraph(f"These are the views of the hard macro ``{top}``, built by ``make handoff`` in {build}. "
                       "Every file comes from the final layouts of the top and the tile, and the checks at the end "
                       "of this file passed on them before the folder was written. ``scripts/handoff.py`` writes "
                       "this file.")
    lines += table(["File", "View", "Source", "Corner", "Mode"], rows)

    lines += ["SRAMs", "-----", ""]
    lines += paragraph("The SRAMs are the kit's fakeram macros, which have an abstract (LEF) and one typical timing "
                       "view each and no layout. The GDS holds each as an empty cell of its own name, where you "
                       "place the SRAM's real layout.")
    lines += table(["Cell", "Instances", "Shapes in the GDS"],
                   [[f"``{name}``", str(count), str(shapes)] for name, count, shapes in sram_notes])

    metals = sorted((layer for layer in covered if re.fullmatch(r"M\d+", layer)), key=lambda name: int(name[1:]))
    lines += ["Abstract", "--------", ""]
    lines += paragraph(f"The abstract is {size[0]:.3f} x {size[1]:.3f} um. Its pins have the layers and shapes of "
                       "the final DEF, pin for pin. The signal pins by edge and layer are:")
    lines += table(["Edge", "Layer", "Pins in the abstract", "Pins in the DEF"],
                   [[edge_name, layer, str(count["lef"]), str(count["def"])]
                    for (edge_name, layer), count in sorted(counts.items())])
    lines += paragraph(" ".join(f"The supply pin ``{name}`` has {len(abstract[name])} straps on {' and '.join(layers)}."
                                for name, layers in sorted(supplies.items()))
                       + f" The obstructions cover the whole outline on {', '.join(metals)} and on "
                       + f"{', '.join(layer for layer in covered if layer not in metals)}.")

    lines += ["Timing models", "-------------", ""]
    lines += paragraph("Each timing model was written in a session that loaded its own corner alone, as the session "
                       "logs show, from the functional constraints with every ``set_driving_cell`` line taken out, so "
                       "that no port, clock ports included, has a driving cell in the model. ``scan_en`` is left "
                       "free in them.")

    lines += ["Constraints", "-----------", ""]
    lines += paragraph("Each mode's constraints are written as the timer resolved them on the final layout. The port "
                       "budgets name their reference clock pins, and the driving cells name no library, so that each "
                       "corner takes its own cell.")

    lines += ["Parasitics", "----------", ""]
    lines += paragraph("The kit has one set of extraction rules, so one SPEF file of each level serves every corner. "
                       "The tile's file is read once for each of its instances (``read_spef -path``).")

    lines += ["Estimates", "---------", ""]
    lines += paragraph("The SRAMs have only a typical timing view (0.7 V, 25 C), which is used at every corner with "
                       "a 10% derate. Every figure that rests on it is an estimate: the timing models, the flat "
                       "timing report, any timing from the SPEF files on a path that starts or ends at an SRAM, and "
                       "the block's power and static drop, in which each SRAM counts with what its typical view and "
                       "the specification's estimates (3.5 mW a line pool, 1.5 mW a bank) state. The GDS, abstract, "
                       "netlists and constraints do not depend on it.")

    lines += ["Checks", "------", ""] + [f"- {text}" for text in passes] + [""]
    lines += ["``SHA256SUMS`` holds the SHA-256 sum of every file here.", ""]
    (out / "MANIFEST.rst").write_text("\n".join(lines))
    sums = [f"{sha256(out / name)}  {name}" for name in sorted(list(names) + ["MANIFEST.rst"])]
    (out / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    print(f"handoff: PASS, wrote {len(names) + 2} files in {out}")


if __name__ == "__main__":
    main()
