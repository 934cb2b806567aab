#!/usr/bin/env python3
"""DRC window coverage of several sign-off draws"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


class CoverageError(Exception):
    pass


# Split the die into the window grid whose count the draw's log names, with the most
# square windows
def window_grid(total, width, height):
    best = None
    for columns in range(1, total + 1):
        if total % columns:
            continue
        rows = total // columns
        squareness = abs(math.log((width / columns) / (height / rows)))
        if best is None or squareness < best[0]:
            best = (squareness, columns, rows)
    return best[1], best[2]


# Find the window a clipped GDS holds. Shapes that cross the window come whole, so take
# the span of the small shapes' centres (vias, pins and cells' own shapes), which lie
# within the window and its halo.
def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    left = bottom = math.inf
    right = top_edge = -math.inf
    small = 2.0 / layout.dbu
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() < small and box.height() < small:
                centre = box.center()
                left, right = min(left, centre.x), max(right, centre.x)
                bottom, top_edge = min(bottom, centre.y), max(top_edge, centre.y)
            shapes.next()
    if left == math.inf:
        raise CoverageError(f"{path} holds no small shapes")
    return (left + right) / 2 * layout.dbu, (bottom + top_edge) / 2 * layout.dbu, top.dbbox()


def read_draw(folder):
    logs = glob.glob(os.path.join(folder, "report.json")) + glob.glob(folder + ".log")
    note = None
    for log in logs:
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", open(log).read())
        if match:
            note = (int(match.group(1)), int(match.group(2)))
    if note is None:
        raise CoverageError(f"no window count in the log of {folder}")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(windows) != note[0]:
        raise CoverageError(f"{folder}: {len(windows)} window files, the log names {note[0]}")
    return note[1], windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs on one GDS")
    args = parser.parse_args()
    try:
        covered = set()
        total = None
        for folder in args.draws:
            die_windows, windows = read_draw(folder)
            if total is not None and die_windows != total:
                raise CoverageError(f"{folder}: {die_windows} windows on the die, not {total}")
            total = die_windows
            drawn = set()
            for path in windows:
                x, y, die = window_centre(path)
                columns, rows = window_grid(total, die.width(), die.height())
                width, height = die.width() / columns, die.height() / rows
                key = (round(x / width - 0.5), round(y / height - 0.5))
                drawn.add(key)
            if len(drawn) != len(windows):
                raise CoverageError(f"{folder}: {len(windows)} windows fall on {len(drawn)} grid places")
            print(f"drc coverage: {folder}: {len(drawn)} windows, {len(drawn - covered)} new")
            covered |= drawn
        print(f"drc coverage: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.0f}%) "
              f"in {len(args.draws)} draws")
    except (CoverageError, OSError) as error:
        print(f"drc coverage: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
