#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_lowest.py  Lowest and highest 800 um window per layer
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import numpy

# Layer, GDS number, datatypes counted (drawing, pin, filler)
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
DATATYPES = (0, 2, 22)


def starts(low, high, size, step):
    """Window origins stepped from the low edge, with one more flush with the
    high edge where the steps fall short of it"""
    origins = list(range(low, high - size + 1, step)) or [low]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def main():
    parser = argparse.ArgumentParser(description="Coverage of each layer in windows over the die")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    parser.add_argument("--tile", type=float, default=5.0, help="tile that divides the window origins")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        print(f"FAIL cannot read {args.gds}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    dbu = layout.dbu
    size, step = round(args.window / dbu), round(args.step / dbu)
    xs = starts(die.left, die.right, size, step)
    ys = starts(die.bottom, die.top, size, step)
    windows = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in xs for y in ys]

    print(f"die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, {len(windows)} windows of "
          f"{args.window:.0f} um stepped by {args.step:.0f} um")
    print("layer        global %   lowest %   at (um)              highest %")
    for name, number in LAYERS:
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype in DATATYPES:
                region.insert(top.begin_shapes_rec(index))
        if region.is_empty():
            print(f"{name:<12} {0.0:>8.2f}   no shapes")
            continue

        # Merged area per tile, summed over each window
        tile = round(args.tile / dbu)
        columns, rows = -(-die.width() // tile), -(-die.height() // tile)
        grid = numpy.zeros((columns, rows))
        processor = db.TilingProcessor()
        processor.input("layer", region)
        processor.threads = args.threads
        processor.tile_size(args.tile, args.tile)
        processor.tile_origin(die.left * dbu, die.bottom * dbu)

        class Receiver(db.TileOutputReceiver):
            def put(self, ix, iy, box, value, unit, clip):
                grid[(box.left - die.left) // tile, (box.bottom - die.bottom) // tile] = value

        processor.output("area", Receiver())
        processor.queue("_output(area, (layer & _tile).area)")
        processor.execute(f"density of {name}")
        total = grid.sum()
        summed = numpy.zeros((columns + 1, rows + 1))
        summed[1:, 1:] = grid.cumsum(0).cumsum(1)
        results = []
        for window in windows:
            if any((value - origin) % tile for value, origin in
                   ((window.left, die.left), (window.right, die.left), (window.bottom, die.bottom),
                    (window.top, die.bottom)) if value != die.right and value != die.top):
                print(f"FAIL window {window} is not on the {args.tile} um tiles")
                return 1
            x1, x2 = (window.left - die.left) // tile, -(-(window.right - die.left) // tile)
            y1, y2 = (window.bottom - die.bottom) // tile, -(-(window.top - die.bottom) // tile)
            covered = summed[x2, y2] - summed[x1, y2] - summed[x2, y1] + summed[x1, y1]
            results.append((100.0 * covered / window.area(), window))
        lowest = min(results, key=lambda item: item[0])
        highest = max(results, key=lambda item: item[0])
        centre = lowest[1].center()
        print(f"{name:<12} {100.0 * total / die.area():>8.2f}   {lowest[0]:>8.2f}   "
              f"({centre.x * dbu:.0f}, {centre.y * dbu:.0f}){'':<8} {highest[0]:>8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
