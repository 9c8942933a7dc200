#!/usr/bin/env python3
"""Writes a copy of a placed DEF in which the cell after scan_in[0] changes polarity:
an inverter becomes a buffer or a buffer an inverter, so that the chain's first flop
sees its shift data inverted."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
net = re.search(r"\n\s*- \S+((?:(?!;).)*?\( PIN scan_in\[0\] \)(?:(?!;).)*);", text[text.index("\nNETS"):], re.S)
if not net:
    sys.exit("no net on scan_in[0]")
loads = re.findall(r"\( (\S+) A \)", net.group(1))
if not loads:
    sys.exit("scan_in[0] drives no buffer or inverter")
name = re.escape(loads[0])
swap = {"INV": "BUF", "BUF": "INV"}
component = re.search(rf"(\n\s*- {name} )(INV|BUF)(x\S+)", text)
if not component:
    sys.exit(f"{loads[0]} is neither a buffer nor an inverter")
start, end = component.span(2)
text = text[:start] + swap[component.group(2)] + text[end:]
open(target, "w").write(text)
print(f"{loads[0]}: {component.group(2)}{component.group(3)} drawn as {swap[component.group(2)]}{component.group(3)}")
