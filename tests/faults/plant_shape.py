#!/usr/bin/env python3
# ============================================================================
# plant_shape.py: a rule-breaking shape in one DRC window
# ============================================================================

# Deliberate test bug: the copy of a layout gets one narrow wire in a window
# of the drc check's grid, so that the DRC of the windows left by the
# sign-off's draws can be seen to fail on it. Never run it on a build's own
# layout.

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import drc_windows  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="layout to copy")
parser.add_argument("out", help="copy with the planted wire")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the grid")
parser.add_argument("--window", nargs=2, type=int, required=True, metavar=("COLUMN", "ROW"))
parser.add_argument("--layer", default="90/0", help="layer of the wire")
parser.add_argument("--width", type=float, default=0.024, help="um, under the layer's minimum width")
parser.add_argument("--length", type=float, default=0.2, help="um")
parser.add_argument("--clearance", type=float, default=1.5, help="um kept free of the layer's other shapes")
arguments = parser.parse_args()

grid = drc_windows.Grid.of_def(arguments.def_file, 10.0)
column, row = arguments.window
if column >= grid.columns or row >= grid.rows:
    sys.exit(f"plant_shape: window {column},{row} is off the {grid.describe()}")

layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    sys.exit(f"plant_shape: {arguments.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cells()[0]
number, datatype = (int(field) for field in arguments.layer.split("/"))
layer = layout.layer(number, datatype)
existing = db.Region(top.begin_shapes_rec(layer))

# The first spot of the window, on a 0.5 um raster, whose surroundings hold
# none of the layer's shapes, so that the wire breaks its width rule alone
left, bottom, right, top_edge = grid.box(column, row)
steps_x = int((right - left - 2 * arguments.clearance) / 0.5)
steps_y = int((top_edge - bottom - 2 * arguments.clearance) / 0.5)
for step in range(max(steps_x, 0) * max(steps_y, 0)):
    x = left + arguments.clearance + 0.5 * (step % steps_x)
    y = bottom + arguments.clearance + 0.5 * (step // steps_x)
    wire = db.DBox(x, y, x + arguments.length, y + arguments.width)
    around = db.Region(wire.enlarged(arguments.clearance, arguments.clearance).to_itype(layout.dbu))
    if (existing & around).is_empty():
        break
else:
    sys.exit(f"plant_shape: no free spot on {arguments.layer} in window {column},{row}")

top.shapes(layer).insert(wire.to_itype(layout.dbu))
layout.write(arguments.out)
print(f"plant_shape: {arguments.width * 1000:.0f} nm wide wire on {arguments.layer} at "
      f"{x:.3f} {y:.3f} um, window {column},{row} of the {grid.describe()}")
