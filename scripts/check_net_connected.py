#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_net_connected.py  Geometric connectivity of named nets in a DEF
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db


def main():
    parser = argparse.ArgumentParser(description="Wires, vias and pins of each named net in one piece")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--net", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    lef = layout_db.read_lef(args.lef)
    layout = layout_db.read_def(args.def_file, routing=True)

    # Layer stack, metals and cuts in order
    order = [name for name, layer in lef.layers.items() if layer.get("type") in ("ROUTING", "CUT")]
    position = {name: index for index, name in enumerate(order)}

    faults = 0
    for net in args.net:
        entry = layout.nets.get(net)
        if entry is None or not entry["words"]:
            print(f"FAIL {net}: not in the DEF or not routed")
            faults += 1
            continue
        shapes = [(shape[0], shape[1], shape[2], shape[3], shape[4], None)
                  for shape in layout_db.wire_shapes(entry["words"], layout, lef, entry["rule"])]
        for instance, pin in entry["terms"]:
            if instance == "PIN":
                continue
            cell = layout_db.cell_shapes(layout, lef, instance, set(order)) or []
            shapes.extend((layer, x1, y1, x2, y2, (instance, pin)) for layer, x1, y1, x2, y2, name in cell
                          if name == pin)

        # Shapes touch on one layer, or a cut joins the metals next to it
        parent = list(range(len(shapes)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for first in range(len(shapes)):
            layer_a, ax1, ay1, ax2, ay2, _ = shapes[first]
            for second in range(first + 1, len(shapes)):
                layer_b, bx1, by1, bx2, by2, _ = shapes[second]
                if layer_a not in position or layer_b not in position:
                    continue
                if abs(position[layer_a] - position[layer_b]) > 1:
                    continue
                if ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                    parent[find(first)] = find(second)

        pieces = {find(index) for index in range(len(shapes))}
        terms = [term for term in entry["terms"] if term[0] != "PIN"]
        reached = {find(index) for index, shape in enumerate(shapes) if shape[5] is not None}
        missing = [term for term in terms
                   if not any(shape[5] == term for shape in shapes)]
        if missing or len(reached) != 1:
            print(f"FAIL {net}: {len(pieces)} pieces, pins in {len(reached)}, "
                  f"pins without a shape {', '.join(f'{i}/{p}' for i, p in missing) or 'none'}")
            faults += 1
        else:
            print(f"ok   {net}: {len(shapes)} shapes, {len(terms)} pins in one piece")

    if faults:
        print(f"check_net_connected: FAIL {faults} nets")
        return 1
    print("check_net_connected: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
