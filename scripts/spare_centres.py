#!/usr/bin/env python3
# ============================================================================
# spare_centres.py: spare cluster centres of a level
# ============================================================================

import argparse
import sys

import numpy

import spare_layout as layout


def grid_centres(die, columns, rows):
    x0, y0, x1, y1 = [value / 1000.0 for value in die]
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    return [(x0 + (column + 0.5) * width, y0 + (row + 0.5) * height)
            for row in range(rows) for column in range(columns)]


def inside_block(point, blocks, halo):
    return any(block.x - halo <= point[0] <= block.x + block.width + halo and
               block.y - halo <= point[1] <= block.y + block.height + halo for block in blocks)


# Greedy cover: the candidate that reaches most registers not yet reached
# within the radius, until every register is reached. Candidates lie on a
# grid over the rows, off the blocks and their halo.
def cover(registers, candidates, radius):
    points = numpy.array(registers)
    spots = numpy.array(candidates)
    reach = (numpy.abs(spots[:, None, 0] - points[None, :, 0])
             + numpy.abs(spots[:, None, 1] - points[None, :, 1])) <= radius
    left = numpy.ones(len(registers), dtype=bool)
    chosen = []
    while left.any():
        counts = (reach & left).sum(axis=1)
        best = int(counts.argmax())
        if counts[best] == 0:
            sys.exit(f"spare_centres: {int(left.sum())} registers lie beyond {radius} um of every candidate")
        chosen.append(candidates[best])
        left &= ~reach[best]
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grid", help="COLUMNSxROWS over the die")
    parser.add_argument("--radius", type=float, help="planned register-to-centre distance, um")
    parser.add_argument("--step", type=float, default=2.0, help="candidate grid, um")
    parser.add_argument("--halo", type=float, default=1.0, help="candidates kept off blocks, um")
    parser.add_argument("--share", type=float, default=0.01, help="spare cells per logic cell, at least")
    parser.add_argument("--cluster-size", type=int, required=True)
    parser.add_argument("--near", nargs="*", default=[],
                        help="instance prefixes whose registers, or port:PREFIX whose cells, want clusters near them")
    parser.add_argument("--near-count", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, classes = layout.read_sizes(arguments.lef)
    cells = layout.read_cells(arguments.def_file, sizes, classes)
    die = layout.die_area(arguments.def_file)
    logic = [cell for cell in cells if cell.kind == "core" and not cell.name.startswith("spare_")]
    registers = [cell.centre for cell in logic if layout.is_register(cell)]
    wanted = layout.ceil_share(len(logic), arguments.share, arguments.cluster_size)

    if arguments.grid:
        columns, rows = [int(value) for value in arguments.grid.split("x")]
        centres = grid_centres(die, columns, rows)
    else:
        blocks = [cell for cell in cells if cell.kind == "block"]
        x0, y0, x1, y1 = [value / 1000.0 for value in die]
        candidates = [(x0 + (i + 0.5) * arguments.step, y0 + (j + 0.5) * arguments.step)
                      for i in range(int((x1 - x0) / arguments.step))
                      for j in range(int((y1 - y0) / arguments.step))]
        candidates = [point for point in candidates if not inside_block(point, blocks, arguments.halo)]
        # A smaller radius until the cover holds the share of spare cells
        radius = arguments.radius
        centres = cover(registers, candidates, radius)
        while len(centres) < wanted:
            radius -= 1.0
            centres = cover(registers, candidates, radius)

        # Clusters within the radius of each named group, taken at the
        # median point of its cells, since a block spreads wider than two radii
        for target in arguments.near:
            near = layout.near_points(target, logic, arguments.def_file)
            if not near:
                sys.exit(f"spare_centres: no cell for {target}")
            middle = layout.median_point(near)
            def reaches(point):
                return layout.distance(point, middle) <= arguments.radius
            count = sum(1 for point in centres if reaches(point))
            inner = sorted((point for point in candidates if reaches(point)),
                           key=lambda point: layout.distance(point, middle))
            for point in inner:
                if count >= arguments.near_count:
                    break
                if all(layout.distance(point, centre) > 6.0 for centre in centres):
                    centres.append(point)
                    count += 1
            if count < arguments.near_count:
                sys.exit(f"spare_centres: {count} clusters within {arguments.radius} um of {target}")

    if len(centres) < wanted:
        sys.exit(f"spare_centres: {len(centres)} clusters give fewer than {wanted}, the share of "
                 f"{arguments.share:.0%} of {len(logic)} logic cells")
    centres.sort(key=lambda point: (round(point[1], 3), point[0]))
    digits = max(2, len(str(len(centres) - 1)))
    with open(arguments.out, "w") as handle:
        handle.write(f"# {len(logic)} logic cells, {len(registers)} registers, {len(centres)} clusters\n")
        for index, (x, y) in enumerate(centres):
            handle.write(f"c{index:0{digits}d}\t{x:.3f}\t{y:.3f}\n")
    print(f"spare_centres: {len(centres)} clusters for {len(logic)} logic cells and {len(registers)} registers")


if __name__ == "__main__":
    main()
