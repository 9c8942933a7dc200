#!/usr/bin/env python3
"""Compares the routing of two DEFs of one design: the nets whose wires changed, the wire length and via
count per layer before and after, the special nets, and the DRC windows (ceil(W / 10) x ceil(H / 10)
squares of the die) that hold a changed wire or via.

  eco_changes.py BEFORE.def AFTER.def [--windows FILE]"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    sections = {}
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"eco_changes: {path} has no {name} section")
        nets = {}
        for entry in match.group(1).split(";\n"):
            entry = entry.strip()
            if not entry:
                continue
            head = re.match(r"-\s+(\S+)", entry)
            if not head:
                sys.exit(f"eco_changes: {path}: unparsed {name} entry: {entry[:80]}")
            nets[head.group(1)] = entry
        sections[name] = nets
    return units, die, sections


def shapes(entry):
    """the wire segments and vias of one net entry, as (layer, kind, x0, y0, x1, y1) in DEF units"""
    found = []
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]
    for part in routed:
        part = re.sub(r"\+ (USE|SHAPE|SOURCE|WEIGHT|PROPERTY)\b.*", "", part, flags=re.S)
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = None
        index = 1
        if index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        points = []
        last = None
        rest = " ".join(words[index:])
        for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT \(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)|(\S+)", rest):
            if token.group(1) is not None:
                x = last[0] if token.group(1) == "*" else int(token.group(1))
                y = last[1] if token.group(2) == "*" else int(token.group(2))
                last = (x, y)
                points.append(last)
            elif token.group(3) is not None:
                x, y = last
                found.append((layer, "rect", x + int(token.group(3)), y + int(token.group(4)),
                              x + int(token.group(5)), y + int(token.group(6))))
            elif token.group(7) is not None and last is not None and token.group(7) not in ("MASK",):
                if re.fullmatch(r"\d+", token.group(7)):
                    continue
                found.append((token.group(7), "via", last[0], last[1], last[0], last[1]))
        for start, end in zip(points, points[1:]):
            found.append((layer, "wire", min(start[0], end[0]), min(start[1], end[1]),
                          max(start[0], end[0]), max(start[1], end[1])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--windows", help="file for the list of windows that hold a changed shape")
    arguments = parser.parse_args()
    units, die, before = read_def(arguments.before)
    units_after, die_after, after = read_def(arguments.after)
    if (units, die) != (units_after, die_after):
        sys.exit("eco_changes: the two DEFs have different units or dies")

    for name in ("SPECIALNETS",):
        changed = sorted(net for net in set(before[name]) | set(after[name])
                         if before[name].get(net) != after[name].get(net))
        print(f"special nets changed: {len(changed)} {' '.join(changed)}")

    nets_before, nets_after = before["NETS"], after["NETS"]
    added = sorted(set(nets_after) - set(nets_before))
    removed = sorted(set(nets_before) - set(nets_after))
    changed = []
    length = defaultdict(lambda: [0, 0])
    vias = defaultdict(lambda: [0, 0])
    moved = []
    for net in sorted(set(nets_before) | set(nets_after)):
        old = Counter(shapes(nets_before.get(net, "")))
        new = Counter(shapes(nets_after.get(net, "")))
        if old == new:
            continue
        changed.append(net)
        for side, counter in ((0, old), (1, new)):
            for (layer, kind, x0, y0, x1, y1), count in counter.items():
                if kind == "wire":
                    length[layer][side] += count * ((x1 - x0) + (y1 - y0)) / units
                elif kind == "via":
                    vias[layer][side] += count
        moved.extend((old - new) + (new - old))
    print(f"nets added: {len(added)}, removed: {len(removed)}, with changed wires: {len(changed)}")
    print("layer  before_um  after_um  change_um")
    for layer in sorted(length):
        old, new = length[layer]
        print(f"{layer:6s} {old:9.2f} {new:9.2f} {new - old:+9.2f}")
    print("via      before     after     change")
    for layer in sorted(vias):
        old, new = vias[layer]
        print(f"{layer:8s} {old:6d} {new:9d} {new - old:+9d}")
    layers = sorted({shape[0] for shape in moved})
    print(f"layers and vias with a changed shape: {' '.join(layers)}")

    columns, rows = math.ceil(die[2] / units / 10.0), math.ceil(die[3] / units / 10.0)
    step_x, step_y = die[2] / columns, die[3] / rows
    windows = set()
    for layer, kind, x0, y0, x1, y1 in moved:
        for column in range(int(x0 // step_x), min(columns - 1, int(x1 // step_x)) + 1):
            for row in range(int(y0 // step_y), min(rows - 1, int(y1 // step_y)) + 1):
                windows.add((column, row))
    print(f"windows that hold a changed shape: {len(windows)} of {columns * rows}")
    for column, row in sorted(windows, key=lambda square: (square[1], square[0])):
        print(f"changed column {column} row {row}: x {column * step_x / units:.1f} to {(column + 1) * step_x / units:.1f}, "
              f"y {row * step_y / units:.1f} to {(row + 1) * step_y / units:.1f} um")
    print("changed nets: " + " ".join(changed))
    if arguments.windows:
        with open(arguments.windows, "w") as listing:
            for column, row in sorted(windows):
                listing.write(f"{column} {row}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
