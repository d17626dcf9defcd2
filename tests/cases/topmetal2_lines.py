"""Writes the faulty GDS for the TopMetal2 check, two 6 um TopMetal2 lines 60 um long and 3 um apart."""
import sys

import klayout.db as db

if len(sys.argv) != 2:
    print("usage: topmetal2_lines.py OUTPUT_GDS", file=sys.stderr)
    sys.exit(2)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_lines")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 60.0, 6.0))
top.shapes(metal).insert(db.DBox(0.0, 9.0, 60.0, 15.0))
layout.write(sys.argv[1])
