#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_gds.py  Small block GDS with TopMetal2 faults
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wce")
metal = layout.layer(134, 0)

def strap(cell, x1, y1, x2, y2):
    cell.shapes(metal).insert(db.DBox(x1, y1, x2, y2))

# Wide strap and a narrow neighbour 3 um away over 100 um
strap(top, 0, 0, 10, 100)
strap(top, 13, 0, 15, 100)

# Same pair at 6 um, which is clean
strap(top, 40, 0, 50, 100)
strap(top, 56, 0, 58, 100)

# Kit cell with a wide strap 4 um from a 40 um neighbour, a short run
kit = layout.create_cell("sg13g2_inv_1")
strap(kit, 0, 0, 8, 40)
top.insert(db.DCellInstArray(kit.cell_index(), db.DTrans(db.DVector(100, 0))))
strap(top, 112, 0, 114, 40)

layout.write(sys.argv[1])
