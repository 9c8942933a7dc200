#!/usr/bin/env python3
"""Writes the table of a placement's worst setup path by group, before and after the placement's repair,
from the two reports of flow/path_groups.tcl; the path shown is the one before repair where there is one.

  place_groups.py BEFORE.txt AFTER.txt > TABLE.rst"""

import re
import sys


def read_groups(path):
    groups = {}
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"((?:from|to|in) \S+)\s+(-?\d+\.\d)  (\S+) -> (\S+)\n", line)
        if not match:
            sys.exit(f"place_groups: line {number} of {path} is not a group's path")
        groups[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
    if not groups:
        sys.exit(f"place_groups: {path} holds no group")
    return groups


before = read_groups(sys.argv[1])
after = read_groups(sys.argv[2])

# a group with no timed path on one side (the scan stitching adds some) is shown as none there
rows = [("Group", "Before repair (ps)", "After repair (ps)", "Worst path before repair")]
for group in sorted(set(before) | set(after), key=lambda name: (before.get(name) or after[name])[0]):
    slack_before = f"{before[group][0]:+.1f}" if group in before else "none"
    slack_after = f"{after[group][0]:+.1f}" if group in after else "none"
    start, end = (before.get(group) or after[group])[1:]
    rows.append((group, slack_before, slack_after, f"``{start}`` to ``{end}``"))
widths = [max(len(row[column]) for row in rows) for column in range(4)]
rule = " ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(rows):
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
