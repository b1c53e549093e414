#!/usr/bin/env python3
"""Sign-off report excerpt"""

import argparse
import json
import pathlib
import sys

from build_source import StampError, describe

FIGURES = ["setup_slack_ns", "hold_slack_ns", "setup_slack_shift_SS_ns", "clock_latency_ns", "clock_skew_ns",
           "port_skew_ns", "clock_slew_ps", "ir_drop_pct", "power_mw", "macro_power_mw", "synth_cells",
           "placed_cells", "all_levels_cells", "die_width_um", "die_height_um", "die_area_um2", "utilisation_pct",
           "router_violations", "drc_violations", "bench_row_cycles", "lines_percent", "branches_percent",
           "mutants_percent", "control_mutants_percent", "cells_added", "cells_removed", "cells_moved",
           "cells_resized", "nets_rerouted"]


def short(value):
    return f"{value:.4g}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="what run this was")
    parser.add_argument("--source", type=pathlib.Path, help="the build's source record, which names the build")
    options = parser.parse_args()
    report = json.loads(pathlib.Path(options.report).read_text())

    # Name the build from its source record
    title = options.title
    if options.source:
        try:
            title += f" in {describe(options.source)}"
        except StampError as error:
            print(f"signoff excerpt: FAIL, {error}", file=sys.stderr)
            return 1

    # One line a check, then the main figures and the verdict
    lines = [f"{title} (excerpt of report.json, written by scripts/signoff_excerpt.py)"]
    for name, check in report["checks"].items():
        status = check["status"].upper() if check["status"] != "n/a" else "N/A"
        lines.append(f"{status:5} {name}")
        lines.extend(f"      {note[:150]}" for note in check.get("notes", [])[:2])
    figures = report.get("figures", {})
    lines.append("figures: " + " ".join(f"{name}={short(figures[name])}" for name in FIGURES if name in figures))
    release = " (release bars)" if report.get("release") else ""
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}{release}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
