#!/usr/bin/env python3
"""Release bars beside sign-off"""

import argparse
import json
import math
import pathlib
import re
import sys
import time

import layout_report


def hold_buffers(path):
    """Hold buffers placed in a DEF, by the names that hold repair gives them."""
    count = 0
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return count
            elif inside and re.match(r"\s*-\s+hold\d+\s", line):
                count += 1
    raise ValueError(f"{path} has no complete COMPONENTS section")


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def layout_power(label, paths, masters):
    """Power in mW of each class of a level's final layout, counted as the layout report counts it, from the
    layout, its synthesized netlist and sign-off's power table of that layout."""
    start = time.time()
    design = layout_report.read_def(paths["def"], with_nets=False)
    print(f"check_bars: {label}: {len(design['components']):,} components in {paths['def']} "
          f"({time.time() - start:.1f} s)", flush=True)
    synthesized = layout_report.read_synthesized(paths["synth"])

    # Hardened blocks and SRAMs are told apart only in their own rows, so no block names are needed here.
    classes = layout_report.classify(paths["def"], design["components"], masters, synthesized, set())

    # Take the power table only beside a sign-off report of this layout
    folder = pathlib.Path(paths["signoff"])
    layout_report.read_signoff_report(folder / "report.json", paths["def"])
    power = layout_report.read_power(folder / "power" / "instances.tsv")
    layout_report.check_power_table({"design": design, "power": power, "paths": paths})
    print(f"check_bars: {label}: every instance classed, {len(power):,} instances in "
          f"{folder / 'power' / 'instances.tsv'}", flush=True)
    return layout_report.class_power(classes, power)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold-buffers", nargs="+", default=[], metavar="LABEL=DEF:LIMIT",
                        help="most hold buffers in a level's final layout")
    parser.add_argument("--skew", nargs="+", default=[], metavar="LABEL=REPORT:LIMIT",
                        help="widest clock skew (ns) in a sign-off report's figures")
    parser.add_argument("--eco-log", nargs="+", default=[], metavar="LABEL=LOG",
                        help="timing ECO log, whose clock slew mending must find nothing to mend")
    parser.add_argument("--setup-floor", nargs="+", default=[], metavar="LABEL=REPORT:PS",
                        help="least worst setup slack (ps) at SS over the modes in a sign-off report's figures")
    parser.add_argument("--setup-modes", nargs="+", default=[], metavar="MODE",
                        help="modes whose setup slack at SS each report must give")
    parser.add_argument("--clock-power", nargs="+", action="append", default=[],
                        metavar="LABEL def=DEF synth=NETLIST signoff=FOLDER limit_mw=MW",
                        help="most clock network power on the workload at the typical corner, counted by the layout "
                             "report's classes; FOLDER holds sign-off's report.json and power/instances.tsv")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell, SRAM and block LEF files")
    parser.add_argument("--pending", help="open items list, whose own rows (keys without a colon) may hold a bar")
    options = parser.parse_args()
    if options.setup_floor and not options.setup_modes:
        parser.error("--setup-floor needs --setup-modes")
    failures = []
    opened = []

    # Read the own rows of the open items list
    pending = set()
    if options.pending and pathlib.Path(options.pending).exists():
        for line in pathlib.Path(options.pending).read_text().splitlines():
            key = line.split()[0] if line.strip() and not line.startswith("#") else ""
            if key and ":" not in key:
                pending.add(key)

    def check(ok, text, key):
        if ok:
            print(f"pass  {text}", flush=True)
        elif key in pending:
            print(f"open  {text} (listed as {key})", flush=True)
            opened.append(key)
        else:
            print(f"FAIL  {text} ({key})", flush=True)
            failures.append(text)

    # Count each level's hold buffers
    for item in options.hold_buffers:
        label, rest = item.split("=", 1)
        path, limit = rest.rsplit(":", 1)
        try:
            count = hold_buffers(path)
        except (OSError, ValueError) as error:
            check(False, f"{label}: hold buffers can't be counted: {error}", "unreadable")
            continue
        check(count <= int(limit), f"{label}: {count} hold buffers, at most {limit}", f"hold-buffers-{label}")

    # Read the clock skew from sign-off's figures
    for item in options.skew:
        label, rest = item.split("=", 1)
        path, limit = rest.rsplit(":", 1)
        try:
            skew = json.loads(pathlib.Path(path).read_text())["figures"]["clock_skew_ns"]
        except (OSError, ValueError, KeyError) as error:
            check(False, f"{label}: no clock skew in {path}: {error}", "unreadable")
            continue
        check(skew <= float(limit), f"{label}: clock skew {1000 * skew:.1f} ps, at most {1000 * float(limit):.1f} ps",
              f"clock-skew-{label}")

    # Find the ECO's clock mending line
    for item in options.eco_log:
        label, path = item.split("=", 1)
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            check(False, f"{label}: no ECO log: {error}", "unreadable")
            continue
        rounds = re.findall(r"clock slew: (\d+) clock nets split, (\d+) of (\d+) drivers upsized", text)
        check(len(rounds) > 0, f"{label}: the ECO log reports its clock slew mending", "unreadable")
        for splits, upsized, over in rounds:
            check(splits == "0" and upsized == "0",
                  f"{label}: the ECO split {splits} clock nets and upsized {upsized} of {over} clock drivers",
                  f"eco-clock-{label}")

    # Take the worst setup slack at SS over the modes from sign-off's figures
    for item in options.setup_floor:
        label, rest = item.split("=", 1)
        path, floor = rest.rsplit(":", 1)
        names = {mode: f"setup_slack_{mode}_SS_ns" for mode in options.setup_modes}
        try:
            figures = json.loads(pathlib.Path(path).read_text())["figures"]
            missing = [name for name in names.values() if not number(figures.get(name))]
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            check(False, f"{label}: no figures in {path}: {error}", "unreadable")
            continue
        if missing:
            check(False, f"{label}: {path} gives no number for {', '.join(missing)}", "unreadable")
            continue
        mode = min(names, key=lambda mode: figures[names[mode]])
        slack = round(1000 * figures[names[mode]], 3)
        check(slack >= float(floor),
              f"{label}: worst setup slack at SS {slack:+.1f} ps in {mode} mode, at least {float(floor):+.1f} ps",
              f"setup-floor-{label}")

    # Share out the power of each level by the layout report's classes
    masters = None
    for words in options.clock_power:
        label = words[0]
        paths = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        try:
            if len(paths) != len(words) - 1 or set(paths) != {"def", "synth", "signoff", "limit_mw"}:
                raise layout_report.InputError(f"give def=, synth=, signoff= and limit_mw=, not {' '.join(words[1:])}")
            limit = float(paths["limit_mw"])
            if masters is None:
                masters = layout_report.read_lef(options.lef)
                print(f"check_bars: {len(masters):,} LEF macros in {len(options.lef)} files", flush=True)
            milliwatts = layout_power(label, paths, masters)
        except (OSError, ValueError, layout_report.InputError) as error:
            check(False, f"{label}: clock network power can't be counted: {error}", "unreadable")
            continue
        members = layout_report.group_members("clock network")
        print(f"check_bars: {label}: " + ", ".join(f"{kind} {milliwatts[kind]:.3f} mW" for kind in members),
              flush=True)
        total = layout_report.group_power(milliwatts, "clock network")
        check(total <= limit,
              f"{label}: clock network {total:.3f} mW on the workload at the typical corner, at most {limit:.3f} mW",
              f"clock-power-{label}")

    verdict = "FAIL" if failures else "OPEN" if opened else "PASS"
    print(f"check_bars: {verdict}, {len(failures)} failed, {len(opened)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
