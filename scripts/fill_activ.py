#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_activ.py  Activ fill squares where no cell stands
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
import tomllib

import klayout.db as db


def um(value, dbu):
    return int(round(value / dbu))


def main():
    parser = argparse.ArgumentParser(description="Activ fill of a placed block, drawn once and kept")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--release", required=True, help="release named in the file's header")
    parser.add_argument("--out", required=True, help="squares: x1 y1 x2 y2 in DEF units")
    args = parser.parse_args()

    for path in (args.gds, args.rules):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    with open(args.rules, "rb") as handle:
        rules = tomllib.load(handle)["activ"]
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(189, 4)
    if boundary is None or top.shapes(boundary).is_empty():
        print("FAIL the top cell has no outline (189/4)")
        return 1
    die = top.shapes(boundary).each().__next__().bbox()

    # Cell outlines and the top cell's own base-layer shapes
    keep = db.Region()
    keep.merged_semantics = False
    cells = db.Region()
    cells.merged_semantics = False
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    keep += cells.sized(um(rules["space_to_cell"], dbu))
    for number, space in rules["keep_out"]:
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                own = db.Region(top.shapes(index))
                own.merged_semantics = False
                keep += own.sized(um(space, dbu))
    edge = um(rules["space_to_edge"], dbu)
    keep += db.Region(die.enlarged(um(10, dbu), um(10, dbu))) - db.Region(die.enlarged(-edge, -edge))

    # Squares on a grid tied to the origin, large ones first
    fill = db.Region()
    fill.merged_semantics = False
    for width, height, gap_x, gap_y in rules["passes"]:
        size_x, size_y = um(width, dbu), um(height, dbu)
        pitch_x, pitch_y = um(width + gap_x, dbu), um(height + gap_y, dbu)
        candidates = db.Region()
        candidates.merged_semantics = False
        for x in range(die.left // pitch_x * pitch_x, die.right, pitch_x):
            for y in range(die.bottom // pitch_y * pitch_y, die.top, pitch_y):
                candidates.insert(db.Box(x, y, x + size_x, y + size_y))
        drawn = candidates.not_interacting(keep)
        fill += drawn
        keep += drawn.sized(um(rules["min_space"], dbu))

    # Free area: the die less the cells, before the pattern's own losses
    free = (db.Region(die) - cells).area() * dbu * dbu
    area = fill.area() * dbu * dbu
    die_area = die.area() * dbu * dbu
    print(f"die {die_area:.0f} um2, area without cells {free:.0f} um2")
    print(f"Activ fill: {fill.count()} squares, {area:.0f} um2, {100 * area / die_area:.2f} % of the die")
    with open(args.out + ".tmp", "w") as out:
        out.write(f"# Activ fill of {top.name}, drawn once for {args.release} by scripts/fill_activ.py\n")
        out.write(f"# from flow/fill_rules.toml and the cell outlines of the layout; kept unchanged by later\n")
        out.write(f"# metal-only changes. Squares x1 y1 x2 y2 in DEF units ({round(1 / dbu)} per um).\n")
        for box in sorted(polygon.bbox() for polygon in fill.each()):
            out.write(f"{box.left} {box.bottom} {box.right} {box.top}\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"fill_activ: done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
