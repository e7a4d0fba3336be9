#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_gds.py  Small block GDS files with base layer faults
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db

FILL_SQUARES = [(30000, 2000, 31600, 3600), (32200, 2000, 33800, 3600), (30000, 4200, 31600, 5800)]

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


# ---------------------------------------------------------------------------
# Unfilled block
# ---------------------------------------------------------------------------

# Three inverters in a row and a Metal2 wire between them
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiny")
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
nwell = layout.layer(31, 0)

inverter = layout.create_cell("inverter")
box(inverter, nwell, -0.2, 2.0, 1.16, 4.2)
box(inverter, activ, 0.2, 0.4, 0.76, 1.2)
box(inverter, activ, 0.2, 2.4, 0.76, 3.4)
box(inverter, gatpoly, 0.41, 0.2, 0.55, 3.6)
box(inverter, contact, 0.25, 0.7, 0.41, 0.86)
box(inverter, contact, 0.25, 2.8, 0.41, 2.96)
box(inverter, metal1, 0.2, 0.6, 0.46, 3.1)
for column in range(3):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(10 + 1.92 * column, 2))))
box(top, metal2, 10.5, 4.0, 15.0, 4.2)
layout.write(str(folder / "reference.gds"))

# ---------------------------------------------------------------------------
# Activ fill and the filled block
# ---------------------------------------------------------------------------

with open(folder / "activ_fill.txt", "w") as handle:
    handle.write("# Activ fill squares x1 y1 x2 y2 in DEF units (1000 per um)\n")
    for square in FILL_SQUARES:
        handle.write(" ".join(str(value) for value in square) + "\n")

# Metal fill lies on the stack, which the check leaves out
activ_fill = layout.layer(1, 22)
for x1, y1, x2, y2 in FILL_SQUARES:
    box(top, activ_fill, x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000)
box(top, layout.layer(8, 22), 20, 2, 22, 4)
box(top, layout.layer(10, 22), 20, 5, 22, 7)
layout.write(str(folder / "filled.gds"))

# ---------------------------------------------------------------------------
# Faulty copies of the filled block
# ---------------------------------------------------------------------------

# First Activ fill square moved 1 um east
moved = db.Layout()
moved.read(str(folder / "filled.gds"))
square = next(iter(moved.top_cell().shapes(moved.layer(1, 22)).each()))
square.transform(db.Trans(db.Vector(1000, 0)))
moved.write(str(folder / "moved.gds"))

# A 1 um GatPoly square where no cell stands
box(top, gatpoly, 5, 5, 6, 6)
layout.write(str(folder / "gatpoly.gds"))
