#!/usr/bin/env python3
"""Holds the PIN sections of an abstract to a reference, byte for byte.

'table LEF' prints the SHA-256 of each PIN section of the abstract, one line a pin, and 'check --lef LEF
--reference TABLE' fails on any pin that is missing, added or changed against such a table.
"""

import argparse
import hashlib
import re
import sys


def pin_sections(path):
    text = open(path, encoding="ascii").read()
    sections = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        name = match.group(1)
        if name in sections:
            sys.exit(f"check_pins: pin {name} stands twice in {path}")
        sections[name] = match.group(0)
    opened = len(re.findall(r"^  PIN ", text, re.M))
    if not sections or opened != len(sections):
        sys.exit(f"check_pins: {path} has {opened} PIN lines and {len(sections)} whole PIN sections")
    return sections


def digest(section):
    return hashlib.sha256(section.encode("ascii")).hexdigest()


def read_table(path):
    table = {}
    for number, line in enumerate(open(path, encoding="ascii"), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]) or fields[0] in table:
            sys.exit(f"check_pins: line {number} of {path} is not a pin and its SHA-256")
        table[fields[0]] = fields[1]
    if not table:
        sys.exit(f"check_pins: {path} holds no pin")
    return table


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("lef")
    check = commands.add_parser("check")
    check.add_argument("--lef", required=True)
    check.add_argument("--reference", required=True)
    args = parser.parse_args()

    if args.command == "table":
        for name, section in sorted(pin_sections(args.lef).items()):
            print(name, digest(section))
        return

    reference = read_table(args.reference)
    sections = pin_sections(args.lef)
    faults = []
    for name in sorted(set(reference) - set(sections)):
        faults.append(f"FAIL  pin {name} is missing")
    for name in sorted(set(sections) - set(reference)):
        faults.append(f"FAIL  pin {name} is new")
    for name in sorted(set(reference) & set(sections)):
        if digest(sections[name]) != reference[name]:
            faults.append(f"FAIL  pin {name} differs from the reference")
    for line in faults:
        print(line)
    print(f"check_pins: {len(sections)} pins, {len(faults)} differ from the {len(reference)} of the reference")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
