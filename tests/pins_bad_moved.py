#!/usr/bin/env python3
"""Writes a copy of an abstract in which one pin stands one slot (0.192 um) further along its edge.

  pins_bad_moved.py SOURCE.lef TARGET.lef PIN"""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not match:
    sys.exit(f"no pin {pin} in {source}")


def moved(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
    # west and east pins step in y, north pins in x
    if x1 - x0 < y1 - y0:
        x0, x1 = x0 + 0.192, x1 + 0.192
    else:
        y0, y1 = y0 + 0.192, y1 + 0.192
    return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"


section = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, match.group(0), count=1)
if section == match.group(0):
    sys.exit(f"pin {pin} has no shape to move")
open(target, "w").write(text[:match.start()] + section + text[match.end():])
