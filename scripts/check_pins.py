#!/usr/bin/env python3
"""Holds every signal pin of an abstract to the pin plan of the specification."""

import argparse
import sys

from check_floorplan import PIN_LAYERS, PIN_TOLERANCE, pin_names, read_pin_plan, read_spec_pin_table, slot_position, spec_table_rows

SUPPLY_PINS = {"VDD", "VSS"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}


class InputError(Exception):
    pass


def read_abstract(path):
    """size and pins of the one macro of an abstract, each pin with its (layer, rect) shapes"""
    try:
        with open(path, encoding="ascii") as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")

    macro = None
    size = None
    pins = {}
    state = "library"
    pin = None
    layer = None
    ended = False

    def unparsed(number, line):
        raise InputError(f"{path} line {number}: not understood in {state}: {line.strip()}")

    def numbers(number, line, words):
        try:
            return [float(word) for word in words]
        except ValueError:
            unparsed(number, line)

    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if ended:
            unparsed(number, line)
        keyword = words[0]
        closed = words[-1] == ";"

        if state == "library":
            if keyword in HEADER_STATEMENTS and closed:
                continue
            if words == ["UNITS"]:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                unparsed(number, line)
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "library"
            elif not (keyword == "DATABASE" and closed):
                unparsed(number, line)
        elif state == "macro":
            if keyword in MACRO_STATEMENTS and closed:
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and closed:
                size = tuple(numbers(number, line, [words[1], words[3]]))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise InputError(f"{path} line {number}: pin {pin} stands twice")
                pins[pin] = []
                state = "pin"
            elif words == ["OBS"]:
                state = "obstruction"
            elif words == ["END", macro]:
                state = "library"
            else:
                unparsed(number, line)
        elif state == "pin":
            if keyword in PIN_STATEMENTS and closed:
                continue
            if words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            else:
                unparsed(number, line)
        elif state == "port":
            if keyword == "LAYER" and len(words) == 3 and closed:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and closed and layer:
                pins[pin].append((layer, tuple(numbers(number, line, words[1:5]))))
            elif words == ["END"]:
                state = "pin"
            else:
                unparsed(number, line)
        elif state == "obstruction":
            if words == ["END"]:
                state = "macro"
            elif not (keyword in ("LAYER", "RECT", "POLYGON") and closed):
                unparsed(number, line)

    if not ended:
        raise InputError(f"{path} ends in {state}{f' (pin {pin})' if state in ('pin', 'port') else ''} before END LIBRARY")
    if macro is None or size is None or not pins:
        raise InputError(f"{path} gives no macro with a SIZE and pins")
    return size, pins


def along(edge, rect):
    return (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2


def pin_faults(edge, slot, shapes, size):
    """what keeps one pin's shapes from its planned slot"""
    if len(shapes) != 1:
        return [f"{len(shapes)} shapes, one planned"]
    layer, rect = shapes[0]
    width, height = size
    faults = []
    if rect[0] < -PIN_TOLERANCE or rect[1] < -PIN_TOLERANCE or rect[2] > width + PIN_TOLERANCE or rect[3] > height + PIN_TOLERANCE:
        faults.append(f"rect {rect} leaves the {width:g} x {height:g} um outline")
    touched = [name for name, distance in (("west", rect[0]), ("east", width - rect[2]),
                                           ("south", rect[1]), ("north", height - rect[3]))
               if abs(distance) <= PIN_TOLERANCE]
    if touched != [edge]:
        faults.append(f"touches {' and '.join(touched) or 'no'} edge, planned on the {edge} edge")
    centre = along(edge, rect)
    planned = slot_position(slot)
    if abs(centre - planned) > PIN_TOLERANCE:
        axis = "y" if edge in ("west", "east") else "x"
        faults.append(f"centre at {axis} {centre:.4f} um, slot {slot} stands at {planned:.3f} um")
    planned_layer = PIN_LAYERS[edge][slot % 2]
    if layer != planned_layer:
        faults.append(f"on {layer}, slot {slot} takes {planned_layer}")
    return faults


def check(args):
    size, shapes = read_abstract(args.lef)
    try:
        plan = read_pin_plan(args.pin_plan)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the pin plan {args.pin_plan}: {error}")
    if not plan:
        raise InputError(f"the pin plan {args.pin_plan} has no rows")
    try:
        spec_rows = read_spec_pin_table(args.spec)
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"cannot read the pin plan table of {args.spec}: {error}")
    if not spec_rows:
        raise InputError(f"the pin plan table of {args.spec} has no rows")

    # the specification's table against the flow's plan, cell by cell
    faults = []
    expected = spec_table_rows(plan)
    differ = [f"{a} / {b}" for a, b in zip(expected, spec_rows) if a != b]
    if len(expected) == len(spec_rows) and not differ:
        print(f"pass  the specification's pin plan table and {args.pin_plan} give the same {len(spec_rows)} rows")
    else:
        faults.append(f"FAIL  the specification's pin plan table differs from {args.pin_plan}: "
                      f"{len(spec_rows)} rows against {len(expected)} ({differ[:2]})")

    # the plan by pin
    planned = {}
    slots = {}
    for row in plan:
        for bit, name in enumerate(pin_names(row)):
            slot = (row["edge"], row["slot"] + bit)
            if name in planned:
                faults.append(f"FAIL  the pin plan gives pin {name} twice")
            if slot in slots:
                faults.append(f"FAIL  the pin plan gives {slot[0]} slot {slot[1]} to {slots[slot]} and {name}")
            planned[name] = slot
            slots[slot] = name

    signals = {name: pin for name, pin in shapes.items() if name not in SUPPLY_PINS}
    differing = 0
    for name in sorted(set(planned) | set(signals)):
        if name not in signals:
            reasons = [f"not in the abstract, planned in {planned[name][0]} slot {planned[name][1]}"]
        elif name not in planned:
            reasons = ["in the abstract, not in the plan"]
        else:
            reasons = pin_faults(*planned[name], signals[name], size)
        if reasons:
            differing += 1
            faults.append(f"FAIL  pin {name} differs from the plan: {'; '.join(reasons)}")

    for line in faults:
        print(line)
    verdict = "FAIL" if faults else "PASS"
    print(f"check_pins: {len(signals)} signal pins of the {size[0]:g} x {size[1]:g} um abstract, {len(planned)} in the plan, "
          f"{differing} differ: {verdict}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--lef", required=True, help="the abstract")
    checker.add_argument("--spec", default="doc/spec.rst", help="the specification, whose Floorplan section gives the pin plan")
    checker.add_argument("--pin-plan", default="flow/pin_plan.csv", help="the pin plan that the floorplan stage follows")
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
