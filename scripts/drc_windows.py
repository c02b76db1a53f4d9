#!/usr/bin/env python3
# ============================================================================
# drc_windows.py: windows that sampled DRC runs covered together
# ============================================================================

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--window", type=float, default=10.0)
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
arguments = parser.parse_args()

# The deck splits the die into equal windows of about 10 um
columns = math.ceil(arguments.die[0] / arguments.window)
rows = math.ceil(arguments.die[1] / arguments.window)
step_x = arguments.die[0] / columns
step_y = arguments.die[1] / rows


def window_of(path):
    """Grid place of a window clip, from the median centre of its layers.

    Cells that cross the window's edge and straps on the upper layers reach
    past it, but most layers stay within a cell row of the window.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty()]
    if not boxes:
        raise SystemExit(f"{path}: no shapes")
    centre_x = statistics.median((box.left + box.right) / 2 for box in boxes)
    centre_y = statistics.median((box.bottom + box.top) / 2 for box in boxes)
    return int(centre_x // step_x), int(centre_y // step_y)


covered = set()
failed = False
for folder in arguments.runs:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        print(f"{folder}: no window clips", file=sys.stderr)
        failed = True
        continue
    places = {window_of(path) for path in clips}
    new = places - covered
    covered |= places
    print(f"{folder:60s} {len(clips):5d} windows  {len(new):5d} new  {len(covered):5d} together")

total = columns * rows
print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%), grid {columns} x {rows}")
sys.exit(1 if failed else 0)
