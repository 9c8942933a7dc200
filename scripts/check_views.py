#!/usr/bin/env python3
"""Holds the hand-off views of pdec to what the core places: the abstract's keep-out, pins and supplies, and the Liberty arcs."""

import argparse
import json
import re
import sys
from collections import defaultdict

from check_floorplan import Report, overlaps

KEEPOUT_LAYERS = ("M1", "M2", "M3")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
COMBINATIONAL = {"combinational", "combinational_rise", "combinational_fall", "three_state_enable",
                 "three_state_disable", "three_state_enable_rise", "three_state_enable_fall",
                 "three_state_disable_rise", "three_state_disable_fall"}
# DEF orientations as maps of a point relative to the pin's origin
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class Unreadable(Exception):
    pass


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# LEF abstract

def read_lef(path):
    """Size, pins and obstructions of the one macro, in database units; an unknown statement stops the check."""
    lef = {"dbu": None, "size": None, "pins": {}, "obs": defaultdict(list)}
    state = "top"
    pin = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            def rect():
                if lef["dbu"] is None or len(words) != 6 or words[5] != ";":
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                return tuple(round(float(value) * lef["dbu"]) for value in words[1:5])

            keyword = words[0]
            if state == "top":
                if keyword == "DATABASE" and words[1] == "MICRONS":
                    lef["dbu"] = int(words[2])
                elif keyword == "MACRO":
                    if lef["size"] is not None:
                        raise Unreadable(f"{path}:{number}: a second macro")
                    state = "macro"
            elif state == "macro":
                if keyword == "SIZE":
                    lef["size"] = (round(float(words[1]) * lef["dbu"]), round(float(words[3]) * lef["dbu"]))
                elif keyword == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                    lef["pins"][words[1]] = pin
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                elif keyword == "END":
                    state = "top"
                elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            elif state == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    state = "port"
                elif keyword == "END":
                    state = "macro"
                elif keyword not in ("SHAPE",) and not keyword.startswith("ANTENNA"):
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            elif state in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    shape = rect()
                    if state == "port":
                        pin["shapes"].add((layer, shape))
                    else:
                        lef["obs"][layer].append(shape)
                elif keyword == "END":
                    state = "pin" if state == "port" else "macro"
                elif not (state == "port" and keyword == "CLASS"):
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if lef["size"] is None or not lef["pins"]:
        raise Unreadable(f"{path}: no macro with a size and pins")
    return lef


# pins and die of the routed DEF

def read_def_pins(path):
    layout = {"dbu": None, "die": None, "pins": {}}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = tuple(int(value) for value in words if value.lstrip("-").isdigit())
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement.extend(words)
                if statement[-1] == ";":
                    name, pin = def_pin(statement)
                    layout["pins"][name] = pin
                    statement = []
    if layout["dbu"] is None or layout["die"] is None or not layout["pins"]:
        raise Unreadable(f"{path}: units, die or pins missing")
    return layout


def def_pin(words):
    name = words[1]
    pin = {"use": "SIGNAL", "direction": None, "shapes": set()}
    rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 12] if value.lstrip("-").isdigit()][:4]
            rects.append((words[index + 1], numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient not in ORIENT:
                raise Unreadable(f"pin {name}: orientation {orient}")
            for layer, (x0, y0, x1, y1) in rects:
                corners = [ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)]
                pin["shapes"].add((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
            rects = []
        elif word in ("POLYGON", "VIA"):
            raise Unreadable(f"pin {name}: {word} shapes")
        index += 1
    if rects:
        raise Unreadable(f"pin {name}: shapes without a placement")
    return name, pin


def check_lef(report, lef_path, def_path, settings_path):
    lef = read_lef(lef_path)
    layout = read_def_pins(def_path)
    with open(settings_path) as handle:
        settings = json.load(handle)
    dbu = layout["dbu"]
    if lef["dbu"] != dbu:
        raise Unreadable(f"the LEF has {lef['dbu']} units per micron, the DEF {dbu}")
    die = layout["die"]
    origin = die[:2]
    keepout = tuple(round(value * dbu) - origin[index % 2] for index, value in enumerate(settings["keepout"]))
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(lef["size"] == (width, height), f"abstract size {lef['size'][0] / dbu} x {lef['size'][1] / dbu} um is the die's")

    # keep-out: no obstruction or pin on M1 to M3, and the obstruction ends exactly at its edges
    keepout_text = " ".join(f"{value:.3f}" for value in settings["keepout"])
    for layer in KEEPOUT_LAYERS:
        blocked = [rect for rect in lef["obs"].get(layer, []) if overlaps(rect, keepout)]
        pinned = [name for name, pin in lef["pins"].items() for shape_layer, rect in pin["shapes"]
                  if shape_layer == layer and overlaps(rect, keepout)]
        report.check(not blocked and not pinned,
                     f"{layer} open over the keep-out {keepout_text} ({len(blocked)} obstructions, {len(pinned)} pin shapes)")
        covered = union_area(lef["obs"].get(layer, []) + [keepout])
        report.check(covered == width * height,
                     f"{layer} obstruction covers the die but the keep-out ({(width * height - covered) / dbu / dbu:.3f} um2 uncovered)")

    # supplies on the top straps
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        expected = layout["pins"].get(net, {"shapes": set()})["shapes"]
        shapes = pin["shapes"] if pin else set()
        on_layer = {rect for layer, rect in shapes if layer == SUPPLY_LAYER}
        report.check(pin is not None and pin["use"] == use and bool(on_layer) and len(on_layer) == len(shapes),
                     f"{net} pin, USE {use}, {len(on_layer)} shapes on {SUPPLY_LAYER} and none elsewhere "
                     f"({pin['use'] if pin else 'no pin'}, {len(shapes)} shapes)")
        report.check(bool(expected) and shapes == expected,
                     f"{net} pin shapes are the layout's ({len(shapes - expected)} not in the DEF, {len(expected - shapes)} missing)")

    # signal pins where the layout has them
    signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    in_lef = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(signals == in_lef, f"{len(in_lef)} signal pins in the abstract, {len(signals)} in the layout "
                                    f"({sorted(signals - in_lef)[:3]} missing, {sorted(in_lef - signals)[:3]} extra)")
    moved = [name for name in sorted(signals & in_lef)
             if lef["pins"][name]["shapes"] != {(layer, (r[0] - origin[0], r[1] - origin[1], r[2] - origin[0], r[3] - origin[1]))
                                                for layer, r in layout["pins"][name]["shapes"]}]
    report.check(not moved, f"every signal pin on the layout's layer and position ({len(moved)} not: {moved[:3]})")
    turned = [name for name in sorted(signals & in_lef) if lef["pins"][name]["direction"] != layout["pins"][name]["direction"]]
    report.check(not turned, f"every signal pin has the layout's direction ({turned[:3]})")


# Liberty timing views

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def parse_group(stream, path):
    """Reads the body of a group after its opening brace: (attributes, subgroups)."""
    attributes, groups = [], []
    for token in stream:
        if token == "}":
            return attributes, groups
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            attributes.append((name, " ".join(value).strip('"')))
        elif following == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(part.strip('"'))
            after = next(stream)
            if after == "{":
                groups.append((name, arguments) + parse_group(stream, path))
            elif after != ";":
                raise Unreadable(f"{path}: '{name}' is followed by '{after}'")
        else:
            raise Unreadable(f"{path}: '{name}' is followed by '{following}'")
    raise Unreadable(f"{path}: the file ends inside a group")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    try:
        kind = next(stream)
        if kind != "library" or next(stream) != "(":
            raise Unreadable(f"{path}: no library group")
        name = next(stream).strip('"')
        if next(stream) != ")" or next(stream) != "{":
            raise Unreadable(f"{path}: no library group")
        return (kind, [name]) + parse_group(stream, path)
    except StopIteration:
        raise Unreadable(f"{path}: the file ends early")


def attribute(group, name, default=None):
    for key, value in group[2]:
        if key == name:
            return value
    return default


def in_to_out_arcs(path):
    """Combinational arcs from an input or inout pin to an output, with the counts of pins and arcs seen."""
    library = read_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if not cells:
        raise Unreadable(f"{path}: no cell")
    found, pins, arcs = [], 0, 0
    for cell in cells:
        directions = {}
        timed = []
        for group in cell[3]:
            if group[0] not in ("pin", "bus", "bundle"):
                continue
            outer = attribute(group, "direction")
            for name in group[1]:
                directions[name] = outer
            timed.extend((name, outer, group) for name in group[1])
            for member in group[3]:
                if member[0] == "pin":
                    for name in member[1]:
                        directions[name] = attribute(member, "direction", outer)
                        timed.append((name, directions[name], member))
        pins += len(directions)
        for name, direction, group in timed:
            for timing in (member for member in group[3] if member[0] == "timing"):
                arcs += 1
                if direction not in ("output", "inout"):
                    continue
                if attribute(timing, "timing_type", "combinational") not in COMBINATIONAL:
                    continue
                for related in attribute(timing, "related_pin", "").split():
                    base = related.split("[")[0]
                    source = directions.get(related, directions.get(base))
                    if source is None:
                        raise Unreadable(f"{path}: arc to {name} from an unknown pin {related}")
                    if source in ("input", "inout"):
                        found.append(f"{related} -> {name}")
    if not pins or not arcs:
        raise Unreadable(f"{path}: no pins or no arcs")
    return sorted(set(found)), pins, arcs


def check_liberty(report, path):
    found, pins, arcs = in_to_out_arcs(path)
    report.check(not found, f"{path}: no combinational arc from an input to an output among {arcs} arcs of {pins} pins "
                            f"({len(found)}: {', '.join(found[:4])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="abstract of the block")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the pins and the die")
    parser.add_argument("--settings", help="floorplan.json written by the floorplan stage")
    parser.add_argument("--lib", action="append", default=[], help="Liberty view, once for each")
    args = parser.parse_args()
    if not args.lef and not args.lib:
        parser.error("give --lef, --lib or both")
    if args.lef and not (args.def_file and args.settings):
        parser.error("--lef needs --def and --settings")

    report = Report()
    try:
        if args.lef:
            check_lef(report, args.lef, args.def_file, args.settings)
        for path in args.lib:
            check_liberty(report, path)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {error}")
        print(f"views check: {report.passed} passed, {report.failed + 1} failed: FAIL")
        return 2
    verdict = "FAIL" if report.failed else "PASS"
    print(f"views check: {report.passed} passed, {report.failed} failed: {verdict}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
