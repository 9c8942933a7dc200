#!/usr/bin/env python3
"""Draws a routed or placed DEF as a small plan picture (PNG): the logic cells' density in grey, the
macros in green, the keep-out in red, and every signal pin as a short coloured mark at its edge, one
colour for each interface. Wires and the grid are left out, so the picture reads at a small size.

  plan_picture.py --def FINAL.def --lef A.lef [--lef B.lef ...] --settings floorplan.json --out PLAN.png
  [--scale PIXELS_PER_UM]

The keep-out comes from the floorplan stage's settings (floorplan.json)."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import read_layout, read_masters

# interface colours by port name, first match wins
PIN_COLOURS = [
    (r"fill_done", (255, 140, 0)),
    (r"fill_", (30, 144, 255)),
    (r"redir_in_", (186, 85, 211)),
    (r"redir_out_", (186, 85, 211)),
    (r"h", (255, 215, 0)),
    (r"fetch_", (0, 206, 209)),
    (r"mark_", (255, 99, 71)),
    (r"", (255, 255, 255)),
]
BACKGROUND = (16, 16, 24)
OUTLINE = (120, 120, 140)
MACRO = (120, 190, 90)
KEEPOUT = (220, 40, 40)


def read_def(path, lef_paths):
    layout = read_layout(path)
    masters = read_masters(lef_paths)
    if layout["die"] is None:
        sys.exit(f"plan_picture: {path} has no DIEAREA")
    dbu = float(layout["dbu"])
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu

    cells, macros = [], []
    for component in layout["components"].values():
        master = component["master"]
        # fillers and taps fill every row and would hide where the logic sits
        if component["x"] is None or master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in masters:
            sys.exit(f"plan_picture: no size for {master}")
        x, y = component["x"] / dbu, component["y"] / dbu
        w, h = masters[master]["width"], masters[master]["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        (macros if h > 5.0 else cells).append((x, y, w, h))

    pins = [(name, pin["x"] / dbu, pin["y"] / dbu) for name, pin in layout["pins"].items()
            if not pin["special"] and "x" in pin]
    if not cells or not macros or not pins:
        sys.exit(f"plan_picture: {path} gives {len(cells)} cells, {len(macros)} macros and {len(pins)} pins")
    return width, height, cells, macros, pins


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.5)
    args = parser.parse_args()

    width_um, height_um, cells, macros, pins = read_def(args.def_file, args.lef)
    margin = 6
    width = int(width_um * args.scale) + 2 * margin
    height = int(height_um * args.scale) + 2 * margin

    def box(x0, y0, x1, y1):
        """pixel box of a rectangle in um, y up"""
        return (margin + int(x0 * args.scale), margin + int((height_um - y1) * args.scale),
                margin + int(x1 * args.scale), margin + int((height_um - y0) * args.scale))

    # cell area in each pixel, as a grey level
    area = [0.0] * (width * height)
    for x, y, w, h in cells:
        column = margin + int((x + w / 2) * args.scale)
        row = margin + int((height_um - y - h / 2) * args.scale)
        if 0 <= column < width and 0 <= row < height:
            area[row * width + column] += w * h
    # averaged over 5 x 5 pixels (2 um at the default scale), so that single cells do not speckle
    full = 25.0 / (args.scale * args.scale)
    pixels = []
    for row in range(height):
        for column in range(width):
            value = sum(area[r * width + c] for r in range(max(0, row - 2), min(height, row + 3))
                        for c in range(max(0, column - 2), min(width, column + 3)))
            level = min(1.0, value / full)
            pixels.append(BACKGROUND if level == 0 else tuple(int(50 + 170 * level) for _ in range(3)))

    def fill(rectangle, colour):
        x0, y0, x1, y1 = rectangle
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(width, x1)):
                pixels[row * width + column] = colour

    def frame(rectangle, colour):
        x0, y0, x1, y1 = rectangle
        fill((x0, y0, x1 + 1, y0 + 1), colour)
        fill((x0, y1, x1 + 1, y1 + 1), colour)
        fill((x0, y0, x0 + 1, y1 + 1), colour)
        fill((x1, y0, x1 + 1, y1 + 1), colour)

    for x, y, w, h in macros:
        fill(box(x + 0.4, y + 0.4, x + w - 0.4, y + h - 0.4), MACRO)
    kx0, ky0, kx1, ky1 = json.load(open(args.settings))["keepout"]
    fill(box(kx0, ky0, kx1, ky1), KEEPOUT)
    frame(box(0, 0, width_um, height_um), OUTLINE)

    # pins as marks across the edge, 5 px deep
    for name, x, y in pins:
        colour = next(colour for pattern, colour in PIN_COLOURS if re.match(pattern, name))
        column = margin + int(x * args.scale)
        row = margin + int((height_um - y) * args.scale)
        if x <= 0.5 or x >= width_um - 0.5:
            start = column - 3 if x <= 0.5 else column - 2
            fill((start, row, start + 6, row + 1), colour)
        else:
            fill((column, row - 2, column + 1, row + 4), colour)

    write_png(args.out, pixels, width, height)
    print(f"plan_picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {width} x {height} px")


if __name__ == "__main__":
    main()
