#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_gds.py  Fill shapes into the block's GDS
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tomllib

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Metal and Activ fill into the top cell of a GDS")
    parser.add_argument("--gds", required=True, help="unfilled GDS")
    parser.add_argument("--metal", required=True, help="metal fill: LAYER x1 y1 x2 y2")
    parser.add_argument("--activ", required=True, help="Activ fill: x1 y1 x2 y2")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.metal, args.activ, args.rules):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    with open(args.rules, "rb") as handle:
        rules = tomllib.load(handle)
    datatype = rules["datatype"]
    numbers = {}
    for group in (rules["metal"], rules["topmetal1"]):
        numbers.update(zip(group["layers"], group["gds"]))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    counts = {}

    # Metal fill, as drawn in the database
    with open(args.metal) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, x1, y1, x2, y2 = line.split()
            if name not in numbers:
                print(f"FAIL fill on {name}, which takes no fill")
                return 1
            index = layout.layer(numbers[name], datatype)
            top.shapes(index).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
            counts[name] = counts.get(name, 0) + 1

    # Activ fill, drawn once and kept
    index = layout.layer(rules["activ"]["gds"], datatype)
    with open(args.activ) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            x1, y1, x2, y2 = (int(word) for word in line.split())
            top.shapes(index).insert(db.Box(x1, y1, x2, y2))
            counts["Activ"] = counts.get("Activ", 0) + 1

    # No time stamp in any record, so that a rebuild gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out + ".tmp", options)
    os.replace(args.out + ".tmp", args.out)
    for name in sorted(counts):
        print(f"fill_gds: {name} {counts[name]} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
