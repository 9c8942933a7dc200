#!/usr/bin/env python3
"""Lists the DRC windows of a routed DEF that hold a standard cell or a signal wire, one "column row"
line each, on the grid of drc_windows.py (ceil(W / 10) x ceil(H / 10) equal windows over the die).

Every component but the SRAM macro counts as a standard cell, fillers and taps too, and a cell is in
each window that its outline overlaps. A signal wire is a routed segment or via of a NETS entry (supply
straps are SPECIALNETS and do not count). A DEF with no die area, no standard cell, a master missing
from the LEFs or no routed signal wire stops the script.

  drc_content.py FINAL.DEF [LEF ...] > TARGETS
  (the kit's cell and macro LEFs under $FLOW_HOME by default)"""

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_layout import kit_lef_paths, read_layout, read_masters

MACRO = "fakeram_256x64"


def span(low, high, start, step, count):
    """the windows along one axis that the closed interval low..high touches"""
    first = math.floor((low - start) / step)
    last = max(first, math.ceil((high - start) / step) - 1)
    return range(max(0, first), min(count - 1, last) + 1)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_content.py FINAL.DEF [LEF ...]")
    layout = read_layout(sys.argv[1])
    masters = read_masters(sys.argv[2:] or kit_lef_paths())
    if layout["die"] is None:
        sys.exit(f"{sys.argv[1]}: no DIEAREA")

    # grid of drc_windows.py
    dbu = layout["dbu"]
    left, bottom, right, top = layout["die"]
    columns, rows = math.ceil((right - left) / dbu / 10.0), math.ceil((top - bottom) / dbu / 10.0)
    step_x, step_y = (right - left) / columns, (top - bottom) / rows

    def windows(box):
        return {(column, row) for column in span(box[0], box[2], left, step_x, columns)
                for row in span(box[1], box[3], bottom, step_y, rows)}

    # standard cells
    cell_windows = set()
    cells = 0
    unknown = set()
    for component in layout["components"].values():
        if component["master"] == MACRO or component["x"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = round(master["width"] * dbu), round(master["height"] * dbu)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        cell_windows |= windows((component["x"], component["y"], component["x"] + width, component["y"] + height))
        cells += 1
    if unknown:
        sys.exit(f"{sys.argv[1]}: masters not in the LEFs: {' '.join(sorted(unknown)[:5])}")
    if not cells:
        sys.exit(f"{sys.argv[1]}: no placed standard cell")

    # signal wires and vias
    wire_windows = set()
    segments = 0
    for net in layout["nets"].values():
        for layer, box in net["shapes"]:
            wire_windows |= windows(box)
            segments += 1
    if not segments:
        sys.exit(f"{sys.argv[1]}: no routed signal wire")

    content = cell_windows | wire_windows
    for column, row in sorted(content, key=lambda square: (square[1], square[0])):
        print(column, row)
    print(f"{len(content)} of {columns * rows} windows ({columns} x {rows}) hold a cell or a signal wire: "
          f"{len(cell_windows)} with cells ({cells}), {len(wire_windows)} with wires ({segments} segments)", file=sys.stderr)


if __name__ == "__main__":
    main()
