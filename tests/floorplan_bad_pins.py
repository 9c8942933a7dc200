#!/usr/bin/env python3
"""Writes a copy of a placed DEF in which two pins of one bus trade places: the PINS statements of
PORT[A] and PORT[B] swap their positions and shapes, so that the two bits stand out of order.

  floorplan_bad_pins.py SOURCE.def TARGET.def PORT A B"""

import re
import sys

source, target, port, first, second = sys.argv[1:6]
text = open(source).read()
pins_start = text.index("\nPINS ")
pins_end = text.index("\nEND PINS", pins_start)
section = text[pins_start:pins_end]


def statement(bit):
    name = re.escape(f"{port}[{bit}]")
    match = re.search(rf"\n    - {name} \+ NET {name} .*?;", section, re.S)
    if not match:
        sys.exit(f"no pin {port}[{bit}] in {source}")
    return match


a, b = statement(first), statement(second)
# the geometry of a statement is everything after its first line (the name, net and direction)
geometry_a = a.group(0).split("\n", 2)[2]
geometry_b = b.group(0).split("\n", 2)[2]
swapped_a = a.group(0).replace(geometry_a, geometry_b)
swapped_b = b.group(0).replace(geometry_b, geometry_a)
if geometry_a == geometry_b:
    sys.exit(f"{port}[{first}] and {port}[{second}] already share one place")
for old, new in sorted(((a, swapped_a), (b, swapped_b)), key=lambda pair: -pair[0].start()):
    section = section[:old.start()] + new + section[old.end():]
open(target, "w").write(text[:pins_start] + section + text[pins_end:])
print(f"{port}[{first}] and {port}[{second}] trade places")
