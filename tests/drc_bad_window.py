#!/usr/bin/env python3
"""Writes a copy of a GDS with one M3 square of 10 nm, under the layer's width and area rules, at the centre
of a window of the die grid, and that window's line for drc_changed_windows.py.

  drc_bad_window.py IN.gds OUT.gds COLUMN ROW WINDOWS_OUT  (run with a Python that has the klayout module)"""

import math
import sys

import klayout.db as db

M3 = (30, 0)

source, target, column, row, windows = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
layout = db.Layout()
layout.read(source)
top = layout.cell("pdec")
box = top.bbox().to_dtype(layout.dbu)
step_x, step_y = box.width() / math.ceil(box.width() / 10.0), box.height() / math.ceil(box.height() / 10.0)
centre = db.DPoint((column + 0.5) * step_x, (row + 0.5) * step_y)
layer = layout.layer(*M3)
top.shapes(layer).insert(db.DBox(centre.x - 0.005, centre.y - 0.005, centre.x + 0.005, centre.y + 0.005).to_itype(layout.dbu))
layout.write(target)
open(windows, "w").write(f"{column} {row}\n")
