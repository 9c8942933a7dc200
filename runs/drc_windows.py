#!/usr/bin/env python3
"""Tells apart the windows that sign-off's DRC draws checked, and lists those that no draw checked.

Each DRC folder holds the clipped GDS of each window that its draw checked (drc/window*.gds) and the
run's report.json. The die, whose outline each clipped GDS keeps, is divided into ceil(W / 10) x ceil(H / 10) equal windows, as many as the
report's note gives. Each clipped GDS holds every shape near its window whole, so long wires reach far
beyond it; the window is the grid square that holds the median centre of the layers' bounding
boxes that measure 7.5 to 15 um on each side (the vias and lower metals of that square).
A window that holds only a strip of cells beside a macro gives no such box; it is placed by the
boxes under 15 um on each side and over 7.5 um on one, if three quarters of their centres lie in the
square of their median centre. A clipped GDS that gives neither, two GDS of one draw on one square,
or a count that differs from the report's note stop the script.

With --changed FILE (a "column row" line for each window that holds a changed shape, as
scripts/eco_changes.py writes it), it also lists which draw first checked each of those windows, and
those that no draw checked.

With --targets FILE (in the same form, as drc_content.py writes it for the windows that hold a standard
cell or a signal wire), it does the same for the target windows, and the first line names the file.

With --earlier LABEL=TALLY (a file that this script wrote before, on the same GDS, whose draws'
folders are gone), the windows that the tally does not list as unchecked count as checked by the
earlier draws, under the draw's label where the tally names one for a changed window, and under LABEL
otherwise. A tally whose count of checked windows does not match its unchecked lines, or whose grid
differs from the draws', stops the script.

  drc_windows.py [--changed FILE | --targets FILE] [--earlier LABEL=TALLY] LABEL=FOLDER ...
  (run with a Python that has the klayout module)"""

import json
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

LOCAL_UM = 15.0
NARROW_SHARE = 0.75


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    centres = [box.center() for box in boxes
               if LOCAL_UM / 2 < box.width() < LOCAL_UM and LOCAL_UM / 2 < box.height() < LOCAL_UM]
    narrow = False
    if not centres:
        # a window that holds only a strip of cells beside a macro: its layers' boxes are local (under
        # LOCAL_UM on each side) and span the window one way only; they place it only if the centres of
        # at least NARROW_SHARE of them lie in the square that their median centre gives
        centres = [box.center() for box in boxes if box.width() < LOCAL_UM and box.height() < LOCAL_UM
                   and (box.width() > LOCAL_UM / 2 or box.height() > LOCAL_UM / 2)]
        narrow = True
    if not centres:
        raise ValueError(f"{path}: no layer's box lies between {LOCAL_UM / 2} and {LOCAL_UM} um on each side, "
                         f"nor under {LOCAL_UM} um on each side and over {LOCAL_UM / 2} um on one")
    step_x, step_y = width / columns, height / rows
    square_of = lambda x, y: (min(columns - 1, int(x / step_x)), min(rows - 1, int(y / step_y)))
    square = square_of(statistics.median(centre.x for centre in centres), statistics.median(centre.y for centre in centres))
    if narrow:
        inside = sum(1 for centre in centres if square_of(centre.x, centre.y) == square)
        if inside < NARROW_SHARE * len(centres):
            raise ValueError(f"{path}: a narrow window whose {len(centres)} local boxes do not agree on a square "
                             f"({inside} lie in {square[0]} {square[1]})")
    return square


def grid_of(width, height):
    """columns and rows of the 10 um windows over a die of width x height um"""
    return math.ceil(width / 10.0), math.ceil(height / 10.0)


def die_of(path):
    """the die's size, from the outline that each clipped GDS keeps whole"""
    layout = db.Layout()
    layout.read(str(path))
    box = layout.top_cell().bbox().to_dtype(layout.dbu)
    if box.left != 0 or box.bottom != 0:
        raise ValueError(f"{path}: the die does not start at the origin ({box})")
    return box.width(), box.height()


def read_tally(path):
    """the grid, the checked windows and their labels from an earlier tally"""
    text = Path(path).read_text()
    total = re.search(r"^windows checked: (\d+) of (\d+); not checked: (\d+)$", text, re.M)
    if not total:
        raise ValueError(f"{path}: no count of checked windows")
    rows = [int(match.group(1)) for match in re.finditer(r"^row +(\d+) \(", text, re.M)]
    maps = re.findall(r"^row +\d+ \(.*\)  ([x.]+)$", text, re.M)
    if not rows or len(maps) != len(rows) or len(set(len(line) for line in maps)) != 1:
        raise ValueError(f"{path}: no map of the windows")
    columns, row_count = len(maps[0]), max(rows) + 1
    unchecked = {(int(c), int(r)) for c, r in re.findall(r"^unchecked column (\d+) row (\d+):", text, re.M)}
    checked_count, all_count, unchecked_count = (int(value) for value in total.groups())
    if all_count != columns * row_count or len(unchecked) != unchecked_count or checked_count + unchecked_count != all_count:
        raise ValueError(f"{path}: its counts ({checked_count}, {unchecked_count} of {all_count}) do not match its lines")
    # a "not checked" line has two words after the colon, so it gives no label
    labels = {(int(c), int(r)): label for c, r, label in re.findall(r"^(?:changed|target) column (\d+) row (\d+): (\S+)$", text, re.M)}
    return (columns, row_count), unchecked, labels


def main():
    draws = []
    listed = None
    kind = None
    earlier = None
    arguments = sys.argv[1:]
    if arguments[:1] in (["--changed"], ["--targets"]):
        kind = "changed" if arguments[0] == "--changed" else "target"
        listed = [tuple(int(value) for value in line.split()) for line in Path(arguments[1]).read_text().splitlines() if line.strip()]
        listed_file = arguments[1]
        arguments = arguments[2:]
    if arguments[:1] == ["--earlier"]:
        earlier = arguments[1].split("=", 1)
        arguments = arguments[2:]
    for argument in arguments:
        label, folder = argument.split("=", 1)
        draws.append((label, Path(folder)))
    if not draws:
        sys.exit("give LABEL=FOLDER for each draw")
    print("generated by runs/drc_windows.py "
          + (f"--targets {listed_file} " if kind == "target" else "")
          + "from "
          + (f"{earlier[0]}={earlier[1]} (an earlier tally) " if earlier else "")
          + " ".join(f"{label}={folder}" for label, folder in draws))
    checked = {}
    grid = None
    earlier_grid = None
    if earlier:
        earlier_grid, unchecked_before, labels = read_tally(earlier[1])
        for row in range(earlier_grid[1]):
            for column in range(earlier_grid[0]):
                if (column, row) not in unchecked_before:
                    checked[(column, row)] = labels.get((column, row), earlier[0])
        print(f"tally {earlier[0]}: {len(checked)} of {earlier_grid[0] * earlier_grid[1]} windows checked by its draws")
    for label, folder in draws:
        report = json.loads((folder / "report.json").read_text())
        gds = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not gds:
            sys.exit(f"{folder}: no window GDS")
        width, height = die_of(gds[0])
        columns, rows = grid_of(width, height)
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
        if earlier_grid and earlier_grid != (columns, rows):
            sys.exit(f"{folder}: a grid of {columns} x {rows}, the earlier tally's is {earlier_grid[0]} x {earlier_grid[1]}")
        squares = [window_of(path, *grid) for path in gds]
        if len(gds) != ran or len(set(squares)) != ran:
            sys.exit(f"{folder}: {len(gds)} window files on {len(set(squares))} squares, the report gives {ran}")
        new = [square for square in squares if square not in checked]
        for square in squares:
            checked.setdefault(square, label)
        print(f"draw {label}: {ran} windows, {len(new)} not checked by an earlier draw, {len(checked)} of {total} so far")
    columns, rows, width, height = grid
    outside = [square for square in listed or [] if not (0 <= square[0] < columns and 0 <= square[1] < rows)]
    if outside:
        sys.exit(f"{kind} windows off the grid of {columns} x {rows}: {outside[:3]}")
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in checked]
    print(f"windows checked: {len(checked)} of {columns * rows}; not checked: {len(unchecked)}")
    step_x, step_y = width / columns, height / rows
    for row in reversed(range(rows)):
        line = "".join("x" if (column, row) in checked else "." for column in range(columns))
        print(f"row {row:2d} (y {row * step_y:6.1f} to {(row + 1) * step_y:6.1f})  {line}")
    for column, row in unchecked:
        print(f"unchecked column {column} row {row}: x {column * step_x:.1f} to {(column + 1) * step_x:.1f}, "
              f"y {row * step_y:.1f} to {(row + 1) * step_y:.1f} um")
    if listed is not None:
        if not listed:
            sys.exit(f"the list of {kind} windows is empty")
        missed = [square for square in listed if square not in checked]
        print(f"{kind} windows checked: {len(listed) - len(missed)} of {len(listed)}")
        for column, row in listed:
            print(f"{kind} column {column} row {row}: {checked.get((column, row), 'not checked')}")
        return 1 if missed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
