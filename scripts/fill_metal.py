#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_metal.py  Metal fill squares of a routed block
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys
import time
import tomllib

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

TEXT_DATATYPE = 25


def um(value, dbu):
    return int(round(value / dbu))


def squares(box, width, height, gap_x, pitch_y, origin_x, origin_y, dbu):
    """Candidate shapes on a grid tied to the origin, so that a later run on
    the same keep-outs draws the same shapes"""
    region = db.Region()
    region.merged_semantics = False
    pitch_x = um(width + gap_x, dbu)
    size_x, size_y = um(width, dbu), um(height, dbu)
    first_x = origin_x + (box.left - origin_x) // pitch_x * pitch_x
    first_y = origin_y + (box.bottom - origin_y) // pitch_y * pitch_y
    for x in range(first_x, box.right, pitch_x):
        for y in range(first_y, box.top, pitch_y):
            region.insert(db.Box(x, y, x + size_x, y + size_y))
    return region


def layer_region(layout, top, number, skip_cells):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == TEXT_DATATYPE:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells(skip_cells)
        region.insert(shapes)
    return region


def clock_regions(def_path, lefs, rule, layers, kept):
    """Clock wires by layer, and apart the wires of the nets kept clear"""
    lef = layout_db.read_lef(lefs)
    layout = layout_db.read_def(def_path, routing=True)
    regions = {layer: db.Region() for layer in layers}
    clear = {layer: db.Region() for layer in layers}
    count = 0
    found = set()
    for name, net in layout.nets.items():
        if net["rule"] != rule and net["use"] != "CLOCK":
            continue
        count += 1
        plain = name.replace("\\", "")
        for layer, x1, y1, x2, y2, _ in layout_db.wire_shapes(net["words"], layout, lef, net["rule"]):
            if layer in regions:
                regions[layer].insert(db.Box(x1, y1, x2, y2))
                if plain in kept:
                    clear[layer].insert(db.Box(x1, y1, x2, y2))
                    found.add(plain)
    return regions, clear, count, set(kept) - found, layout


LAYER_JOB = {}


def fill_layer(job):
    """Fill shapes of one layer, as sorted boxes"""
    group, name, number = job
    j = LAYER_JOB
    dbu, die, names = j["dbu"], j["die"], j["names"]
    keep_macros = name in group["macro_keep_out"]
    metal = layer_region(j["layout"], j["top"], number, j["skip"] if keep_macros else [])
    metal.merged_semantics = False
    keep = metal.sized(um(group["space_to_metal"], dbu))
    keep += j["clocks"][name].sized(um(group["space_to_clock"], dbu))
    keep += j["clear"][name].sized(um(j["keep_out"]["space_same"], dbu))
    position = names.index(name)
    for neighbour in names[max(position - 1, 0):position + 2]:
        if neighbour != name:
            keep += j["clear"][neighbour].sized(um(j["keep_out"]["space_adjacent"], dbu))
    if keep_macros:
        keep += j["macro_boxes"].sized(um(group["space_to_metal"], dbu))
    if name in group.get("cell_keep_out", []):
        keep += j["cell_boxes"]
    edge = um(group["space_to_edge"], dbu)
    keep += db.Region(die.enlarged(um(10, dbu), um(10, dbu))) - db.Region(die.enlarged(-edge, -edge))
    keep.merged_semantics = False

    # Passes, largest shapes first, each kept clear of the ones before
    if name in group.get("row_layers", []):
        row_pitch, row_origin = j["row_pitch"], j["row_origin"]
        passes = [(width, height, gap, row_pitch, 0, row_origin + (row_pitch - um(height, dbu)) // 2)
                  for width, height, gap in group["row_passes"]]
    else:
        passes = [(width, height, gap_x, um(height + gap_y, dbu), 0, 0)
                  for width, height, gap_x, gap_y in group["passes"]]
        if name in group.get("bar_layers", []):
            for width, length, gap_x, gap_y in group["bar_passes"]:
                if name not in group["vertical"]:
                    width, length, gap_x, gap_y = length, width, gap_y, gap_x
                pitch_x, pitch_y = um(width + gap_x, dbu), um(length + gap_y, dbu)
                for offset in group["bar_offsets"]:
                    passes.append((width, length, gap_x, pitch_y, round(offset * pitch_x), round(offset * pitch_y)))
    fill = db.Region()
    fill.merged_semantics = False
    for width, height, gap, pitch_y, origin_x, origin_y in passes:
        candidates = squares(die, width, height, gap, pitch_y, origin_x, origin_y, dbu)
        drawn = candidates.not_interacting(keep)
        fill += drawn
        keep += drawn.sized(um(group["min_space"], dbu))
    boxes = sorted(polygon.bbox() for polygon in fill.each())
    return [(box.left, box.bottom, box.right, box.top) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description="Metal fill of a routed block")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro cells kept out on the lower metals")
    parser.add_argument("--clock-rule", default="clock_double_space")
    parser.add_argument("--level", required=True, help="level whose clock keep-out list applies")
    parser.add_argument("--jobs", type=int, default=4, help="layers filled side by side")
    parser.add_argument("--out", required=True, help="fill rectangles: LAYER x1 y1 x2 y2 in DEF units")
    args = parser.parse_args()

    for path in [args.gds, args.def_file, args.rules] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    with open(args.rules, "rb") as handle:
        rules = tomllib.load(handle)
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    groups = [rules["metal"], rules["topmetal1"]]
    names = [name for group in groups for name in group["layers"]]
    keep_out = rules["clock_keep_out"]
    kept = keep_out.get(args.level)
    if kept is None:
        print(f"FAIL flow/fill_rules.toml lists no clock keep-out for {args.level}")
        return 1
    clocks, clear, clock_nets, missing, design = clock_regions(args.def_file, args.lef, args.clock_rule, names, kept)
    if missing:
        print(f"FAIL clock nets to keep clear not found: {' '.join(sorted(missing))}")
        return 1
    if round(1 / design.dbu, 9) != round(dbu, 9):
        print(f"FAIL DEF units {design.dbu} per um against GDS unit {dbu} um")
        return 1
    if clock_nets == 0:
        print("FAIL no clock net found in the DEF")
        return 1
    die = db.Box(*design.die)
    rows = [int(line.split()[4]) for line in open(args.def_file) if line.startswith("ROW ")]
    if not rows:
        print("FAIL no rows in the DEF")
        return 1
    row_origin = min(rows)
    row_pitch = sorted(set(rows))[1] - row_origin
    skip = [layout.cell(name).cell_index() for name in args.macros if layout.has_cell(name)]
    missing = [name for name in args.macros if not layout.has_cell(name)]
    if missing:
        print(f"FAIL macro cells not in the GDS: {' '.join(missing)}")
        return 1
    macro_boxes = db.Region()
    cell_boxes = db.Region()
    cell_boxes.merged_semantics = False
    prefix = rules["metal"]["filler_prefix"]
    for instance in top.each_inst():
        if instance.cell_index in skip:
            macro_boxes.insert(instance.bbox())
        elif not instance.cell.name.startswith(prefix):
            cell_boxes.insert(instance.bbox())
    print(f"read in {time.time() - start:.1f} s: {clock_nets} clock nets, {macro_boxes.count()} macros")

    # One process a layer, each from the layout read above
    global LAYER_JOB
    LAYER_JOB = dict(layout=layout, top=top, dbu=dbu, die=die, skip=skip, names=names, clocks=clocks,
                     clear=clear, keep_out=keep_out, macro_boxes=macro_boxes, cell_boxes=cell_boxes,
                     row_pitch=row_pitch, row_origin=row_origin)
    jobs = [(group, name, number) for group in groups for name, number in zip(group["layers"], group["gds"])]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(fill_layer, jobs)

    total = 0
    with open(args.out + ".tmp", "w") as out:
        out.write("# Metal fill of the block, written by scripts/fill_metal.py\n")
        print("layer      fill_shapes   fill_um2     fill_pct")
        for (group, name, number), boxes in zip(jobs, results):
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) * dbu * dbu
            total += len(boxes)
            print(f"{name:<10} {len(boxes):>11}  {area:>10.0f}  {100 * area / (die.area() * dbu * dbu):>10.2f}")
            for box in boxes:
                out.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"fill_metal: {total} shapes in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
