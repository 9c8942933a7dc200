#!/usr/bin/env python3
"""Writes two spoiled copies of a placed DEF for the station check: one with a register of the first
station moved 20 um east, and one with a wire on each bus, that of the first bus on M8."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_layout import read_layout
from check_stations import bus_nets, read_plan

SHIFT_UM = 20.0

source, plan, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)
stations, buses = read_plan(plan)
text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# one register moved
station, first = next(iter(stations.items()))
component = re.compile(r"^(\s+- (\S+) (?:SDF|DFF)\S* \+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
for match in component.finditer(text):
    if first["registers"].search(match.group(2).replace("\\", "")):
        x = int(match.group(3)) + round(SHIFT_UM * dbu)
        moved = text[:match.start()] + f"{match.group(1)}{x}{match.group(4)}" + text[match.end():]
        print(f"stations_bad_cases: {match.group(2)} of {station} moved {SHIFT_UM:.0f} um east")
        break
else:
    sys.exit(f"stations_bad_cases: no placed register of {station}")
open(os.path.join(folder, "moved.def"), "w").write(moved)

# a short wire on one net of each bus, on a planned layer but for the first bus
layout = read_layout(source)
members = {name: [n for n, c in layout["components"].items() if re.match(r"^(SDF|DFF)", c["master"]) and plan_entry["registers"].search(n)]
           for name, plan_entry in stations.items()}
wired = text
for number, (bus, stages) in enumerate(buses.items()):
    registers = [[register for name in stage for register in members[name]] for stage in stages]
    nets = sorted(net for net in bus_nets(layout, list(zip(registers, registers[1:]))) if re.fullmatch(r"_\d+_", net))
    if not nets:
        sys.exit(f"stations_bad_cases: no plainly named net on bus {bus}")
    layer = "M8" if number == 0 else "M4"
    wire = f" + ROUTED {layer} ( 100000 64000 ) ( 101000 * )"
    wired, count = re.subn(rf"^(\s+- {nets[0]} [^;]*?)( \+ USE SIGNAL ;)", rf"\g<1>{wire}\g<2>", wired, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"stations_bad_cases: net {nets[0]} of bus {bus} not found")
    print(f"stations_bad_cases: net {nets[0]} of bus {bus} given a wire on {layer}")
open(os.path.join(folder, "layer.def"), "w").write(wired)
