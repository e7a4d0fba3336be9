#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_diff.py  Layer-by-layer XOR of two GDS files
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

def layer_names(path):
    """GDS layer and datatype to the name in the kit's layer properties,
    such as Metal1.drawing for 8/0"""
    names = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("<name>"):
                name = line[len("<name>"):-len("</name>")]
            elif line.startswith("<source>") and name:
                source = line[len("<source>"):-len("</source>")].split("@")[0]
                layer, datatype = source.split("/")
                names[(int(layer), int(datatype))] = name
                name = None
    return names


def main():
    parser = argparse.ArgumentParser(description="Layers that differ between two GDS files")
    parser.add_argument("--start", required=True, help="GDS of the release that is changed")
    parser.add_argument("--final", required=True, help="GDS of the change")
    parser.add_argument("--top", default="wce")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--allow", nargs="+", required=True,
                        help="layers that may differ (a name before its purpose, as Metal1)")
    args = parser.parse_args()
    try:
        names = layer_names(args.layers)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {args.layers}: {error}")
        return 1

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
        if not layout.has_cell(args.top):
            print(f"FAIL {path} has no cell {args.top}")
            return 1
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    faults = 0
    print(f"{'layer':<20}{'start shapes':>14}{'final shapes':>14}{'XOR polygons':>14}{'XOR um2':>12}  verdict")
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            top = layout.cell(args.top)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        changed = not xor.is_empty()
        area = xor.area() * layouts[1].dbu ** 2 if changed else 0.0
        count = xor.count() if changed else 0
        allowed = name.split(".")[0] in args.allow
        verdict = "same" if not changed else ("changed, allowed" if allowed else "FAIL changed")
        if changed and not allowed:
            faults += 1
        print(f"{name:<20}{regions[0].count():>14}{regions[1].count():>14}{count:>14}{area:>12.2f}  {verdict}")

    if faults:
        print(f"mask_diff: FAIL, {faults} layers outside {' '.join(args.allow)} differ")
        return 1
    print(f"mask_diff: PASS, only {' '.join(args.allow)} may differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
