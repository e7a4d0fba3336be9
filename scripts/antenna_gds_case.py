#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_gds_case.py  Gate whose diode is joined only on Metal2
# ----------------------------------------------------------------------------

# A 0.4 um2 gate carries 300 um2 of Metal1, which reaches a 1 um2 diffusion
# only through Metal2. While Metal1 is etched the gate has no diode, so its
# Metal1 ratio (750) breaks the 200 of Ant.b. The kit's deck sees the diode
# on the finished net and takes the limit with a diode (Ant.e) instead.

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Metal2": (10, 0), "Via1": (19, 0)}

SHAPES = [
    ("Activ", 0.0, 0.0, 2.0, 1.0),
    ("GatPoly", 0.8, -0.5, 1.2, 3.0),
    ("Cont", 0.92, 2.3, 1.08, 2.46),
    ("Metal1", 0.0, 2.0, 100.0, 5.0),
    ("Via1", 98.9, 3.4, 99.09, 3.59),
    ("Activ", 200.0, 0.0, 201.0, 1.0),
    ("Cont", 200.42, 0.42, 200.58, 0.58),
    ("Metal1", 200.2, 0.2, 200.8, 0.8),
    ("Via1", 200.4, 0.4, 200.59, 0.59),
    ("Metal2", 98.7, 0.3, 200.8, 0.7),
    ("Metal2", 98.7, 0.3, 99.3, 3.8),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
for name, x0, y0, x1, y1 in SHAPES:
    layer = layout.layer(*LAYERS[name])
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
layout.write(sys.argv[1])
