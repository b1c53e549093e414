#!/usr/bin/env python3
"""Equivalence check of a netlist against the RTL"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

# findings of the reference that make an x of the RTL reach the check
X_FINDINGS = ("x", "z", "undriven", "full_case", "parallel_case", "latch", "stop")

# the checker's exit codes
OUTCOMES = {0: "equal", 1: "different", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
            5: "could not run"}


def say(name, text):
    print(f"equivalence: {name}, {text}", flush=True)


def run_logged(command, log, cwd=None):
    """Run a command with its output in a log, and return its exit code and time."""
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode
    return status, time.monotonic() - start


def copy_without_ports(source, target, ports):
    """Copy the netlist, turning the named output ports of its top into plain wires. Return the number of
    instances that have no connection at all (fill and tap cells)."""
    text = pathlib.Path(source).read_text()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]

    for port in ports:
        header, removed = re.subn(rf",\s*{re.escape(port)}\b(?=\s*[,)])", "", header, count=1)
        if not removed:
            header, removed = re.subn(rf"\(\s*{re.escape(port)}\s*,", "(", header, count=1)
        body, declared = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                                 lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
        if not removed or not declared:
            raise SystemExit(f"equivalence: the netlist {source} has no output port {port}")

    pathlib.Path(target).write_text(header + body)
    return len(re.findall(r"^\s*[A-Za-z_][\w$]*\s+\\?\S+\s*\(\s*\)\s*;", body, flags=re.MULTILINE))


def write_job(path, top, libraries, clocks, constants, budget, threads, hints):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"hints: {quoted(hints)}",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'detail.log'",
    ]

    # Switch the pulse guard off where clocks meet, since it can't judge crossings between them.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, as synthesis reads them")
    parser.add_argument("--lib", nargs="+", required=True, help="libraries, as synthesis reads them")
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--stages", help="stages folder of the synthesis of that netlist, as hints")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="inputs held, NAME=VALUE")
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs taken off both designs")
    parser.add_argument("--budget", type=int, required=True, help="wall time budget in seconds")
    parser.add_argument("--macros", type=int, default=0, help="macro instances, compared at their pins")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when the check finds a difference (a bad netlist)")
    options = parser.parse_args()
    name = options.top

    # Resolve the run folder, since the checker refuses paths through a link, and start it empty
    work = pathlib.Path(os.path.realpath(options.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    for path in [options.netlist, *([options.stages] if options.stages else []), *options.rtl, *options.lib]:
        if not os.path.exists(path):
            say(name, f"FAIL, missing input {path}")
            return 1

    # Write the reference from the RTL
    say(name, f"reference from {len(options.rtl)} RTL files")
    command = ["gatesyn", "ref", "--top", options.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings")]
    for library in options.lib:
        command += ["--lib", os.path.realpath(library)]
    for port in options.remove_ports:
        command += ["--remove-port", port]
    command += [os.path.realpath(file) for file in options.rtl]
    status, seconds = run_logged(command, work / "ref.log")
    if status != 0:
        say(name, f"FAIL, the reference was not written (exit {status}), see {work / 'ref.log'}")
        return 1
    findings = [line.split(None, 1) for line in (inputs / "ref.findings").read_text().splitlines() if line]
    unknown = [finding for finding in findings if finding[0] in X_FINDINGS]
    say(name, f"reference written in {seconds:.1f} s, {len(unknown)} findings of unknown values")
    for finding in unknown:
        print(f"  {' '.join(finding)}")

    # Copy the netlist without the removed ports, and the stages that guide the search
    dropped = copy_without_ports(options.netlist, inputs / "net.v", options.remove_ports)
    if options.stages:
        shutil.copytree(options.stages, inputs / "stages")
    say(name, f"netlist {options.netlist}, {dropped} cells without connections")

    # Run the check
    constants = dict(item.split("=", 1) for item in options.constants)
    libraries = [os.path.realpath(library) for library in options.lib]
    write_job(work / "job.yaml", options.top, libraries, options.clocks, constants, options.budget,
              options.threads, ["in/stages"] if options.stages else [])
    say(name, f"checking, clocks {' '.join(options.clocks)}, budget {options.budget} s")
    status, seconds = run_logged(["eqcheck", "--config", "job.yaml"], work / "eqcheck.log", cwd=work)
    report_path = work / "report.json"
    report = json.loads(report_path.read_text()) if report_path.exists() else {}
    counted = report.get("counted", {})
    comparison = report.get("comparison", {})
    say(name, f"{OUTCOMES.get(status, 'unknown outcome')} (exit {status}) in {seconds:.1f} s")
    if "stores" in counted:
        say(name, f"{comparison.get('compare_points_compared')} compare points, "
                  f"{counted['stores'][0]} and {counted['stores'][1]} registers, "
                  f"{counted['box_pins_compared']} macro pins, "
                  f"{counted['instances_dropped'][1]} netlist cells dropped")
    for assumption in report.get("assumes", []):
        print(f"  assumed: {assumption}")
    for difference in comparison.get("differences", []):
        print(f"  difference at {difference.get('golden')} and {difference.get('candidate')}, "
              f"after {difference.get('frames')} clocks")
    for reason in report.get("reasons", []):
        print(f"  reason: {json.dumps(reason)[:400]}")

    # Hold the cells that the checker left out to those without connections, and its boxes to the macros.
    if "instances_dropped" in counted and counted["instances_dropped"] != [0, dropped]:
        say(name, f"FAIL, cells dropped {counted['instances_dropped']}, expected [0, {dropped}]")
        return 1
    boxes = 0
    for assumption in report.get("assumes", []):
        match = re.search(r"boxes, compared at their pins alone: (\d+)", assumption)
        boxes = int(match.group(1)) if match else boxes
    if report and boxes != options.macros:
        say(name, f"FAIL, {boxes} macros compared at their pins, expected {options.macros}")
        return 1

    if options.expect_difference:
        if status == 1 and report.get("verdict") == "NOT-EQUIVALENT":
            say(name, "PASS, the bad netlist was found different")
            return 0
        say(name, f"FAIL, the bad netlist was not found different, see {work / 'eqcheck.log'}")
        return 1
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        say(name, "PASS")
        return 0
    say(name, f"FAIL, see {work / 'eqcheck.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
