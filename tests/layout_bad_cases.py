#!/usr/bin/env python3
"""Runs the layout check on spoiled copies of a placed DEF and its floorplan settings, one for each target,
and passes only when each copy fails on its own target and on nothing else."""

import json
import os
import re
import subprocess
import sys

source, settings_file, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)
text = open(source).read()
settings = json.load(open(settings_file))
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
keepout = [round(value * dbu) for value in settings["keepout"]]
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]


def slvt(text, settings):
    # every second RVT cell becomes SLVT, which puts the share near 40%
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("SL " if count[0] % 2 else "R ")
    return re.sub(r"^(\s+- \S+ (?!SDF|TAP|FILL|DECAP)\w+_ASAP7_75t_)R ", swap, text, flags=re.M), settings


def keepout_cell(text, settings):
    return re.sub(r"^(\s+- \S+ (?:INV|BUF)\w+ \+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)$",
                  rf"\g<1>{keepout[0] + 1080} {keepout[1] + 1080}\g<2>", text, count=1, flags=re.M), settings


def keepout_wire(text, settings):
    middle = (keepout[1] + keepout[3]) // 2
    wire = f" + ROUTED M2 ( {keepout[0] - 1000} {middle} ) ( {keepout[2] + 1000} * )"
    return re.sub(r"^(NETS \d+ ;\n\s+- \S+ [^;]*?)( \+ USE SIGNAL ;)", rf"\g<1>{wire}\g<2>", text, count=1, flags=re.M), settings


def keepout_supply(text, settings):
    middle = (keepout[1] + keepout[3]) // 2
    wire = f"\n      NEW M2 18 + SHAPE STRIPE ( {keepout[0] - 1000} {middle} ) ( {keepout[2] + 1000} {middle} )"
    return re.sub(r"^(SPECIALNETS \d+ ;\n\s+- \S+ [^\n]*\n\s+\+ ROUTED [^\n]*)", rf"\g<1>{wire}", text, count=1, flags=re.M), settings


def no_wiring(text, settings):
    # the placed DEF itself, judged as if it were routed
    return text, settings


def utilization(text, settings):
    # a netlist 20% larger in the same outline, recorded as the floorplan stage would record it
    cell_area = settings["cell_area_um2"] * 1.2
    x0, y0, x1, y1 = settings["core"]
    return text, dict(settings, cell_area_um2=cell_area, utilization=(cell_area + settings["macro_area_um2"]) / ((x1 - x0) * (y1 - y0)))


def pin_side(text, settings):
    pattern = r"^(\s+- fill_data\\?\[0\\?\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \) )\S+( ;)"
    return re.sub(pattern, rf"\g<1>{die[2]}\g<2>W\g<3>", text, count=1, flags=re.M | re.S), settings


def spares(text, settings):
    # 41 clusters stay, one short of release 2.0's 42
    clusters = sorted(set(re.findall(r"^\s+- spare_(\d+)_\S+ ", text, re.M)))
    dropped = "|".join(clusters[41:])
    return re.sub(rf"^\s+- spare_(?:{dropped})_\S+ [^;]*;\n", "", text, flags=re.M), settings


CASES = [
    ("slvt", slvt, "placed", "SLVT share"),
    ("keepout_cell", keepout_cell, "placed", "no cell or macro in the keep-out"),
    ("keepout_supply", keepout_supply, "placed", "no supply wire on M1 to M3 in the keep-out"),
    ("keepout_wire", keepout_wire, "routed", "no signal wire or via on M1 to M3 in the keep-out"),
    ("no_wiring", no_wiring, "routed", "the DEF holds routed wiring"),
    ("utilization", utilization, "placed", "utilization of the outline"),
    ("pin_side", pin_side, "placed", "fill pins"),
    ("spares", spares, "placed", "spare cells"),
]

caught = 0
for name, spoil, stage, expected in CASES:
    bad_text, bad_settings = spoil(text, settings)
    def_file = os.path.join(folder, f"{name}.def")
    json_file = os.path.join(folder, f"{name}.json")
    open(def_file, "w").write(bad_text)
    json.dump(bad_settings, open(json_file, "w"))
    run = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_layout.py"),
                          "--def", def_file, "--settings", json_file, "--stage", stage], capture_output=True, text=True)
    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    for line in failures:
        print(f"{name}: {line}")
    if run.returncode == 1 and failures and all(line.startswith(f"FAIL  {expected}") for line in failures):
        caught += 1
    else:
        print(f"{name}: the check did not fail on '{expected}' alone (exit {run.returncode}) {run.stderr[-300:]}")
print(f"layout check caught {caught} of {len(CASES)} spoiled copies")
sys.exit(0 if caught == len(CASES) else 1)
