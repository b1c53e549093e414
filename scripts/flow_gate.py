#!/usr/bin/env python3
"""Fail a finished layout on the faults that CI stops for, unless signoff/pending lists them.

The measuring session's report gives every figure but the router's violations, which come from the reports of
the detailed routes that made the judged layout: each route of the stage that wrote it, named with --routes.
A report that is missing or that does not read as the router's violation list fails the gate.
"""

import argparse
import fnmatch
import pathlib
import re
import sys

# figure, the pending key's check and item, and whether only zero passes
RULES = [
    ("unrouted_nets", "routing:opens", True),
    ("illegal_macros", "macros:placed", True),
    ("placement_errors", "placement:legal", True),
    ("unconnected_supplies", "grid:connected", True),
    ("unmatched_constraints", "sdc:unmatched", True),
    ("unconstrained_endpoints", "constrained:endpoints", True),
    ("router_violations", "routing:rules", True),
    ("setup_wns_ss_ps", "slack:setup", False),
    ("hold_wns_ff_ps", "slack:hold", False),
]


# The router's report: a block for each violation, its type first, then its sources, an optional comment and
# its box on one layer
VIOLATION = re.compile(r"^\s*violation type: \S")
FIELD = re.compile(r"^\s*(srcs:|comment:)")
BOX = re.compile(r"^\s*bbox = \( *-?[\d.]+, *-?[\d.]+ *\) - \( *-?[\d.]+, *-?[\d.]+ *\) on Layer \S+\s*$")


def count_violations(path):
    """The number of violations in one router report, or an error that says why it can't be read."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        return None, f"missing ({error.strerror})"
    count = 0
    boxes = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if VIOLATION.match(line):
            if count > boxes:
                return None, f"line {number}: a violation before it has no box"
            count += 1
        elif count == 0:
            return None, f"line {number}: text before the first violation"
        elif BOX.match(line):
            boxes += 1
            if boxes > count:
                return None, f"line {number}: a second box for one violation"
        elif not FIELD.match(line):
            return None, f"line {number}: not a field of a violation: {line.strip()[:60]}"
    if count > boxes:
        return None, "the last violation has no box"
    return count, None


def route_reports(items):
    """The router reports named, where @LIST names a file that lists reports, one a line, beside it."""
    reports = []
    for item in items:
        if not item.startswith("@"):
            reports.append(item)
            continue
        listing = pathlib.Path(item[1:])
        try:
            names = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
        except OSError as error:
            reports.append((str(listing), f"route list missing ({error.strerror})"))
            continue
        if not names:
            reports.append((str(listing), "route list names no report"))
        reports += [str(listing.parent / name) for name in names]
    return reports


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


def read_pending(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(name, check_item, keys):
    check = check_item.split(":")[0]
    wanted = [f"{name}:{check}", f"{name}:{check_item}"]
    return any(fnmatch.fnmatch(candidate, key) or fnmatch.fnmatch(key, candidate)
               for key in keys for candidate in wanted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--routes", nargs="+", required=True, metavar="REPORT",
                        help="the router's reports of each detailed route that made the judged layout, "
                             "or @LIST for a file that lists them")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_figures(args.report)
    figures.pop("router_violations", None)
    unreadable = 0
    violations = 0
    for report in route_reports(args.routes):
        if isinstance(report, tuple):
            report, error = report
            count = None
        else:
            count, error = count_violations(report)
        if count is None:
            print(f"FAIL  router report {report}: {error}")
            unreadable += 1
        else:
            print(f"read  router report {report}: {count} violations")
            violations += count
    if not unreadable:
        figures["router_violations"] = str(violations)
    keys = read_pending(args.pending)
    failed = unreadable
    for figure, check_item, zero_only in RULES:
        if figure == "router_violations" and unreadable:
            print(f"FAIL  {figure}: {unreadable} router reports unread")
            continue
        if figure not in figures:
            print(f"FAIL  {figure}: missing from {args.report}")
            failed += 1
            continue
        value = float(figures[figure])
        bad = value != 0 if zero_only else value < 0
        if not bad:
            print(f"pass  {figure} = {figures[figure]}")
        elif listed(args.name, check_item, keys):
            print(f"open  {figure} = {figures[figure]} (listed in {args.pending})")
        else:
            print(f"FAIL  {figure} = {figures[figure]}")
            failed += 1
    if "spare_unclocked_pins" in figures:
        print(f"note  spare_unclocked_pins = {figures['spare_unclocked_pins']} (spare cells' clock pins, tied low)")
    print(f"flow gate {args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
