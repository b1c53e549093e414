#!/usr/bin/env python3
"""Change list copy with one spare pin on another net"""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="change list to copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, metavar="INSTANCE/PIN", help="listed spare pin to move")
    parser.add_argument("--net", required=True, help="net that another row of the list names")
    parser.add_argument("--prefix", default="spare_g", help="name prefix of the spare instances")
    options = parser.parse_args()
    instance, _, pin = options.pin.rpartition("/")
    lines = pathlib.Path(options.changes).read_text().splitlines(keepends=True)

    # Find the pin's row and the nets of the other rows
    rows = [number for number, line in enumerate(lines) if line.split("\t")[:1] == [instance]
            and line.split("\t")[2:3] == [pin]]
    others = {line.rstrip("\n").split("\t")[-1] for number, line in enumerate(lines)
              if number not in rows and not line.startswith("#") and line.count("\t") == 3}
    if not instance.startswith(options.prefix) or len(rows) != 1:
        print(f"spare used wrong net: {options.pin} is not one spare row of {options.changes}")
        return 1
    old = lines[rows[0]].rstrip("\n").split("\t")[-1]
    if options.net == old or options.net not in others:
        print(f"spare used wrong net: {options.net} is {options.pin}'s own net or no other row's net")
        return 1

    # Write the copy with the one net swapped
    lines[rows[0]] = lines[rows[0]].rsplit("\t", 1)[0] + f"\t{options.net}\n"
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.out).write_text("".join(lines))
    print(f"spare used wrong net: {options.pin} listed on {options.net} in place of {old} (line {rows[0] + 1}), "
          f"in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
