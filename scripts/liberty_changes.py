#!/usr/bin/env python3
"""Lists the timing arcs of two Liberty views of one block whose table values differ by more than a bound:
for each arc (pin, related pin, timing type), the largest difference of any table value, in the views'
time unit. An arc in one view only, or a table of another size, is listed as such.

  liberty_changes.py BEFORE.lib AFTER.lib [--bound 5]"""

import argparse
import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M))
    if not pins:
        sys.exit(f"liberty_changes: {path} has no pin groups")
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        block = text[match.end():end]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*(?=\n\s*(?:timing|\}|$))", block, re.S):
            body = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", body)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", body)
            if not kind:
                sys.exit(f"liberty_changes: {path}: a timing group of pin {match.group(1)} has no type")
            values = [float(value) for table in re.findall(r"values\s*\(([^)]*)\)", body)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
            # the clock tree's own arcs have no related pin
            found[(match.group(1), related.group(1) if related else "-", kind.group(1))] = values
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bound", type=float, default=5.0)
    arguments = parser.parse_args()
    before, after = arcs(arguments.before), arcs(arguments.after)
    print(f"arcs: {len(before)} before, {len(after)} after")
    for key in sorted(set(before) ^ set(after)):
        print(f"only in {'the first' if key in before else 'the second'}: {' '.join(key)}")
    moved = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            print(f"table size differs: {' '.join(key)}")
            continue
        difference = max((abs(new - old) for old, new in zip(before[key], after[key])), default=0.0)
        if difference > arguments.bound:
            moved.append((difference, key))
    print(f"arcs that moved by more than {arguments.bound:g}: {len(moved)}")
    for difference, (pin, related, kind) in sorted(moved, reverse=True):
        print(f"{pin:16s} {related:8s} {kind:16s} {difference:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
