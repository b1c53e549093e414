#!/usr/bin/env python3
"""Spare cell groups of a level"""

import argparse
import collections
import math
import pathlib
import re
import sys
import time

from layout_report import InputError, read_lef

# The kit classes its fill and decap cells CORE SPACER and its tap cells CORE WELLTAP. They are left out of the
# distances and the share, as are end caps and macros, whose classes do not start with CORE.
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
ROTATED = ("E", "W", "FE", "FW")

lines = []


def say(text):
    print(f"spare check: {text}", flush=True)
    lines.append(f"spare check: {text}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Units, components with their placement, and the connections of every net of a DEF file. Routing text is
    skipped, and each section must hold as many statements as its header declares."""
    design = {"name": None, "units": None, "components": {}, "nets": {}}
    section = declared = None
    statement = None
    connecting = False
    done = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path} ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                found = re.match(r"\s*(COMPONENTS|NETS) (\d+) ;", line)
                if found:
                    section, declared = found.group(1), int(found.group(2))
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                continue
            text = line.strip()
            if statement is None and text == f"END {section}":
                held = len(design["components" if section == "COMPONENTS" else "nets"])
                if held != declared:
                    raise InputError(f"{path}:{number}: {section} declares {declared} and holds {held}")
                done.add(section)
                section = None
                if done == {"COMPONENTS", "NETS"}:
                    break
                continue

            # Gather a statement, and only the connections of a net
            if statement is None:
                if not text.startswith("- "):
                    raise InputError(f"{path}:{number}: unparsed line in {section}: {text[:80]}")
                statement, connecting, start = [], True, number
            if connecting:
                statement.append(text)
                connecting = not (section == "NETS" and "+" in text.split())
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = None

            if section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+)", whole)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                if not found:
                    raise InputError(f"{path}:{start}: unparsed component: {whole[:80]}")
                design["components"][unescape(found.group(1))] = {
                    "master": found.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "at": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None,
                }
            else:
                head = re.split(r" \+ | ;$", whole)[0]
                found = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)", head)
                if not found:
                    raise InputError(f"{path}:{start}: unparsed net: {head[:80]}")
                design["nets"][unescape(found.group(1))] = [
                    (unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2))]
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if section is not None or done != {"COMPONENTS", "NETS"}:
        raise InputError(f"{path}: ends inside {section or ' and '.join(sorted({'COMPONENTS', 'NETS'} - done))}")
    return design


def read_changes(paths):
    """Pins and their nets of tab-separated change lists (instance, cell, pin, net)."""
    listed = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise InputError(f"can't read {path} ({error.strerror})")
        for number, line in enumerate(text.splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == ["instance", "cell", "pin", "net"]:
                continue
            if len(fields) != 4 or not all(fields):
                raise InputError(f"{path}:{number}: unparsed row: {line[:80]}")
            instance, cell, pin, net = fields
            if listed.get((instance, pin), (net, cell))[:2] != (net, cell):
                raise InputError(f"{path}:{number}: {instance}/{pin} is listed twice, on {listed[(instance, pin)][0]} "
                                 f"and on {net}")
            listed[(instance, pin)] = (net, cell, f"{path}:{number}")
    if not listed:
        raise InputError(f"no rows in {' '.join(paths)}")
    return listed


def reach(cells, centres, design, masters):
    """Each cell's distance to the nearest of the centres in microns, in rising order."""
    units = design["units"]
    distances = []
    for name in cells:
        part = design["components"][name]
        x, y = centre(part, masters[part["master"]], units)
        distances.append((min(abs(x - gx) + abs(y - gy) for gx, gy in centres), name))
    return sorted(distances)


def centre(part, master, units):
    """Centre of a placed cell in microns."""
    width, height = master["size"]
    if part["orient"] in ROTATED:
        width, height = height, width
    return part["at"][0] / units + width / 2, part["at"][1] / units + height / 2


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "es" if noun.endswith("ch") else "s")


def is_tie(name, master):
    return master["class"] in ("CORE TIELOW", "CORE TIEHIGH") or re.match(r"TIE(LO|HI)", name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--prefix", default="spare_g", help="name prefix of the spare instances")
    parser.add_argument("--group", nargs="+", required=True, metavar="CELL=COUNT",
                        help="least contents of a whole group, besides its tie cell")
    parser.add_argument("--radius", type=float, required=True,
                        help="largest distance (um) from a cell to the nearest whole group")
    parser.add_argument("--share-min", type=float, default=0.5, help="least share of spare cells, in percent")
    parser.add_argument("--share-max", type=float, default=2.0, help="largest share of spare cells, in percent")
    parser.add_argument("--changes", nargs="+", default=[], metavar="LIST",
                        help="change lists (TSV of instance, cell, pin, net) whose spares the layout uses")
    parser.add_argument("--list", help="spare list to write, as TSV")
    parser.add_argument("--out", help="report to write")
    options = parser.parse_args()
    started = time.time()
    faults = []

    # Drop the outputs of an earlier run
    for path in (options.list, options.out):
        if path:
            pathlib.Path(path).unlink(missing_ok=True)

    # Read the cells and the layout
    try:
        wanted = {}
        for item in options.group:
            cell, _, count = item.partition("=")
            if not cell or not count.isdigit():
                raise InputError(f"--group takes CELL=COUNT, not {item}")
            wanted[cell] = int(count)
        masters = read_lef(options.lef)
        say(f"{len(masters):,} LEF macros in {len(options.lef)} files")
        design = read_def(options.def_file)
        units = design["units"]
        say(f"{design['name']}: {len(design['components']):,} components and {len(design['nets']):,} nets in "
            f"{options.def_file} ({time.time() - started:.1f} s)")
        unknown = sorted({part["master"] for part in design["components"].values()} - set(masters))
        if unknown:
            raise InputError(f"{len(unknown)} masters not in the LEF files, the first {unknown[0]}")
        missing = sorted(set(wanted) - set(masters))
        if missing:
            raise InputError(f"--group names {len(missing)} cells not in the LEF files, the first {missing[0]}")
        listed = read_changes(options.changes) if options.changes else {}
    except InputError as error:
        say(f"FAIL, {error}")
        write_report(options.out)
        return 1

    # Sort the components into spares, other standard cells and the rest
    pattern = re.compile(re.escape(options.prefix) + r"(\d+)_\w+")
    spares = {}
    cells = []
    unplaced = []
    for name, part in design["components"].items():
        master = masters[part["master"]]
        if not master["class"].startswith("CORE") or master["class"].startswith(PHYSICAL):
            continue
        if part["at"] is None:
            unplaced.append(name)
            continue
        if name.startswith(options.prefix):
            found = pattern.fullmatch(name)
            if not found:
                faults.append(f"spare {name} has no group number")
                continue
            spares[name] = found.group(1)
        else:
            cells.append(name)
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells unplaced, the first {unplaced[0]}")
    groups = collections.defaultdict(list)
    for name, number in sorted(spares.items()):
        groups[number].append(name)
    if not groups:
        faults.append("no spare groups")

    # Take the listed spares as used
    used = sorted({instance for instance, _ in listed if instance in spares})
    touched = sorted({spares[name] for name in used})
    if options.changes:
        say(f"{len(listed)} pins in {counted(len(options.changes), 'change list')}, "
            f"{sum(instance in spares for instance, _ in listed)} of them on {len(used)} spares in "
            f"{counted(len(touched), 'group')} ({' '.join(touched)})")

    # List the spares by cell and by group
    kinds = collections.Counter(design["components"][name]["master"] for name in spares)
    say(f"{len(spares)} spare cells in {len(groups)} groups, {len(cells):,} other standard cells")
    for cell, count in sorted(kinds.items()):
        say(f"  {cell:<24} {count:>5}")
    whole = {}
    for number, names in sorted(groups.items()):
        contents = collections.Counter(design["components"][name]["master"] for name in names)
        ties = sum(count for cell, count in contents.items() if is_tie(cell, masters[cell]))
        short = [f"{cell} {contents[cell]} of {count}" for cell, count in wanted.items() if contents[cell] < count]
        if not ties:
            short.append("no tie cell")
        points = [centre(design["components"][name], masters[design["components"][name]["master"]], units)
                  for name in names]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if short:
            faults.append(f"group {number} not whole ({', '.join(short)})")
        else:
            whole[number] = middle
        taken = sum(name in used for name in names)
        say(f"  group {number}: {len(names)} cells at ({middle[0]:.1f}, {middle[1]:.1f}) um, "
            + (f"not whole: {', '.join(short)}" if short else "whole") + (f", {taken} used" if taken else ""))

    # Map the spares' pins and the listed pins to their nets
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in spares or (instance, pin) in listed:
                pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance not in design["components"]:
            return "PORT" if instance == "PIN" else None
        return masters[design["components"][instance]["master"]]["pins"].get(pin)

    def is_tie_pin(instance):
        return instance in design["components"] and is_tie(design["components"][instance]["master"],
                                                           masters[design["components"][instance]["master"]])

    # Find each group's tie nets
    group_ties = collections.defaultdict(set)
    for name, number in spares.items():
        master = masters[design["components"][name]["master"]]
        if is_tie(design["components"][name]["master"], master):
            group_ties[number] |= {pin_net[(name, pin)] for pin, way in master["pins"].items()
                                   if way == "OUTPUT" and (name, pin) in pin_net}

    # Hold every spare fixed and its outputs unloaded, and gather the nets of its inputs. A listed pin is judged
    # against its change list instead.
    breaches = []
    tie_nets = collections.defaultdict(list)
    unlisted = ", and no change list names the pin" if options.changes else ""
    for name in sorted(spares):
        part = design["components"][name]
        master = masters[part["master"]]
        if part["status"] != "FIXED":
            breaches.append(f"{name} is {part['status']}, not FIXED")
        tie = is_tie(part["master"], master)
        for pin, way in sorted(master["pins"].items()):
            net = pin_net.get((name, pin))
            if (name, pin) in listed:
                continue
            if way == "INPUT" and net is None:
                breaches.append(f"{name}/{pin} is on no net")
            elif way == "INPUT" and name in used and net not in group_ties[spares[name]]:
                breaches.append(f"{name}/{pin} is on net {net}, not on its group's tie net{unlisted}")
            elif way == "INPUT" or (tie and net is not None):
                tie_nets[net].append(f"{name}/{pin}")
            elif way == "OUTPUT" and not tie:
                loads = [] if net is None else [item for item in design["nets"][net] if item != (name, pin)]
                if loads:
                    breaches.append(f"{name}/{pin} drives {counted(len(loads), 'pin')} on net {net}, the first "
                                    f"{loads[0][0]}/{loads[0][1]}{unlisted}")
            elif way != "OUTPUT":
                breaches.append(f"{name}/{pin} has direction {way}, which this check does not judge")

    # Require each such net to join one tie output to spare pins alone
    for net, members in sorted(tie_nets.items()):
        pins = design["nets"][net]
        drivers = [(instance, pin) for instance, pin in pins if direction(instance, pin) != "INPUT"]
        strangers = [(instance, pin) for instance, pin in pins if instance not in spares]
        label = f"{members[0]} on net {net} ({counted(len(members), 'spare pin')})"
        if len(drivers) != 1 or not is_tie_pin(drivers[0][0]):
            named = " ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
            breaches.append(f"{label} is driven by {named}, not one tie cell{unlisted}")
        if strangers:
            breaches.append(f"{label} reaches {counted(len(strangers), 'pin')} outside the spares, the first "
                            f"{strangers[0][0]}/{strangers[0][1]}")

    # Hold every listed pin, of a spare or of another cell, to its listed net
    for (instance, pin), (net, cell, place) in sorted(listed.items()):
        part = design["components"].get(instance)
        actual = pin_net.get((instance, pin))
        if part is None:
            breaches.append(f"{instance} of {place} is not in the layout")
        elif part["master"] != cell:
            breaches.append(f"{instance} is {part['master']}, {place} lists it as {cell}")
        elif pin not in masters[cell]["pins"]:
            breaches.append(f"{instance} has no pin {pin}, which {place} lists")
        elif actual != net:
            breaches.append(f"{instance}/{pin} is on {f'net {actual}' if actual else 'no net'}, {place} puts it on "
                            f"net {net}")

    for breach in breaches:
        say(f"  breach: {breach}")
    if breaches:
        faults.append(f"{counted(len(breaches), 'breach')}, the first {breaches[0]}")
    elif options.changes:
        say(f"every spare FIXED, {len(tie_nets)} tie nets reach spare inputs alone, no unused spare output loaded, "
            f"every listed pin on its net")
    elif spares:
        say(f"every spare FIXED, {len(tie_nets)} tie nets reach spare inputs alone, no spare output loaded")

    # List the used spares and what is left
    drives = {}
    for name in used:
        master = masters[design["components"][name]["master"]]
        drives[name] = [pin_net[(name, pin)] for pin, way in sorted(master["pins"].items())
                        if way == "OUTPUT" and (name, pin) in listed and (name, pin) in pin_net]
        say(f"  used: {name} in group {spares[name]}, {design['components'][name]['master']}, drives "
            f"{' '.join(drives[name]) or 'nothing'}")
    if options.changes:
        left = kinds - collections.Counter(design["components"][name]["master"] for name in used)
        say(f"{len(used)} spares used in {counted(len(touched), 'group')}, {len(spares) - len(used)} left:")
        for cell, count in sorted(kinds.items()):
            say(f"  {cell:<24} {left[cell]:>5} of {count}")

    # Measure each cell's distance to the nearest whole group. The radius is a bar of the base layers' plan, so on
    # a changed layout it still holds for every group as placed, and the distance to the groups with no used spare
    # is only reported.
    untouched = {number: middle for number, middle in whole.items() if number not in touched}
    targets = [("whole group", whole, True)]
    if options.changes:
        targets = [("group as placed", whole, True), ("group with no used spare", untouched, False)]
    for label, chosen, barred in targets:
        if not cells or not chosen:
            if barred and groups:
                faults.append("no whole spare groups")
            elif groups:
                say(f"no {label}")
            continue
        distances = reach(cells, list(chosen.values()), design, masters)
        farthest, far_name = distances[-1]
        percentile = distances[max(0, math.ceil(0.95 * len(distances)) - 1)][0]
        beyond = sum(distance > options.radius for distance, _ in distances)
        at = design["components"][far_name]
        say(f"distance to the nearest {label}: largest {farthest:.1f} um at {far_name} "
            f"({at['master']} at {at['at'][0] / units:.2f}, {at['at'][1] / units:.2f}), 95th percentile "
            f"{percentile:.1f} um, {beyond} cells beyond {options.radius:g} um" + ("" if barred else ", no bar"))
        if barred and farthest > options.radius:
            faults.append(f"{beyond} cells beyond {options.radius:g} um of a {label}, the farthest {far_name} "
                          f"at {farthest:.1f} um")

    # Hold the spares' share of the level's cells
    total = len(spares) + len(cells)
    share = 100 * len(spares) / total if total else 0.0
    say(f"share: {len(spares)} spare cells of {total:,} placed standard cells, {share:.2f}%")
    if not options.share_min <= share <= options.share_max:
        faults.append(f"spare share {share:.2f}% outside {options.share_min:g}% to {options.share_max:g}%")

    # Write the spare list
    if options.list:
        rows = ["instance\tcell\tgroup\tx_um\ty_um\torientation" + ("\tuse" if options.changes else "")]
        for name, number in sorted(spares.items()):
            part = design["components"][name]
            use = (f"\tused {' '.join(drives[name])}" if name in used else "\tunused") if options.changes else ""
            rows.append(f"{name}\t{part['master']}\t{number}\t{part['at'][0] / units:.3f}\t"
                        f"{part['at'][1] / units:.3f}\t{part['orient']}{use}")
        pathlib.Path(options.list).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(options.list).write_text("\n".join(rows) + "\n")
        say(f"listed {len(spares)} spares in {options.list}")

    if faults:
        say(f"FAIL, {'; '.join(faults)}")
    else:
        held = f"{len(whole)} whole groups"
        if options.changes:
            held = f"{len(whole)} groups as placed, {len(untouched)} with no used spare, {len(used)} spares used"
        say(f"PASS, {design['name']}, {held}, {len(spares)} spares ({share:.2f}%), every cell within "
            f"{options.radius:g} um of a group ({time.time() - started:.1f} s)")
    write_report(options.out)
    return 1 if faults else 0


def write_report(path):
    if path:
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
