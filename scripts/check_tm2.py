#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2.py  TopMetal2 presence and TM2.bR spacing
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

PDK_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = [os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "*.lef"),
            os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")]


def fail(text):
    print(f"check_tm2: ERROR {text}")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="TopMetal2 presence and TM2.bR spacing of a block GDS")
parser.add_argument("--gds", default="build/wce/orfs/results/ihp-sg13g2/wce/base/6_final.gds")
parser.add_argument("--top", default="wce")
parser.add_argument("--layers", default=os.path.join(PDK_TECH, "sg13g2.lyp"))
parser.add_argument("--rules", default=os.path.join(PDK_TECH, "drc", "rule_decks", "sg13g2_tech_default.json"))
parser.add_argument("--kit-lef", action="append", help="LEF files whose macros are kit cells (glob)")
parser.add_argument("--markers", help="write the TM2.bR markers to this report database")
options = parser.parse_args()

# ---------------------------------------------------------------------------
# Layer numbers and rule values from the kit
# ---------------------------------------------------------------------------

# The layer properties file names each layer as NAME.PURPOSE with its
# GDS source LAYER/DATATYPE.
try:
    layer_text = open(options.layers).read()
except OSError as error:
    fail(f"cannot read the layer properties {options.layers}: {error}")
layer_sources = {}
for name, layer, datatype in re.findall(r"<name>(\S+?)</name>\s*<source>(\d+)/(\d+)</source>", layer_text):
    layer_sources[name] = (int(layer), int(datatype))

tm2_purposes = {name: source for name, source in layer_sources.items() if name.startswith("TopMetal2.")}
for needed in ("TopMetal2.drawing", "IND.drawing"):
    if needed not in layer_sources:
        fail(f"{needed} is not in {options.layers}")
tm2_drawing = layer_sources["TopMetal2.drawing"]
inductor = layer_sources["IND.drawing"]

try:
    rules = json.load(open(options.rules))["drc_rules"]
    space_um = float(rules["TM2_bR"])
    width_um = float(rules["TM2_bR_w"])
    run_um = float(rules["TM2_bR_cr"])
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read TM2_bR, TM2_bR_w and TM2_bR_cr from {options.rules}: {error}")

print(f"TopMetal2 layers  {' '.join(f'{l}/{d}' for l, d in sorted(set(tm2_purposes.values())))}")
print(f"TM2.bR            space {space_um} um where one line is wider than {width_um} um "
      f"and the parallel run exceeds {run_um} um")

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(options.gds)
except Exception as error:
    fail(f"cannot read {options.gds}: {error}")
top = layout.cell(options.top)
if top is None:
    fail(f"{options.gds} has no cell {options.top}")
dbu = layout.dbu

# ---------------------------------------------------------------------------
# Kit and own cells
# ---------------------------------------------------------------------------

kit_macros = set()
for pattern in options.kit_lef or KIT_LEFS:
    files = glob.glob(pattern)
    if not files:
        fail(f"no kit LEF matches {pattern}")
    for path in files:
        kit_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.MULTILINE))

kit_cells = set()
for cell in layout.each_cell():
    if cell.name in kit_macros:
        kit_cells.add(cell.cell_index())
        kit_cells.update(cell.called_cells())
own_cells = [index for index in [top.cell_index()] + list(top.called_cells()) if index not in kit_cells]

# ---------------------------------------------------------------------------
# TopMetal2 in own cells
# ---------------------------------------------------------------------------

drawn = 0
for name, (layer, datatype) in sorted(tm2_purposes.items()):
    layer_index = layout.find_layer(layer, datatype)
    if layer_index is None:
        continue
    for cell_index in own_cells:
        cell = layout.cell(cell_index)
        count = cell.shapes(layer_index).size()
        if count:
            drawn += count
            box = next(cell.shapes(layer_index).each()).bbox().to_dtype(dbu)
            print(f"FAIL drawn  {count} {name} ({layer}/{datatype}) shapes in cell {cell.name}, first at {box}")
print(f"own cells         {len(own_cells)} of {len(own_cells) + len(kit_cells & set(top.called_cells()))}, "
      f"{drawn} TopMetal2 shapes")

# ---------------------------------------------------------------------------
# TM2.bR over the whole hierarchy
# ---------------------------------------------------------------------------

def region(source):
    layer_index = layout.find_layer(*source)
    if layer_index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layer_index))


# The kit deck checks TopMetal2 against its own wide part, which it gets by
# shrinking and regrowing by half the width, outside the inductor marker.
lines = region(tm2_drawing)
lines.merge()
wide = (lines - region(inductor)).sized(-round(width_um / 2 / dbu)).sized(round(width_um / 2 / dbu))
markers = lines.separation_check(wide, round(space_um / dbu), False, db.Metrics.Euclidian, None,
                                 round(run_um / dbu) + 1, None)

for pair in list(markers.each())[:20]:
    print(f"FAIL TM2.bR {pair.distance() * dbu:.3f} um at {pair.bbox().to_dtype(dbu)}")
worst = min((pair.distance() * dbu for pair in markers.each()), default=None)
print(f"TM2.bR            {lines.count()} lines, {wide.count()} wide, {markers.count()} violations"
      + (f", closest {worst:.3f} um" if worst is not None else ""))

if options.markers:
    database = rdb.ReportDatabase("TM2.bR")
    category = database.create_category("TM2.bR")
    database.create_items(database.create_cell(top.name).rdb_id(), category.rdb_id(),
                          db.CplxTrans(dbu), markers)
    database.save(options.markers)

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if drawn or markers.count():
    print(f"check_tm2: FAIL {drawn} TopMetal2 shapes in own cells, {markers.count()} TM2.bR violations")
    sys.exit(1)
print("check_tm2: PASS")
