#!/usr/bin/env python3
"""Writes a copy of a placed DEF with the first macro moved onto the keep-out."""

import json
import re
import sys

source, settings, target = sys.argv[1:4]
with open(settings) as handle:
    keepout = json.load(handle)["keepout"]
text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x = round(keepout[0] * dbu)
y = round(keepout[1] * dbu)
text, count = re.subn(r"(- \S+ fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \( )-?\d+ -?\d+( \) \S+ ;)",
                      rf"\g<1>{x} {y}\g<2>", text, count=1)
if count != 1:
    sys.exit("no macro found to move")
open(target, "w").write(text)
