#!/usr/bin/env python3
"""Tells apart the windows that sign-off's DRC draws checked, and lists those that no draw checked.

Each DRC folder holds the clipped GDS of each window that its draw checked (drc/window*.gds) and the
run's report.json. The die, whose outline each clipped GDS keeps, is divided into ceil(W / 10) x ceil(H / 10) equal windows, as many as the
report's note gives. Each clipped GDS holds every shape near its window whole, so long wires reach far
beyond it; the window is the grid square that holds the median centre of the layers' bounding
boxes that measure 7.5 to 15 um on each side (the vias and lower metals of that square).
A clipped GDS that gives no such box, two GDS of one draw on one square, or a count that differs
from the report's note stop the script.

  drc_windows.py LABEL=FOLDER ...  (run with a Python that has the klayout module)"""

import json
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

LOCAL_UM = 15.0


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if LOCAL_UM / 2 < box.width() < LOCAL_UM and LOCAL_UM / 2 < box.height() < LOCAL_UM:
            centres.append(box.center())
    if not centres:
        raise ValueError(f"{path}: no layer's box lies between {LOCAL_UM / 2} and {LOCAL_UM} um on each side")
    x = statistics.median(centre.x for centre in centres)
    y = statistics.median(centre.y for centre in centres)
    return (min(columns - 1, int(x / (width / columns))), min(rows - 1, int(y / (height / rows))))


def die_of(path):
    """the die's size, from the outline that each clipped GDS keeps whole"""
    layout = db.Layout()
    layout.read(str(path))
    box = layout.top_cell().bbox().to_dtype(layout.dbu)
    if box.left != 0 or box.bottom != 0:
        raise ValueError(f"{path}: the die does not start at the origin ({box})")
    return box.width(), box.height()


def main():
    draws = []
    for argument in sys.argv[1:]:
        label, folder = argument.split("=", 1)
        draws.append((label, Path(folder)))
    if not draws:
        sys.exit("give LABEL=FOLDER for each draw")
    checked = {}
    grid = None
    for label, folder in draws:
        report = json.loads((folder / "report.json").read_text())
        gds = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not gds:
            sys.exit(f"{folder}: no window GDS")
        width, height = die_of(gds[0])
        columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
        notes = report["checks"]["drc"]["notes"]
        counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        counts = [match for match in counts if match]
        if len(counts) != 1:
            sys.exit(f"{folder}: the report gives no window count")
        ran, total = int(counts[0].group(1)), int(counts[0].group(2))
        if total != columns * rows:
            sys.exit(f"{folder}: {total} windows in the report against a grid of {columns} x {rows}")
        if grid and grid != (columns, rows, width, height):
            sys.exit(f"{folder}: another die than the first draw's")
        grid = (columns, rows, width, height)
        squares = [window_of(path, *grid) for path in gds]
        if len(gds) != ran or len(set(squares)) != ran:
            sys.exit(f"{folder}: {len(gds)} window files on {len(set(squares))} squares, the report gives {ran}")
        new = [square for square in squares if square not in checked]
        for square in squares:
            checked.setdefault(square, label)
        print(f"draw {label}: {ran} windows, {len(new)} not checked by an earlier draw, {len(checked)} of {total} so far")
    columns, rows, width, height = grid
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in checked]
    print(f"windows checked: {len(checked)} of {columns * rows}; not checked: {len(unchecked)}")
    step_x, step_y = width / columns, height / rows
    for row in reversed(range(rows)):
        line = "".join("x" if (column, row) in checked else "." for column in range(columns))
        print(f"row {row:2d} (y {row * step_y:6.1f} to {(row + 1) * step_y:6.1f})  {line}")
    for column, row in unchecked:
        print(f"unchecked column {column} row {row}: x {column * step_x:.1f} to {(column + 1) * step_x:.1f}, "
              f"y {row * step_y:.1f} to {(row + 1) * step_y:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
