#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_spacing.py  Double spacing of clock nets in a final DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

BUCKET = 4000
SHOWN = 10


def distance(a, b):
    dx = max(0, b[1] - a[3], a[1] - b[3])
    dy = max(0, b[2] - a[4], a[2] - b[4])
    return math.hypot(dx, dy)


def location(shape, box, dbu):
    x = (max(shape[1], box[0]) + min(shape[3], box[2])) / 2 / dbu
    y = (max(shape[2], box[1]) + min(shape[4], box[3])) / 2 / dbu
    return f"({x:.3f}, {y:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description="Clock net spacing on a final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--rule", default="clock_double_space", help="non-default rule of the clock nets")
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--factor", type=float, default=2.0, help="spacing as a multiple of the layer's minimum")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    start = time.time()
    lef = layout_db.read_lef(args.lef)
    try:
        layout = layout_db.read_def(args.def_file, routing=True)
        fills = layout_db.fill_shapes(layout, lef)
    except ValueError as error:
        print(f"FAIL {args.def_file}: {error}")
        print("check_clock_spacing: FAIL")
        return 1
    layers = set(args.layers)
    dbu = float(layout.dbu)

    # Required spacing from the technology LEF
    required = {}
    for layer in args.layers:
        spacing = layout_db.min_spacing(lef, layer)
        if spacing is None:
            print(f"FAIL {layer} has no spacing in the technology LEF")
            return 1
        required[layer] = round(args.factor * spacing * dbu)

    clocks = sorted(name for name, net in layout.nets.items() if net["rule"] == args.rule)
    bare = sum(1 for net in layout.nets.values() if net["use"] == "CLOCK" and net["rule"] != args.rule)
    print(f"clock nets with {args.rule}: {len(clocks)} of {len(layout.nets)} nets, "
          f"{bare} nets of USE CLOCK without it")
    if not clocks:
        print(f"FAIL no net carries the non-default rule {args.rule}")
        print("check_clock_spacing: FAIL")
        return 1

    # Every shape on the checked layers, by owner. A TAPER segment at a pin
    # keeps the default rule, as the DEF marks it, so tapers are measured
    # apart and not held to the double spacing.
    shapes = {layer: [] for layer in args.layers}
    clock_shapes = {layer: [] for layer in args.layers}
    taper_shapes = {layer: [] for layer in args.layers}
    unknown = set()
    owner_of_term = {}
    for name, net in layout.nets.items():
        for term in net["terms"]:
            owner_of_term[term] = name
        rule = net["rule"]
        for layer, x1, y1, x2, y2, taper in layout_db.wire_shapes(net["words"], layout, lef, rule):
            if layer not in layers:
                continue
            shape = (name, x1, y1, x2, y2)
            shapes[layer].append(shape)
            if rule == args.rule:
                (taper_shapes if taper else clock_shapes)[layer].append(shape)
    for name, words in layout.special.items():
        for layer, x1, y1, x2, y2, _ in layout_db.wire_shapes(words, layout, lef, special=True):
            if layer in layers:
                shapes[layer].append((name, x1, y1, x2, y2))
    for name, statement in layout.pins.items():
        net = statement[statement.index("NET") + 1] if "NET" in statement else name
        for layer, x1, y1, x2, y2 in layout_db.pin_shapes(statement, layout):
            if layer in layers:
                shapes[layer].append((net, x1, y1, x2, y2))

    # Fill is a neighbour like any other shape, because the fill stage must
    # keep the clock nets' double spacing too
    fill_count = collections.Counter()
    for layer, x1, y1, x2, y2 in fills:
        if layer in layers:
            shapes[layer].append(("fill", x1, y1, x2, y2))
            fill_count[layer] += 1
    masters_with_shapes = {name for name, macro in lef.macros.items()
                           if any(rect[0] in layers for rect in macro["obstructions"])
                           or any(rect[0] in layers for pin in macro["pins"].values() for rect in pin["rects"])}
    for name, component in layout.components.items():
        if component["master"] not in lef.macros:
            unknown.add(component["master"])
            continue
        if component["master"] not in masters_with_shapes or component["status"] == "UNPLACED":
            continue
        for layer, x1, y1, x2, y2, pin in layout_db.cell_shapes(layout, lef, name, layers):
            if pin is None:
                owner = f"obstruction of {name}"
            else:
                owner = owner_of_term.get((name, pin), f"{name}/{pin}")
            shapes[layer].append((owner, x1, y1, x2, y2))
    if unknown:
        print(f"FAIL no LEF macro for {', '.join(sorted(unknown))}")
        print("check_clock_spacing: FAIL")
        return 1
    print(f"fill shapes: {len(fills)}, " + ", ".join(f"{layer} {fill_count[layer]}" for layer in args.layers))
    print(f"read in {time.time() - start:.1f} s")
    print()

    # Clock shapes against every shape of another owner, layer by layer
    failed = False
    print("layer   required_um  clock_shapes  taper_shapes  violations  worst_um  worst_taper_um")
    details = []
    nearest = []
    for layer in args.layers:
        reach = required[layer]

        # The worst spacing is measured out to twice the required one
        window = 2 * reach
        buckets = collections.defaultdict(list)
        for shape in shapes[layer]:
            for column in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
                for row in range(shape[2] // BUCKET, shape[4] // BUCKET + 1):
                    buckets[(column, row)].append(shape)

        def scan(clock_list):
            worst = None
            found = {}
            for shape in clock_list:
                seen = set()
                for column in range((shape[1] - window) // BUCKET, (shape[3] + window) // BUCKET + 1):
                    for row in range((shape[2] - window) // BUCKET, (shape[4] + window) // BUCKET + 1):
                        for other in buckets.get((column, row), ()):
                            if other[0] == shape[0] or id(other) in seen:
                                continue
                            seen.add(id(other))
                            gap = distance(shape, other)
                            if gap >= window:
                                continue
                            if worst is None or gap < worst[0]:
                                worst = (gap, shape, other)
                            if gap >= reach:
                                continue
                            key = (shape, other[0], other[1:])
                            if key not in found:
                                found[key] = gap
            return worst, found

        worst, found = scan(clock_shapes[layer])
        taper_worst, _ = scan(taper_shapes[layer])
        worst_text = f"{worst[0] / dbu:.3f}" if worst else f">={window / dbu:.3f}"
        taper_text = f"{taper_worst[0] / dbu:.3f}" if taper_worst else f">={window / dbu:.3f}"
        print(f"{layer:<7} {reach / dbu:>11.3f}  {len(clock_shapes[layer]):>12}  {len(taper_shapes[layer]):>12}  "
              f"{len(found):>10}  {worst_text:>8}  {taper_text:>14}")
        if worst:
            nearest.append((layer, worst))
        if found:
            failed = True
            details.append((layer, reach, found))

    # Closest pair of each layer
    print()
    for layer, (gap, shape, other) in nearest:
        print(f"{layer} closest: {shape[0]} to {other[0]}, {gap / dbu:.3f} um at {location(shape, other[1:], dbu)}")

    # First violations by net pair
    for layer, reach, found in details:
        print()
        pairs = collections.defaultdict(list)
        for (shape, other, box), gap in found.items():
            pairs[(shape[0], other)].append((gap, shape, box))
        print(f"FAIL {layer}: {len(found)} clock shapes closer than {reach / dbu:.3f} um to another net, "
              f"{len(pairs)} net pairs")
        ordered = sorted(pairs.items(), key=lambda item: min(entry[0] for entry in item[1]))
        for (clock, other), entries in ordered[:SHOWN]:
            gap, shape, box = min(entries)
            print(f"FAIL {layer} {clock} to {other}: {gap / dbu:.3f} um at {location(shape, box, dbu)}, "
                  f"{len(entries)} shapes")
        if len(ordered) > SHOWN:
            print(f"... {len(ordered) - SHOWN} more net pairs")

    print()
    print(f"checked in {time.time() - start:.1f} s")
    if failed:
        print("check_clock_spacing: FAIL")
        return 1
    print("check_clock_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
