#!/usr/bin/env python3
"""Holds a placed pdec layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

MACRO = "fakeram_256x64"
MACRO_NAME = re.compile(r"bank\[(\d+)\]\.macro\[(\d+)\]")
# release 3.0's outline: the die-area ceiling and the utilization that the specification plans for it
DIE_AREA_MAX = 30080.0
UTILIZATION = 0.613
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.2
ASPECT_TOLERANCE = 0.1
KEEPOUT_SIZE = 15.0
PIN_CHANNEL = (6.0, 10.0)
SPARE_PREFIX = "spare_"
FLUSH_TOLERANCE = 0.01
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
# bank quadrants: (row, side) -> orientation that turns the pin edge to the pin channel
QUADRANT_ORIENT = {("north", "west"): "MY", ("north", "east"): "R0", ("south", "west"): "R180", ("south", "east"): "MX"}

EDGE_GROUPS = [
    ("fill", "west", "above the redirect in", re.compile(r"^fill_(valid|ready|last|line|data)")),
    ("ahb", "west", "north end", re.compile(r"^h(clk|resetn|sel|addr|trans|write|size|ready|wdata|rdata|readyout|resp)\b")),
    ("redirect in", "west", "south of the channel", re.compile(r"^redir_in_")),
    ("fetch and marks", "east", "above the redirect out", re.compile(r"^(fetch_|mark_)")),
    ("redirect out and fill done", "east", "south of the channel", re.compile(r"^(redir_out_|fill_done)")),
    ("clock, reset and test", "north", "centre", re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)\b")),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
# the pin plan's slots (the specification's Floorplan, Pin plan): slot k of an edge stands PIN_ORIGIN + PIN_PITCH k
# from the die's south or west corner; even slots on the edge's first layer, odd slots on its second, PIN_ODD_SHIFT further
PIN_ORIGIN = 0.012
PIN_PITCH = 0.192
PIN_ODD_SHIFT = 0.004
PIN_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}
PIN_TOLERANCE = 0.0005
FEEDTHROUGH = (("redir_in_addr", "redir_out_addr"), ("redir_in_valid", "redir_out_valid"))
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")


class Report:
    def __init__(self):
        self.failed = 0
        self.unchecked = 0
        self.passed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print(f"pass  {text}")
        else:
            self.failed += 1
            print(f"FAIL  {text}")
        return ok

    def not_checked(self, text):
        self.unchecked += 1
        print(f"NOT CHECKED  {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": defaultdict(set),
              "nets": {}, "signal_layers": set()}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())
    # routing tracks: (direction of the coordinate, layer) -> (first, pitch) in um
    design["tracks"] = {(axis, layer): (int(first) / dbu, int(step) / dbu) for axis, first, step, layer in
                        re.findall(r"^TRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / dbu,
                             y=int(place.group(3)) / dbu, orient=ORIENT.get(place.group(4), place.group(4)))
        design["components"][unescape(name)] = component

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pin = {"layers": set(layers), "special": "+ SPECIAL" in statement}
        if place:
            pin.update(x=int(place.group(1)) / dbu, y=int(place.group(2)) / dbu)
            if shape and place.group(3) == "N":
                # the pin's shape in die coordinates, for a pin placed without rotation
                x0, y0, x1, y1 = (int(value) / dbu for value in shape.groups())
                pin["box"] = (pin["x"] + x0, pin["y"] + y0, pin["x"] + x1, pin["y"] + y1)
        design["pins"][unescape(match.group(1))] = pin

    for statement in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rect:
            continue
        box = tuple(int(value) / dbu for value in rect.groups())
        layer = re.search(r"LAYER\s+(\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else "OTHER")
        design["blockages"].append((kind, box, "SOFT" in statement or "PARTIAL" in statement))

    for statement in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                design["special_layers"][unescape(match.group(1))].add(layer)

    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            design["signal_layers"].add(layer)
    return design


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def netlist_area(path, sizes):
    area = 0.0
    cells = 0
    cell_line = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell_line.match(line)
            if match and match.group(1) in sizes and sizes[match.group(1)] and match.group(1) != MACRO:
                width, height = sizes[match.group(1)]
                area += width * height
                cells += 1
    return area, cells


def read_pin_plan(path):
    """rows of the plan: interface, edge, first slot, port, bits"""
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip() for field in line.rstrip("\n").split(",")]
            if header is None:
                header = fields
                if header != ["interface", "edge", "slot", "port", "bits"]:
                    raise ValueError(f"unexpected header in {path}: {line.strip()}")
                continue
            if len(fields) != 5:
                raise ValueError(f"unreadable line in {path}: {line.strip()}")
            interface, edge, slot, port, bits = fields
            rows.append({"interface": interface, "edge": edge, "slot": int(slot), "port": port, "bits": int(bits)})
    return rows


def slot_position(slot):
    return PIN_ORIGIN + PIN_PITCH * slot + (PIN_ODD_SHIFT if slot % 2 else 0.0)


def pin_names(row):
    if row["bits"] == 1:
        return [row["port"]]
    return [f"{row['port']}[{bit}]" for bit in range(row["bits"])]


def spec_table_rows(plan):
    """the rows of the specification's pin plan table that the plan gives, cell by cell"""
    rows = []
    for row in plan:
        last = row["slot"] + row["bits"] - 1
        layers = PIN_LAYERS[row["edge"]]
        first_layer = layers[row["slot"] % 2]
        layer_text = first_layer if row["bits"] == 1 else f"{first_layer}, {layers[(row['slot'] + 1) % 2]}"
        rows.append([row["interface"], row["edge"], row["port"], str(row["bits"]),
                     str(row["slot"]) if row["bits"] == 1 else f"{row['slot']}-{last}",
                     f"{slot_position(row['slot']):.3f}", layer_text])
    return rows


def read_spec_pin_table(path):
    """rows of the specification's pin plan table, which follows the line '.. pin plan table'"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if ".. pin plan table" not in lines:
        raise ValueError(f"{path} has no line '.. pin plan table'")
    start = lines.index(".. pin plan table") + 1
    while not lines[start].strip():
        start += 1
    ruler = lines[start]
    if not re.match(r"^=+( +=+)+$", ruler):
        raise ValueError(f"{path}: the pin plan table does not start with a ruler: {ruler}")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", ruler)]
    rulers = 0
    rows = []
    for line in lines[start:]:
        if line == ruler:
            rulers += 1
            if rulers == 3:
                break
            continue
        if rulers == 1:
            continue
        cells = [line[a:(columns[i + 1][0] if i + 1 < len(columns) else len(line))].strip()
                 for i, (a, b) in enumerate(columns)]
        rows.append(cells)
    if rulers != 3:
        raise ValueError(f"{path}: the pin plan table does not end")
    return rows


def check_pin_plan(report, design, pins, plan, spec_rows):
    """holds every signal pin to the plan, and every bus to its order, pitch, layers and edge"""
    die = design["die"]
    planned = {}
    for row in plan:
        for bit, name in enumerate(pin_names(row)):
            planned[name] = (row, row["slot"] + bit)
    report.check(len(planned) == sum(row["bits"] for row in plan), "the plan names each pin once")
    missing = sorted(set(planned) - set(pins))
    unplanned = sorted(set(pins) - set(planned))
    report.check(not missing, f"every pin of the plan is a pin of the layout ({missing[:3]})")
    report.check(not unplanned, f"every signal pin of the layout has a place in the plan ({unplanned[:3]})")
    slots = defaultdict(list)
    for name, (row, slot) in planned.items():
        slots[(row["edge"], slot)].append(name)
    shared = [names for names in slots.values() if len(names) > 1]
    report.check(not shared, f"no two pins of the plan share a slot ({shared[:2]})")

    def along(name):
        pin = pins[name]
        box = pin["box"]
        return (box[1] + box[3]) / 2 if edges[name] in ("west", "east") else (box[0] + box[2]) / 2

    def edge_touched(box):
        touched = []
        for edge, hit in (("west", abs(box[0] - die[0])), ("east", abs(box[2] - die[2])),
                          ("south", abs(box[1] - die[1])), ("north", abs(box[3] - die[3]))):
            if hit < 1e-6:
                touched.append(edge)
        return touched[0] if len(touched) == 1 else None

    no_box = sorted(name for name in pins if "box" not in pins[name])
    report.check(not no_box, f"every signal pin has one shape, placed unrotated ({no_box[:3]})")
    edges = {name: edge_touched(pin["box"]) for name, pin in pins.items() if "box" in pin}

    # each interface of the plan where the plan puts it
    for row in plan:
        names = [name for name in pin_names(row) if name in edges]
        label = f"{row['interface']}: {row['port']}" + (f"[0:{row['bits'] - 1}]" if row["bits"] > 1 else "")
        if len(names) != row["bits"]:
            report.check(False, f"{label} has every pin in the layout")
            continue
        off = []
        for bit, name in enumerate(names):
            slot = row["slot"] + bit
            layer = PIN_LAYERS[row["edge"]][slot % 2]
            position = along(name) if edges[name] else None
            if edges[name] != row["edge"] or pins[name]["layers"] != {layer} or abs(position - slot_position(slot)) > PIN_TOLERANCE:
                off.append(f"{name} on {edges[name]} {sorted(pins[name]['layers'])} at {position}")
        first = slot_position(row["slot"])
        if row["bits"] == 1:
            where = f"in slot {row['slot']} ({first:.3f} um) on {PIN_LAYERS[row['edge']][row['slot'] % 2]}"
        else:
            where = (f"from slot {row['slot']} ({first:.3f} um), even bits on {PIN_LAYERS[row['edge']][0]} "
                     f"and odd bits on {PIN_LAYERS[row['edge']][1]}")
        report.check(not off, f"{label} on the {row['edge']} edge {where} ({off[:2]})")

    # every pin on a track of its layer
    off_track = []
    for name, edge in edges.items():
        if edge is None:
            continue
        layer = next(iter(pins[name]["layers"]))
        axis = "Y" if edge in ("west", "east") else "X"
        first, step = design["tracks"].get((axis, layer), (None, None))
        if first is None:
            off_track.append(f"{name}: no {axis} tracks on {layer}")
            continue
        steps = (along(name) - first) / step
        if abs(steps - round(steps)) * step > PIN_TOLERANCE:
            off_track.append(f"{name} at {along(name):.3f} on {layer}")
    report.check(not off_track, f"every signal pin on a routing track of its layer ({off_track[:3]})")

    # every bus in index order along one edge, one pitch per edge, layers alternating by bit; from the layout alone
    buses = defaultdict(dict)
    for name in edges:
        match = BIT_NAME.match(name)
        if match:
            buses[match.group(1)][int(match.group(2))] = name
    pitches = defaultdict(set)
    for bus, bits in sorted(buses.items()):
        order = [bits[index] for index in sorted(bits)]
        bus_edges = {edges[name] for name in order}
        if len(bus_edges) != 1 or None in bus_edges:
            report.check(False, f"bus {bus} lies on one edge ({sorted(map(str, bus_edges))})")
            continue
        edge = bus_edges.pop()
        positions = [along(name) for name in order]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        layers = [next(iter(pins[name]["layers"])) for name in order]
        descending = [f"{order[i]} -> {order[i + 1]}" for i, step in enumerate(steps) if step <= 0]
        uneven = [f"{order[i]} -> {order[i + 1]} {step:.3f}" for i, step in enumerate(steps)
                  if abs(step - PIN_PITCH) > PIN_ODD_SHIFT + PIN_TOLERANCE]
        same = [f"{order[i]} and {order[i + 1]} on {layers[i]}" for i in range(len(order) - 1) if layers[i] == layers[i + 1]]
        report.check(sorted(bits) == list(range(len(bits))) and not descending and not uneven and not same,
                     f"bus {bus} ({len(order)} bits) ascends bit by bit along the {edge} edge at one pitch, layers alternating "
                     f"({(descending + uneven + same)[:3]})")
        for step in steps:
            pitches[edge].add(round((step if abs(step - PIN_PITCH) > PIN_ODD_SHIFT + PIN_TOLERANCE else PIN_PITCH), 3))
    for edge, values in sorted(pitches.items()):
        report.check(len(values) == 1, f"one bit pitch on the {edge} edge ({sorted(values)} um)")

    # the feedthrough runs straight: each bit of the redirect out at the height and on the layer of its bit in
    for inward, outward in FEEDTHROUGH:
        pairs = []
        for name in sorted(edges):
            if name == inward or name.startswith(inward + "["):
                pairs.append((name, outward + name[len(inward):]))
        crooked = []
        for name_in, name_out in pairs:
            if name_out not in edges or edges[name_in] != "west" or edges[name_out] != "east":
                crooked.append(f"{name_in} / {name_out}: edges {edges.get(name_in)} and {edges.get(name_out)}")
            elif abs(along(name_in) - along(name_out)) > PIN_TOLERANCE or pins[name_in]["layers"] != pins[name_out]["layers"]:
                crooked.append(f"{name_in} at {along(name_in):.3f} {sorted(pins[name_in]['layers'])}, "
                               f"{name_out} at {along(name_out):.3f} {sorted(pins[name_out]['layers'])}")
        report.check(pairs and not crooked, f"feedthrough {inward} to {outward} straight across, "
                                            f"{len(pairs)} pins at equal heights on equal layers ({crooked[:2]})")

    # the specification's table gives the plan
    expected = spec_table_rows(plan)
    differ = [f"{a} / {b}" for a, b in zip(expected, spec_rows) if a != b]
    report.check(len(expected) == len(spec_rows) and not differ,
                 f"the specification's pin plan table gives the plan ({len(spec_rows)} rows against {len(expected)}; {differ[:2]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="floorplan.json written by the floorplan stage")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--chains", help="scan_chains.txt written by the stitching step")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-plan", default="flow/pin_plan.csv", help="the pin plan that the floorplan stage follows")
    parser.add_argument("--spec", default="doc/spec.rst", help="the specification, whose Floorplan section gives the pin plan")
    args = parser.parse_args()

    report = Report()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    with open(args.settings) as handle:
        settings = json.load(handle)

    die = design["die"]
    core = tuple(settings["core"])
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # outline
    report.check(core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3],
                 f"core {core} lies in the die {die}")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.check(die_area <= DIE_AREA_MAX, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {die_area:.1f} um2 (at most {DIE_AREA_MAX:.0f})")
    aspect = core_width / core_height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f} (target {ASPECT}, long axis east-west)")

    macros = {name: c for name, c in design["components"].items() if c["master"] == MACRO}
    macro_width, macro_height = sizes[MACRO]
    cell_area, cell_count = netlist_area(args.netlist, sizes)
    macro_area = len(macros) * macro_width * macro_height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization of the outline {100 * utilization:.1f}% ({cell_count} cells, {cell_area:.1f} um2, "
                 f"macros {macro_area:.1f} um2; planned {100 * UTILIZATION:.1f} +- {100 * UTILIZATION_TOLERANCE:.0f}%)")

    placed_area = 0.0
    unplaced = []
    boxes = {}
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if component["status"] is None or size is None:
            unplaced.append(name)
            continue
        width, height = size
        if component["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        placed_area += width * height
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not: {unplaced[:5]})")
    print(f"info  placed utilization {100 * placed_area / (core_width * core_height):.1f}% "
          f"with taps, buffers and scan flops ({len(boxes)} instances)")

    # macros: two rows of eight, banks of 2 x 2 around a pin channel
    report.check(len(macros) == 16, f"16 instances of {MACRO} ({len(macros)} found)")
    report.check(all(c["status"] in ("FIXED", "FIRM") for c in macros.values()), "macros are fixed")
    banks = defaultdict(dict)
    ordered = sorted(macros)
    for position, name in enumerate(ordered):
        match = MACRO_NAME.search(name)
        bank, index = (int(match.group(1)), int(match.group(2))) if match else (position // 4, position % 4)
        banks[bank][index] = name
    for name in ordered:
        box = boxes[name]
        inside = box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[1] >= core[1] - 1e-6 and box[3] <= core[3] + 1e-6
        south = abs(box[1] - core[1]) <= FLUSH_TOLERANCE
        north = abs(box[3] - core[3]) <= FLUSH_TOLERANCE
        report.check(inside and (north or south),
                     f"{name} inside the core and flush with the {'north' if north else 'south' if south else 'NO'} edge")
    overlapping = [(a, b) for i, a in enumerate(ordered) for b in ordered[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not overlapping, f"macros overlap nothing ({overlapping[:3]})")

    bank_spans = []
    for bank in sorted(banks):
        members = banks[bank]
        if len(members) != 4:
            report.check(False, f"bank {bank} has 4 macros ({len(members)})")
            continue
        xs = sorted({round(boxes[n][0], 3) for n in members.values()})
        report.check(len(xs) == 2, f"bank {bank} is two columns wide")
        if len(xs) != 2:
            continue
        west_x, east_x = xs
        channel = east_x - (west_x + macro_width)
        report.check(PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1], f"bank {bank} pin channel {channel:.3f} um")
        for name in members.values():
            box = boxes[name]
            row = "north" if abs(box[3] - core[3]) <= FLUSH_TOLERANCE else "south"
            side = "west" if round(box[0], 3) == west_x else "east"
            orient = macros[name]["orient"]
            report.check(orient == QUADRANT_ORIENT[(row, side)],
                         f"bank {bank} {row}-{side} macro {name} is {orient}, pins facing the pin channel")
        rows = {("north" if abs(boxes[n][3] - core[3]) <= FLUSH_TOLERANCE else "south") for n in members.values()}
        report.check(rows == {"north", "south"}, f"bank {bank} has two macros in each row")
        bank_spans.append((bank, west_x, east_x + macro_width))
    report.check([b for b, _, _ in sorted(bank_spans, key=lambda s: s[1])] == sorted(banks),
                 "banks run 0 to 3 from west to east")

    # keep-out
    expected = (core[0] + 2 * core_width / 3, core[1] + core_height / 2)
    placement = [box for kind, box, soft in design["blockages"] if kind == "PLACEMENT" and not soft]
    keepout = None
    for box in placement:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(centre[0] - expected[0]) <= 0.5 and abs(centre[1] - expected[1]) <= 0.5:
            keepout = box
    report.check(keepout is not None, f"hard placement blockage centred at x = 2W/3, mid-height ({expected[0]:.2f}, {expected[1]:.2f})")
    if keepout:
        report.check(abs(keepout[2] - keepout[0] - KEEPOUT_SIZE) <= 0.05 and abs(keepout[3] - keepout[1] - KEEPOUT_SIZE) <= 0.05,
                     f"keep-out {keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um")
        for layer in ("M1", "M2", "M3"):
            covered = any(kind == layer and box[0] <= keepout[0] + 1e-6 and box[1] <= keepout[1] + 1e-6
                          and box[2] >= keepout[2] - 1e-6 and box[3] >= keepout[3] - 1e-6
                          for kind, box, soft in design["blockages"])
            report.check(covered, f"routing blockage on {layer} over the keep-out")
        inside = [name for name, box in boxes.items() if overlaps(box, keepout)]
        report.check(not inside, f"no instance in the keep-out ({len(inside)}: {inside[:5]})")
        expected_settings = tuple(settings["keepout"])
        report.check(all(abs(a - b) < 1e-3 for a, b in zip(expected_settings, keepout)),
                     "keep-out in the layout matches the flow's settings")

    # pins
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced_pins = [name for name, pin in pins.items() if "x" not in pin]
    report.check(not unplaced_pins, f"every pin placed ({unplaced_pins[:5]})")

    def edge_of(pin):
        distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                     "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        return min(distances, key=distances.get)

    spans = {}
    for label, edge, where, pattern in EDGE_GROUPS:
        members = [name for name in pins if pattern.match(name) and "x" in pins[name]]
        if not members:
            report.check(False, f"{label} pins exist")
            continue
        wrong = [name for name in members if edge_of(pins[name]) != edge]
        report.check(not wrong, f"{label} pins ({len(members)}) on the {edge} edge ({wrong[:3]})")
        bad_layers = [name for name in members if not pins[name]["layers"] <= EDGE_LAYERS[edge]]
        report.check(not bad_layers, f"{label} pins on {sorted(EDGE_LAYERS[edge])} ({bad_layers[:3]})")
        along = [pins[name]["y"] if edge in ("west", "east") else pins[name]["x"] for name in members]
        spans[label] = (min(along), max(along))
    if "ahb" in spans and "fill" in spans:
        report.check(spans["ahb"][0] > spans["fill"][1], "AHB pins north of the fill bus")
    if "redirect in" in spans and "fill" in spans:
        report.check(spans["redirect in"][1] < spans["fill"][0], "redirect in pins south of the fill bus")
    if "redirect out and fill done" in spans and "fetch and marks" in spans:
        report.check(spans["redirect out and fill done"][1] < spans["fetch and marks"][0],
                     "redirect out and fill done pins south of the fetch and mark pins")

    check_pin_plan(report, design, pins, read_pin_plan(args.pin_plan), read_spec_pin_table(args.spec))

    # routing layers
    flow_layers = set()
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        flow_layers |= {f"M{n}" for n in range(int(low[1:]), int(high[1:]) + 1)}
    report.check(flow_layers <= SIGNAL_LAYERS, f"the flow routes signals and clocks on {sorted(flow_layers)}, within M1 to M7")
    report.check(not (design["signal_layers"] & SUPPLY_ONLY_LAYERS), f"no signal wire on M8 or M9 ({sorted(design['signal_layers'])})")
    top_users = [net for net, layers in design["special_layers"].items() if layers & SUPPLY_ONLY_LAYERS and net not in ("VDD", "VSS")]
    report.check(not top_users, f"M8 and M9 carry VDD and VSS only ({top_users[:3]})")
    report.check(all(design["special_layers"].get(net, set()) & SUPPLY_ONLY_LAYERS for net in ("VDD", "VSS")),
                 "VDD and VSS have straps on M8 and M9")

    # scan chains, which leave out the spare flops
    spares = {name for name in design["components"] if name.startswith(SPARE_PREFIX)}
    spare_flops = {name for name in spares if design["components"][name]["master"].startswith(("SDF", "DFF"))}
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF") and name not in spares}
    plain = {name for name, c in design["components"].items() if re.match(r"DFF[HL]QN", c["master"])}
    print(f"info  {len(spares)} spare cells, {len(spare_flops)} of them flops, counted apart from the function's cells")
    report.check(flops and not plain, f"every flop is a scan flop ({len(flops)} scan, {len(plain)} plain)")
    if not args.chains or not os.path.exists(args.chains):
        report.not_checked("scan chains: they are not stitched yet")
    else:
        chains = []
        with open(args.chains) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "chain":
                    chains.append({"index": int(words[1]), "clock": words[3], "length": int(words[5]), "last": unescape(words[9])})
        clocks = sorted(chain["clock"] for chain in chains)
        report.check(clocks == ["clk"] * 7 + ["hclk"], f"eight chains, seven on clk and one on hclk ({clocks})")
        report.check(sum(chain["length"] for chain in chains) == len(flops),
                     f"chains hold every scan flop ({sum(chain['length'] for chain in chains)} of {len(flops)})")
        report.check(not [c for c in chains if "stage1" in c["last"]], "no chain ends on a synchronizer's first stage")
        # a chain may pass buffers, or inverters in pairs, between its port and its first or last flop
        drivers = {}
        loads = defaultdict(list)
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                master = design["components"].get(inst, {}).get("master", "")
                if inst == "PIN":
                    continue
                if pin in ("Y", "QN", "H", "L"):
                    drivers[net] = (inst, pin, master)
                else:
                    loads[net].append((inst, pin, master))
        net_of = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    net_of[("PIN", pin)] = net

        def reaches_shift_in(net, depth=0, inverted=False):
            found = [inst for inst, pin, master in loads.get(net, []) if pin == "SI" and not inverted]
            for inst, pin, master in loads.get(net, []):
                if pin == "A" and depth < 20 and master.startswith(("BUF", "HB", "INV")):
                    found += reaches_shift_in(net_of.get((inst, "Y")), depth + 1, inverted ^ master.startswith("INV"))
            return found

        def driven_by_flop(net, depth=0, inverted=False):
            driver = drivers.get(net)
            if not driver or depth > 20:
                return None
            inst, pin, master = driver
            if pin == "QN" and master.startswith("SDF"):
                return None if inverted else inst
            if master.startswith(("BUF", "HB", "INV")):
                return driven_by_flop(net_of.get((inst, "A")), depth + 1, inverted ^ master.startswith("INV"))
            return None

        for chain in chains:
            index = chain["index"]
            first = reaches_shift_in(net_of.get(("PIN", f"scan_in[{index}]")))
            last = driven_by_flop(net_of.get(("PIN", f"scan_out[{index}]")))
            report.check(len(first) == 1 and last == chain["last"],
                         f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({chain['length']} flops on {chain['clock']})")

    verdict = "FAIL" if report.failed else ("INCOMPLETE" if report.unchecked else "PASS")
    print(f"floorplan check: {report.passed} passed, {report.failed} failed, {report.unchecked} not checked: {verdict}")
    return 1 if report.failed else (2 if report.unchecked else 0)


if __name__ == "__main__":
    sys.exit(main())
