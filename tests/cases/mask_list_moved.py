#!/usr/bin/env python3
"""GDS copy with one cell moved"""

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to copy")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="bagan_spu", help="cell that places the instance")
    parser.add_argument("--instance", default="spare_g00_inv0", help="instance name to move")
    parser.add_argument("--shift", type=float, default=0.054, help="move in x, in um (one placement site)")
    options = parser.parse_args()

    # Find the instance by the name that the DEF reader gave it
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print(f"mask list moved: no cell {options.top} in {options.gds}")
        return 1
    found = [instance for instance in top.each_inst() if instance.property(1) == options.instance]
    if len(found) != 1:
        print(f"mask list moved: {len(found)} instances named {options.instance} in {options.top}, not 1")
        return 1
    instance = found[0]

    # Move it and write the copy without timestamps
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(round(options.shift / layout.dbu), 0))
    after = instance.dcplx_trans.disp
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    saved = db.SaveLayoutOptions()
    saved.gds2_write_timestamps = False
    layout.write(options.out, saved)
    print(f"mask list moved: {options.instance} ({instance.cell.name}) in {options.top} moved from "
          f"({before.x:.3f}, {before.y:.3f}) to ({after.x:.3f}, {after.y:.3f}) um, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
