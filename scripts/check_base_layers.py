#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_base_layers.py  Base layers of a GDS against a reference by XOR
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import klayout.db as db

PDK_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
SHOWN = 5


def fail(text):
    print(f"FAIL {text}")
    print("check_base_layers: FAIL")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="XOR of the layers below Metal1 between two GDS files")
parser.add_argument("--gds", required=True, help="layout to check")
parser.add_argument("--reference", required=True, help="reference layout")
parser.add_argument("--extra", help="squares added to the reference, x1 y1 x2 y2 a line in DEF units")
parser.add_argument("--extra-layer", default="Activ.filler", help="layer of the extra squares, by its kit name")
parser.add_argument("--extra-dbu", type=int, default=1000, help="units per micron of the extra squares")
parser.add_argument("--top", help="top cell, the only top cell by default")
parser.add_argument("--layers", default=os.path.join(PDK_TECH, "sg13g2.lyp"))
parser.add_argument("--tech", default=os.path.join(PDK_TECH, "sg13g2.lyt"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
options = parser.parse_args()

for path in (options.gds, options.reference, options.layers, options.tech) + ((options.extra,) if options.extra else ()):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
start = time.time()

# ---------------------------------------------------------------------------
# Layer numbers and the metal stack from the kit
# ---------------------------------------------------------------------------

# The layer properties name each layer as NAME.PURPOSE with its GDS source
# LAYER/DATATYPE. The technology's connectivity lists each via between its
# lower and upper layer, so the interconnect is Metal1 and every layer that
# it reaches upwards. Every other layer number is compared, datatypes and
# marker layers included.
layer_text = open(options.layers).read()
sources = {}
for name, layer, datatype in re.findall(r"<name>(\S+?)</name>\s*<source>(\d+)/(\d+)</source>", layer_text):
    sources[name] = (int(layer), int(datatype))
numbers = {}
for name, (layer, _) in sources.items():
    numbers.setdefault(name.split(".")[0], set()).add(layer)
for needed in ("Metal1", "Activ", "GatPoly"):
    if needed not in numbers:
        fail(f"{needed} is not in {options.layers}")

connections = [tuple(item.strip() for item in text.split(","))
               for text in re.findall(r"<connection>([^<]+)</connection>", open(options.tech).read())]
stack = ["Metal1"]
grown = True
while grown:
    grown = False
    for connection in connections:
        if len(connection) == 3 and connection[0] in stack:
            for name in connection[1:]:
                if name not in stack:
                    stack.append(name)
                    grown = True
if len(stack) < 3:
    fail(f"no via above Metal1 in the connectivity of {options.tech}")
missing = [name for name in stack if name not in numbers]
if missing:
    fail(f"{', '.join(missing)} of the connectivity not in {options.layers}")
stack_numbers = set().union(*(numbers[name] for name in stack))
shared = stack_numbers & set().union(*(numbers[name] for name in numbers if name not in stack))
if shared:
    fail(f"layer numbers {sorted(shared)} belong to the metal stack and to other layers")

names = {}
for name, source in sources.items():
    names.setdefault(source, name)
for name, layers in numbers.items():
    for layer in layers:
        names.setdefault((layer, -1), name)


def layer_name(layer, datatype):
    return names.get((layer, datatype)) or f"{names.get((layer, -1), 'unknown')}.{datatype}"


print(f"metal stack       {' '.join(stack)} (layers {' '.join(str(n) for n in sorted(stack_numbers))}), not compared")

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"{path} has no cell {options.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


layout, top = read(options.gds)
reference, reference_top = read(options.reference)
if abs(layout.dbu - reference.dbu) > 1e-12:
    fail(f"database units differ: {layout.dbu} um against {reference.dbu} um")
dbu = layout.dbu
print(f"layout            {options.gds} cell {top.name}")
print(f"reference         {options.reference} cell {reference_top.name}")


def drawn_layers(source, cell):
    found = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer in stack_numbers:
            continue
        if not cell.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


layers = drawn_layers(layout, top)
reference_layers = drawn_layers(reference, reference_top)

# ---------------------------------------------------------------------------
# Extra reference shapes
# ---------------------------------------------------------------------------

extra = db.Region()
extra_source = None
if options.extra:
    if options.extra_layer not in sources:
        fail(f"{options.extra_layer} is not in {options.layers}")
    extra_source = sources[options.extra_layer]
    if extra_source[0] in stack_numbers:
        fail(f"{options.extra_layer} is on the metal stack")
    scale = 1.0 / (options.extra_dbu * dbu)
    with open(options.extra) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not all(re.match(r"^-?\d+$", field) for field in fields):
                fail(f"{options.extra} line {number} is not read: {text}")
            x1, y1, x2, y2 = (int(field) for field in fields)
            if x2 <= x1 or y2 <= y1 or x2 - x1 != y2 - y1:
                fail(f"{options.extra} line {number} is not a square: {text}")
            extra.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    print(f"extra shapes      {extra.count()} squares from {options.extra} on "
          f"{options.extra_layer} ({extra_source[0]}/{extra_source[1]}), added to the reference")
    if extra.count() == 0:
        fail(f"{options.extra} holds no square")
    reference_layers.setdefault(extra_source, None)
print()

# ---------------------------------------------------------------------------
# XOR layer by layer
# ---------------------------------------------------------------------------

# The flat layouts are cut into tiles that threads take in turn, so every
# layer is merged and compared on the flat geometry without holding it whole.
class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


sources_compared = sorted(set(layers) | set(reference_layers))
processor = db.TilingProcessor()
processor.dbu = dbu
processor.tile_size(options.tile, options.tile)
processor.threads = options.threads
results = []
for number, source in enumerate(sources_compared):
    checked = f"checked_{number}"
    expected = f"expected_{number}"
    for name, cell, index in ((checked, top, layers.get(source)), (expected, reference_top, reference_layers.get(source))):
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, cell.begin_shapes_rec(index))
    if source == extra_source:
        processor.input(f"extra_{number}", extra)
        expected = f"({expected} + extra_{number})"
    totals = (Total(), Total(), Total())
    difference = db.Region()
    processor.output(f"checked_area_{number}", totals[0])
    processor.output(f"expected_area_{number}", totals[1])
    processor.output(f"xor_area_{number}", totals[2])
    processor.output(f"xor_{number}", difference)
    processor.queue(f"var xor = {checked} ^ {expected}; "
                    f"_output(checked_area_{number}, ({checked} & _tile).area); "
                    f"_output(expected_area_{number}, ({expected} & _tile).area); "
                    f"_output(xor_area_{number}, (xor & _tile).area); "
                    f"_output(xor_{number}, xor & _tile)")
    results.append((source, totals, difference))
begin = time.time()
processor.execute("base layer XOR")
print(f"XOR of {len(sources_compared)} layers in tiles of {options.tile} um on {options.threads} threads, "
      f"{time.time() - begin:.1f} s")
print()

failures = []
print(f"{'layer':<22} {'source':>7}  {'layout_um2':>14}  {'reference_um2':>14}  {'xor_um2':>10}")
for source, totals, difference in results:
    label = layer_name(*source)
    areas = [total.value * dbu * dbu for total in totals]
    print(f"{label:<22} {source[0]:>3}/{source[1]:<3}  {areas[0]:>14.3f}  {areas[1]:>14.3f}  {areas[2]:>10.3f}")
    if not difference.is_empty():
        failures.append((label, source, difference.merged(), areas[2]))

print()
for label, source, difference, area in failures:
    print(f"FAIL {label} ({source[0]}/{source[1]}) differs: {difference.count()} polygons, {area:.3f} um2, "
          f"within {difference.bbox().to_dtype(dbu)}")
    for polygon in list(difference.each())[:SHOWN]:
        print(f"FAIL   {label} {polygon.bbox().to_dtype(dbu)}")

print(f"compared {len(sources_compared)} layers in {time.time() - start:.1f} s")
if failures:
    print(f"check_base_layers: FAIL {len(failures)} layers differ")
    sys.exit(1)
print("check_base_layers: PASS")
