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


class GridError(Exception):
    pass


# ============================================================================
# Die and grid
# ============================================================================

def die_area(path):
    """Lower-left corner and size in um of a DEF's DIEAREA."""
    units = None
    try:
        source = open(path)
    except OSError as error:
        raise GridError(f"{path}: {error.strerror}")
    with source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise GridError(f"{path}: DIEAREA without units or points")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    raise GridError(f"{path}: no DIEAREA ahead of the components")


class Grid:
    """The drc check's windows: the die cut into equal steps of at most size um."""

    def __init__(self, origin_x, origin_y, width, height, size):
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.columns = math.ceil(width / size)
        self.rows = math.ceil(height / size)
        self.step_x = width / self.columns
        self.step_y = height / self.rows

    @classmethod
    def of_def(cls, path, size):
        return cls(*die_area(path), size)

    def box(self, column, row):
        left = self.origin_x + column * self.step_x
        bottom = self.origin_y + row * self.step_y
        return left, bottom, left + self.step_x, bottom + self.step_y

    def overlapped(self, left, bottom, right, top):
        """Windows whose area a box in um shares, as (column, row) pairs."""
        if left >= right or bottom >= top:
            raise GridError(f"box {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} has no area")
        first_column = math.floor((left - self.origin_x) / self.step_x)
        last_column = math.ceil((right - self.origin_x) / self.step_x) - 1
        first_row = math.floor((bottom - self.origin_y) / self.step_y)
        last_row = math.ceil((top - self.origin_y) / self.step_y) - 1
        if first_column < 0 or first_row < 0 or last_column >= self.columns or last_row >= self.rows:
            raise GridError(f"box {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} reaches past the die")
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]

    def describe(self):
        return f"grid {self.columns} x {self.rows} of {self.step_x:.3f} x {self.step_y:.3f} um"


# ============================================================================
# Window tables
# ============================================================================

# Windows are named by column and row from the die's lower-left corner, and
# listed with their box in um.
HEADER = f"{'column':>6s} {'row':>4s} {'left':>9s} {'bottom':>9s} {'right':>9s} {'top':>9s}"


def window_table(grid, windows):
    lines = [HEADER]
    for column, row in windows:
        left, bottom, right, top = grid.box(column, row)
        lines.append(f"{column:6d} {row:4d} {left:9.3f} {bottom:9.3f} {right:9.3f} {top:9.3f}")
    return lines


def read_window_table(grid, path):
    """Windows of a table as window_table writes it, each held to the grid.

    The box after column and row may be left out. Where it is given, it must
    be that window's box to the table's last digit.
    """
    try:
        source = open(path)
    except OSError as error:
        raise GridError(f"{path}: {error.strerror}")
    windows = []
    with source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or (number == 1 and line.strip() == HEADER.strip()):
                continue
            where = f"{path}:{number}"
            if len(fields) not in (2, 6) or not all(re.fullmatch(r"\d+", field) for field in fields[:2]):
                raise GridError(f"{where}: not a window: {line.strip()}")
            column, row = int(fields[0]), int(fields[1])
            if column >= grid.columns or row >= grid.rows:
                raise GridError(f"{where}: window {column},{row} is off the {grid.describe()}")
            if len(fields) == 6:
                try:
                    given = [float(field) for field in fields[2:]]
                except ValueError:
                    raise GridError(f"{where}: not a window: {line.strip()}")
                if any(abs(value - expected) > 0.0006 for value, expected in zip(given, grid.box(column, row))):
                    raise GridError(f"{where}: box of window {column},{row} is not on the {grid.describe()}")
            if (column, row) in windows:
                raise GridError(f"{where}: window {column},{row} is named twice")
            windows.append((column, row))
    if not windows:
        raise GridError(f"{path}: no windows")
    return windows


# ============================================================================
# Placing a clip
# ============================================================================

def shape_boxes(path):
    """Every shape's box in um, as rows of left, bottom, right, top."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GridError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GridError(f"{path}: {len(tops)} top cells")
    layout.flatten(tops[0].cell_index(), -1, True)
    boxes = []
    for layer in layout.layer_indexes():
        for shape in tops[0].shapes(layer).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise GridError(f"{path}: no shapes")
    return numpy.array(boxes, dtype=float) * layout.dbu


def reached(grid, boxes, reach):
    """First and last column and row whose grown window each shape touches."""
    first_column = numpy.ceil((boxes[:, 0] - grid.origin_x - reach) / grid.step_x - 1)
    last_column = numpy.floor((boxes[:, 2] - grid.origin_x + reach) / grid.step_x)
    first_row = numpy.ceil((boxes[:, 1] - grid.origin_y - reach) / grid.step_y - 1)
    last_row = numpy.floor((boxes[:, 3] - grid.origin_y + reach) / grid.step_y)
    return (numpy.maximum(first_column, 0).astype(int), numpy.minimum(last_column, grid.columns - 1).astype(int),
            numpy.maximum(first_row, 0).astype(int), numpy.minimum(last_row, grid.rows - 1).astype(int))


def touch_counts(grid, first_column, last_column, first_row, last_row):
    """Number of shapes that touch each grown window, by column and row."""
    inside = (first_column <= last_column) & (first_row <= last_row)
    first_column, last_column = first_column[inside], last_column[inside]
    first_row, last_row = first_row[inside], last_row[inside]
    steps = numpy.zeros((grid.columns + 1, grid.rows + 1), dtype=int)
    numpy.add.at(steps, (first_column, first_row), 1)
    numpy.add.at(steps, (last_column + 1, first_row), -1)
    numpy.add.at(steps, (first_column, last_row + 1), -1)
    numpy.add.at(steps, (last_column + 1, last_row + 1), 1)
    return steps.cumsum(axis=0).cumsum(axis=1)[:grid.columns, :grid.rows]


def place(grid, path, reach, tap):
    """Grid window that explains a clip, with the count of shapes it misses.

    A window explains a clip when it touches at least half of its shapes and
    the rest fit in one box of tap um, which is the tap cell written with
    the window. Exactly one window must explain the clip.
    """
    boxes = shape_boxes(path)
    first_column, last_column, first_row, last_row = reached(grid, boxes, reach)
    counts = touch_counts(grid, first_column, last_column, first_row, last_row)

    # Windows that explain the clip
    explaining = []
    for column, row in zip(*numpy.nonzero(2 * counts >= len(boxes))):
        missed = ~((first_column <= column) & (column <= last_column) & (first_row <= row) & (row <= last_row))
        if missed.any():
            rest = boxes[missed]
            if rest[:, 2].max() - rest[:, 0].min() > tap or rest[:, 3].max() - rest[:, 1].min() > tap:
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


def fail(text):
    sys.exit(f"drc_windows: {text}")


def main():
    parser = argparse.ArgumentParser()
    die = parser.add_mutually_exclusive_group(required=True)
    die.add_argument("--def", dest="def_file", metavar="DEF", help="layout whose DIEAREA is the die")
    die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um, from the origin")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--margin", type=float, default=0.6, help="growth of a window before its shapes are cut, um")
    parser.add_argument("--slack", type=float, default=0.05, help="distance past the grown window still taken as touching, um")
    parser.add_argument("--tap", type=float, default=0.5, help="box in um that holds every shape a window does not reach")
    parser.add_argument("--missing", metavar="FILE", help="write the windows never drawn to FILE")
    parser.add_argument("--wanted", metavar="FILE", help="table of windows that the runs must draw")
    parser.add_argument("--wanted-missing", metavar="FILE", help="write the wanted windows never drawn to FILE")
    parser.add_argument("--verbose", action="store_true", help="print the window of every clip")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, or their drc folders")
    arguments = parser.parse_args()
    if arguments.wanted_missing and not arguments.wanted:
        parser.error("--wanted-missing needs --wanted")

    try:
        if arguments.def_file:
            grid = Grid.of_def(arguments.def_file, arguments.window)
        else:
            grid = Grid(0.0, 0.0, *arguments.die, arguments.window)
        wanted = read_window_table(grid, arguments.wanted) if arguments.wanted else None
    except GridError as error:
        fail(error)

    # The shapes of cells that a window reaches lie up to 17 nm past its grown
    # box in the tile's clips, so a shape counts as touching within --slack of it.
    reach = arguments.margin + arguments.slack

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
            try:
                placed, error = place(grid, path, reach, arguments.tap)
            except GridError as problem:
                fail(problem)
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

    # Coverage
    total = grid.columns * grid.rows
    print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%), {grid.describe()}")

    never = [(column, row) for row in range(grid.rows) for column in range(grid.columns) if (column, row) not in covered]
    lines = window_table(grid, never)
    if arguments.missing:
        with open(arguments.missing, "w") as target:
            target.write("\n".join(lines) + "\n")
        print(f"never drawn: {len(never)} windows, listed in {arguments.missing}")
    else:
        print(f"never drawn: {len(never)} windows (um)")
        if never:
            for line in lines:
                print(f"  {line}")

    # Wanted windows
    if wanted is None:
        return
    wanted_never = sorted((window for window in wanted if window not in covered), key=lambda window: (window[1], window[0]))
    print(f"wanted: {len(wanted) - len(wanted_never)} of {len(wanted)} drawn, "
          f"{len(wanted_never)} never drawn ({arguments.wanted})")
    lines = window_table(grid, wanted_never)
    if arguments.wanted_missing:
        with open(arguments.wanted_missing, "w") as target:
            target.write("\n".join(lines) + "\n")
        print(f"wanted and never drawn: listed in {arguments.wanted_missing}")
    elif wanted_never:
        for line in lines:
            print(f"  {line}")


if __name__ == "__main__":
    main()
