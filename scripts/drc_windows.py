#!/usr/bin/env python3
# ============================================================================
# drc_windows.py: windows that sampled DRC runs covered together
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db
import numpy

parser = argparse.ArgumentParser()
die = parser.add_mutually_exclusive_group(required=True)
die.add_argument("--def", dest="def_file", metavar="DEF", help="layout whose DIEAREA is the die")
die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um, from the origin")
parser.add_argument("--window", type=float, default=10.0, help="window size in um")
parser.add_argument("--margin", type=float, default=0.6, help="growth of a window before its shapes are cut, um")
parser.add_argument("--slack", type=float, default=0.05, help="distance past the grown window still taken as touching, um")
parser.add_argument("--tap", type=float, default=0.5, help="box in um that holds every shape a window does not reach")
parser.add_argument("--missing", metavar="FILE", help="write the windows never drawn to FILE")
parser.add_argument("--verbose", action="store_true", help="print the window of every clip")
parser.add_argument("runs", nargs="+", help="sign-off run folders, or their drc folders")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"drc_windows: {text}")


# ============================================================================
# Die and grid
# ============================================================================

def die_area(path):
    """Lower-left corner and size in um of a DEF's DIEAREA."""
    units = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    fail(f"{path}: DIEAREA without units or points")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    fail(f"{path}: no DIEAREA ahead of the components")


if arguments.def_file:
    origin_x, origin_y, width, height = die_area(arguments.def_file)
else:
    origin_x, origin_y = 0.0, 0.0
    width, height = arguments.die

columns = math.ceil(width / arguments.window)
rows = math.ceil(height / arguments.window)
step_x = width / columns
step_y = height / rows


def window_box(column, row):
    left = origin_x + column * step_x
    bottom = origin_y + row * step_y
    return left, bottom, left + step_x, bottom + step_y


# ============================================================================
# Placing a clip
# ============================================================================

# The shapes of cells that a window reaches lie up to 17 nm past its grown
# box in the tile's clips, so a shape counts as touching within --slack of it.
reach = arguments.margin + arguments.slack


def shape_boxes(path):
    """Every shape's box in um, as rows of left, bottom, right, top."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    layout.flatten(tops[0].cell_index(), -1, True)
    boxes = []
    for layer in layout.layer_indexes():
        for shape in tops[0].shapes(layer).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path}: no shapes")
    return numpy.array(boxes, dtype=float) * layout.dbu


def reached(boxes):
    """First and last column and row whose grown window each shape touches."""
    first_column = numpy.ceil((boxes[:, 0] - origin_x - reach) / step_x - 1)
    last_column = numpy.floor((boxes[:, 2] - origin_x + reach) / step_x)
    first_row = numpy.ceil((boxes[:, 1] - origin_y - reach) / step_y - 1)
    last_row = numpy.floor((boxes[:, 3] - origin_y + reach) / step_y)
    return (numpy.maximum(first_column, 0).astype(int), numpy.minimum(last_column, columns - 1).astype(int),
            numpy.maximum(first_row, 0).astype(int), numpy.minimum(last_row, rows - 1).astype(int))


def touch_counts(first_column, last_column, first_row, last_row):
    """Number of shapes that touch each grown window, by column and row."""
    inside = (first_column <= last_column) & (first_row <= last_row)
    first_column, last_column = first_column[inside], last_column[inside]
    first_row, last_row = first_row[inside], last_row[inside]
    steps = numpy.zeros((columns + 1, rows + 1), dtype=int)
    numpy.add.at(steps, (first_column, first_row), 1)
    numpy.add.at(steps, (last_column + 1, first_row), -1)
    numpy.add.at(steps, (first_column, last_row + 1), -1)
    numpy.add.at(steps, (last_column + 1, last_row + 1), 1)
    return steps.cumsum(axis=0).cumsum(axis=1)[:columns, :rows]


def place(path):
    """Grid window that explains a clip, with the count of shapes it misses.

    A window explains a clip when it touches at least half of its shapes and
    the rest fit in one box of --tap um, which is the tap cell written with
    the window. Exactly one window must explain the clip.
    """
    boxes = shape_boxes(path)
    first_column, last_column, first_row, last_row = reached(boxes)
    counts = touch_counts(first_column, last_column, first_row, last_row)

    # Windows that explain the clip
    explaining = []
    for column, row in zip(*numpy.nonzero(2 * counts >= len(boxes))):
        missed = ~((first_column <= column) & (column <= last_column) & (first_row <= row) & (row <= last_row))
        if missed.any():
            rest = boxes[missed]
            if rest[:, 2].max() - rest[:, 0].min() > arguments.tap or rest[:, 3].max() - rest[:, 1].min() > arguments.tap:
                continue
        explaining.append((int(column), int(row), int(missed.sum())))

    if not explaining:
        column, row = numpy.unravel_index(numpy.argmax(counts), counts.shape)
        return None, (f"{path}: no window explains its {len(boxes)} shapes, and the nearest, "
                      f"{column},{row}, misses {len(boxes) - counts[column, row]} of them")
    if len(explaining) > 1:
        places = ", ".join(f"{column},{row}" for column, row, _ in explaining[:4])
        return None, f"{path}: {len(explaining)} windows explain it equally ({places} among them)"
    return explaining[0], None


# ============================================================================
# Runs
# ============================================================================

CLIP = re.compile(r"window(\d+)\.gds$")


covered = set()
errors = []
for folder in arguments.runs:
    drc = os.path.join(folder, "drc") if os.path.isdir(os.path.join(folder, "drc")) else folder
    clips = [path for path in glob.glob(os.path.join(drc, "window*.gds")) if CLIP.search(path)]
    clips.sort(key=lambda path: int(CLIP.search(path).group(1)))
    if not clips:
        errors.append(f"{folder}: no window clips")
        continue

    # Clips of one draw
    drawn = {}
    for path in clips:
        placed, error = place(path)
        if error:
            errors.append(error)
            continue
        column, row, missed = placed
        if (column, row) in drawn:
            errors.append(f"{path}: window {column},{row} is also drawn by {drawn[column, row]}")
            continue
        drawn[column, row] = path
        if arguments.verbose:
            print(f"  {os.path.basename(path):16s} window {column:3d},{row:3d}  {missed:4d} shapes beyond it")

    new = set(drawn) - covered
    covered |= set(drawn)
    print(f"{folder:50s} {len(clips):5d} clips {len(new):5d} new {len(covered):5d} together")

if errors:
    for error in errors:
        print(f"drc_windows: {error}", file=sys.stderr)
    fail(f"{len(errors)} clips or folders not placed, so no coverage is given")

# ============================================================================
# Coverage
# ============================================================================

total = columns * rows
print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%), "
      f"grid {columns} x {rows} of {step_x:.3f} x {step_y:.3f} um")

never = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
lines = [f"{'column':>6s} {'row':>4s} {'left':>9s} {'bottom':>9s} {'right':>9s} {'top':>9s}"]
for column, row in never:
    left, bottom, right, top = window_box(column, row)
    lines.append(f"{column:6d} {row:4d} {left:9.3f} {bottom:9.3f} {right:9.3f} {top:9.3f}")

if arguments.missing:
    with open(arguments.missing, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"never drawn: {len(never)} windows, listed in {arguments.missing}")
else:
    print(f"never drawn: {len(never)} windows (um)")
    if never:
        for line in lines:
            print(f"  {line}")
