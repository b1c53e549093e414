#!/usr/bin/env python3
"""Power source check"""

import argparse
import pathlib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--written", nargs="+", required=True, help="source files that the route stage wrote")
    options = parser.parse_args()

    # Read the configuration's sources and the layout's
    config = tomllib.loads(pathlib.Path(options.config).read_text()).get("power", {}).get("sources", {})
    failures = 0
    for path in options.written:
        written = tomllib.loads(pathlib.Path(path).read_text()).get("sources", {})
        if not written:
            print(f"source check: FAIL, {path} holds no sources")
            failures += 1
            continue

        # Compare each rail's points
        for net, points in written.items():
            given = config.get(net)
            if given is None:
                print(f"source check: FAIL, {options.config} gives no sources for {net}")
                failures += 1
            elif given != points:
                differ = sum(1 for a, b in zip(given, points) if a != b) + abs(len(given) - len(points))
                print(f"source check: FAIL, {net}: {differ} of {len(points)} points in {options.config} differ "
                      f"from {path}")
                failures += 1
            else:
                print(f"source check: {net}: {len(points)} points agree with {path}")

    print("source check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
