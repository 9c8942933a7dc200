#!/usr/bin/env python3
"""Bad inputs for drc_windows.py's reader of narrow windows, made from one real clipped GDS.

From a window GDS that holds only a strip of cells beside a macro, it writes two copies: one with every
second local layer (under 15 um on each side) moved one window east, and one with every local layer
removed. The reader must stop on both and place the real window. Exits 1 if it does not.

  drc_windows_narrow_bad.py WINDOW.gds SCRATCH_FOLDER   (run with a Python that has the klayout module)"""

import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_windows  # noqa: E402


def main():
    source, scratch = sys.argv[1], Path(sys.argv[2])
    scratch.mkdir(parents=True, exist_ok=True)
    width, height = drc_windows.die_of(source)
    columns, rows = drc_windows.grid_of(width, height)
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.flatten(True)
    local = []
    for index in layout.layer_indexes():
        region = db.Region(top.shapes(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < drc_windows.LOCAL_UM and box.height() < drc_windows.LOCAL_UM:
            local.append(index)
    for index in local[::2]:
        top.shapes(index).transform(db.DTrans(db.DVector(width / columns, 0)))
    split = scratch / "narrow_split.gds"
    layout.write(str(split))
    for index in local:
        top.shapes(index).clear()
    empty = scratch / "narrow_none.gds"
    layout.write(str(empty))
    failures = 0
    for path, must_stop in ((split, True), (empty, True), (Path(source), False)):
        try:
            square = drc_windows.window_of(path, columns, rows, width, height)
        except ValueError as error:
            print(f"stopped: {error}")
            failures += 0 if must_stop else 1
            continue
        print(f"placed {path} on column {square[0]} row {square[1]}")
        failures += 1 if must_stop else 0
    print("narrow-window reader: " + ("FAIL" if failures else "stops on both bad copies and places the real window"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
