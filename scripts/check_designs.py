#!/usr/bin/env python3
"""Holds a grade's design file to the main one: equal in every key but the period and target of one clock.

  check_designs.py MAIN.json GRADE.json --clock clk --period 0.909"""

import argparse
import copy
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("main")
parser.add_argument("grade")
parser.add_argument("--clock", required=True)
parser.add_argument("--period", type=float, required=True)
args = parser.parse_args()

main = json.load(open(args.main))
grade = json.load(open(args.grade))

clocks = [clock for clock in grade.get("clocks", []) if clock.get("port") == args.clock]
if len(clocks) != 1:
    sys.exit(f"FAIL  {args.grade} has {len(clocks)} clocks on port {args.clock}")
clock = clocks[0]
if clock.get("period_ns") != args.period or clock.get("target_ns") != args.period:
    sys.exit(f"FAIL  {args.clock} in {args.grade}: period {clock.get('period_ns')} ns, target {clock.get('target_ns')} ns, "
             f"not {args.period} ns")

expected = copy.deepcopy(main)
for entry in expected.get("clocks", []):
    if entry.get("port") == args.clock:
        entry["period_ns"] = args.period
        entry["target_ns"] = args.period
if expected != grade:
    differing = sorted(key for key in set(expected) | set(grade) if expected.get(key) != grade.get(key))
    sys.exit(f"FAIL  {args.grade} differs from {args.main} in {', '.join(differing)}")
print(f"check_designs: {args.grade} is {args.main} with {args.clock} at {args.period} ns")
