#!/usr/bin/env python3
"""DRC window coverage of several sign-off draws"""

import argparse
import collections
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


# Find the grid place of the window that a clipped GDS holds. Shapes that cross the
# window come whole, and a few shapes of cells that cross it lie further out, so the small
# shapes' centres (vias, pins and cells' own shapes) fill the window and a margin round it.
# Take the grid place that, widened by the margin, leaves out the fewest of them. A window
# fails where that place leaves out more than a tenth, or where the next best place leaves
# out less than twice as many, since the place is then not told apart.
MARGIN_UM = 1.0


def window_place(path, total):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = window_grid(total, die.width(), die.height())
    width, height = die.width() / columns, die.height() / rows
    centres = []
    small = 2.0 / layout.dbu
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() < small and box.height() < small:
                centre = box.center()
                centres.append((centre.x * layout.dbu - die.left, centre.y * layout.dbu - die.bottom))
            shapes.next()
    if not centres:
        raise CoverageError(f"{path} holds no small shapes")
    places = collections.Counter((math.floor(x / width), math.floor(y / height)) for x, y in centres)
    candidates = {(column + dx, row + dy) for (column, row), _ in places.most_common(4)
                  for dx in (-1, 0, 1) for dy in (-1, 0, 1)}
    left_out = []
    for column, row in candidates:
        x0, x1 = column * width - MARGIN_UM, (column + 1) * width + MARGIN_UM
        y0, y1 = row * height - MARGIN_UM, (row + 1) * height + MARGIN_UM
        outside = sum(1 for x, y in centres if not (x0 <= x <= x1 and y0 <= y <= y1))
        left_out.append((outside, (column, row)))
    left_out.sort()
    best, place = left_out[0]
    runner_up = left_out[1][0] if len(left_out) > 1 else len(centres)
    if best > len(centres) / 10 or runner_up < 2 * best + 1:
        raise CoverageError(f"{path}: place {place} leaves out {best} of {len(centres)} small shapes, "
                            f"the next best {runner_up}")
    return place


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
            drawn = {window_place(path, total) for path in windows}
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
