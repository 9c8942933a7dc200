#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which two flops of chain 0 have their shift inputs swapped."""

import re
import sys

netlist, chains_file, target = sys.argv[1:4]
text = open(netlist).read()
with open(chains_file) as handle:
    first = next(line.split()[7] for line in handle if line.startswith("chain 0 ")).replace("\\", "")

# scan flops with the text span of their shift input
flops = {}
by_shift_in = {}
for match in re.finditer(r"^\s*SDF\w+\s+\\(\S+)\s+\((.*?)\);", text, re.S | re.M):
    pins = {pin.group(1): pin for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    shift_in = pins["SI"]
    span = (match.start(2) + shift_in.start(2), match.start(2) + shift_in.end(2))
    flops[match.group(1)] = {"output": pins["QN"].group(2).strip(), "input": shift_in.group(2), "span": span}
    by_shift_in[shift_in.group(2).strip()] = match.group(1)

# walk the chain from its first flop while each flop drives the next directly
walk = [first]
while len(walk) < 12 and flops[walk[-1]]["output"] in by_shift_in:
    walk.append(by_shift_in[flops[walk[-1]]["output"]])
if len(walk) < 6:
    sys.exit(f"swap_flops: chain 0 has only {len(walk)} directly joined flops from {first}")

# the third and sixth flops take each other's shift input
a, b = flops[walk[2]], flops[walk[5]]
edits = sorted([(a["span"], b["input"]), (b["span"], a["input"])], reverse=True)
for (start, end), replacement in edits:
    text = text[:start] + replacement + text[end:]
open(target, "w").write(text)
print(f"swap_flops: shift inputs of {walk[2]} and {walk[5]} swapped")
