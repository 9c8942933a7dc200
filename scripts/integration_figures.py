#!/usr/bin/env python3
"""Writes the generated tables of the integration notes from a sign-off run and the build that it signed off."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
REPORT_CORNERS = ("SS", "FF")
CLOCKS = ("clk", "hclk")
MACRO = "fakeram_256x64"

# every signal port belongs to exactly one of these
INTERFACES = [
    ("Fill", r"fill_(valid|ready|last|line\[\d+\]|data\[\d+\])"),
    ("Fill done", r"fill_done(_line\[\d+\])?"),
    ("Fetch request", r"fetch_(valid|ready|line\[\d+\]|next_line\[\d+\]|addr\[\d+\])"),
    ("Marks", r"mark_[a-z_]+(\[\d+\])?"),
    ("Redirect in", r"redir_in_[a-z]+(\[\d+\])?"),
    ("Redirect out", r"redir_out_[a-z]+(\[\d+\])?"),
    ("AHB-Lite", r"h(resetn|sel|addr\[\d+\]|trans\[\d+\]|write|size\[\d+\]|ready|wdata\[\d+\]|rdata\[\d+\]|readyout|resp)"),
    ("Fabric clock", r"hclk"),
    ("Core clock", r"clk"),
    ("Core reset", r"rst_n"),
    ("Test mode", r"test_mode|scan_en"),
    ("Scan, core chains", r"scan_(in|out)\[[0-6]\]"),
    ("Scan, fabric chain", r"scan_(in|out)\[7\]"),
]
SUPPLIES = ("VDD", "VSS")
# routing blockages between the outer rows and the die edge
STRIP_LAYERS = ("M2", "M4", "M6")
# a run whose verdict is FAIL serves only if every check below passed
TABLE_CHECKS = ("slack", "clocks", "sdc", "power", "ir", "drc")
KINDS = {"cell_delay": "cells", "net_delay": "nets"}

# a point relative to a pin's origin, for each DEF orientation
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_text(path):
    need(path.is_file(), f"{path}: no such file")
    return path.read_text()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number") from None
    need(math.isfinite(value), f"{where}: '{text}' is not a finite number")
    return value


def positive(value, where):
    need(value > 0, f"{where}: {value} where a positive figure was expected")
    return value


def ps(nanoseconds):
    return f"{nanoseconds * 1000:.1f}"


def signed_ps(nanoseconds):
    return f"{nanoseconds * 1000:+.1f}"


def setting_ps(nanoseconds):
    return f"{nanoseconds * 1000:g}"


def um(value):
    return f"{value:.3f}"


def unescape(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# routed DEF: die, components, pins and blockages

def def_entries(lines):
    """Joins the statements of a DEF section, from the line after its header to its END line."""
    entry = []
    for line_number, line in lines:
        text = line.strip()
        if text.startswith("END "):
            need(not entry, f"line {line_number}: section ends inside a statement")
            return
        if not text:
            continue
        entry.append(text)
        if text.endswith(";"):
            yield " ".join(entry)
            entry = []
    raise Missing("DEF ends inside a section")


def read_def(path):
    need(path.is_file(), f"{path}: no such file")
    layout = {"die": None, "components": {}, "pins": {}, "blockages": [], "units": None}
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES"}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for line_number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                need(len(values) == 4, f"{path}:{line_number}: cannot read the die area")
                layout["die"] = tuple(values)
            elif words[0] == "COMPONENTS":
                for entry in def_entries(lines):
                    read_component(layout, entry, path)
                wanted.discard("COMPONENTS")
            elif words[0] == "PINS":
                for entry in def_entries(lines):
                    read_pin(layout, entry, path)
                wanted.discard("PINS")
            elif words[0] == "BLOCKAGES":
                for entry in def_entries(lines):
                    read_blockage(layout, entry, path)
                wanted.discard("BLOCKAGES")
            if not wanted:
                break
    need(layout["units"], f"{path}: no UNITS DISTANCE MICRONS")
    need(layout["die"], f"{path}: no DIEAREA")
    need(not wanted, f"{path}: no section {', '.join(sorted(wanted))}")
    need(layout["pins"], f"{path}: no pins")
    need(layout["components"], f"{path}: no components")
    return layout


def read_component(layout, entry, path):
    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if match is None:
        need(re.match(r"- \S+ \S+ .*\+ UNPLACED", entry) is None, f"{path}: unplaced component: {entry[:120]}")
        raise Missing(f"{path}: cannot read component '{entry[:120]}'")
    name, master, _, x, y, _ = match.groups()
    layout["components"][unescape(name)] = (master, int(x), int(y))


def read_pin(layout, entry, path):
    match = re.match(r"- (\S+) \+ NET (\S+)", entry)
    need(match, f"{path}: cannot read pin '{entry[:120]}'")
    name = unescape(match.group(1))
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    need(direction and use, f"{path}: pin {name} has no DIRECTION or USE")
    shapes = []
    for port in entry.split("+ PORT")[1:]:
        location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        need(location, f"{path}: pin {name} has a port without a location")
        x, y, orient = int(location.group(2)), int(location.group(3)), location.group(4)
        need(orient in ORIENT, f"{path}: pin {name} has orientation {orient}")
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        need(rects, f"{path}: pin {name} has a port without a shape")
        for layer, *corners in rects:
            x0, y0 = ORIENT[orient](int(corners[0]), int(corners[1]))
            x1, y1 = ORIENT[orient](int(corners[2]), int(corners[3]))
            shapes.append((layer, min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y))
    need(shapes, f"{path}: pin {name} has no port")
    layout["pins"][name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}


def read_blockage(layout, entry, path):
    match = re.fullmatch(r"- (LAYER (\S+)|PLACEMENT)( \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", entry)
    need(match, f"{path}: cannot read blockage '{entry[:120]}'")
    kind = match.group(2) or "placement"
    layout["blockages"].append((kind, tuple(int(match.group(index)) for index in range(4, 8))))


# sign-off run: report.json and the timing facts of each corner

def read_report(folder, failed):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}") from None
    need(isinstance(report.get("figures"), dict) and isinstance(report.get("checks"), dict),
         f"{path}: no figures or checks")
    # a check that fails on a row of the pending list is open, and counts as failed for a listed cause
    found = {name for name, check in report["checks"].items() if check.get("status") in ("fail", "error", "open")}
    need(found == failed, f"{path}: the failed checks are {', '.join(sorted(found)) or 'none'}, "
                          f"and {', '.join(sorted(failed)) or 'none'} were named")
    need(report.get("verdict") in (("FAIL", "OPEN") if failed else ("PASS",)),
         f"{path}: the run's verdict is {report.get('verdict')} with {len(failed)} failed checks named")
    for name in TABLE_CHECKS:
        need(report["checks"].get(name, {}).get("status") == "pass",
             f"{path}: the tables read the check {name}, which did not pass")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    need(isinstance(value, (int, float)) and not isinstance(value, bool), f"report.json: no figure {name}")
    return float(value)


def item(report, check, name):
    found = [entry for entry in report["checks"].get(check, {}).get("items", []) if entry.get("name") == name]
    need(len(found) == 1, f"report.json: no item {name} in the check {check}")
    need(found[0].get("status") == "pass", f"report.json: item {check}/{name} is {found[0].get('status')}")
    return found[0]["text"]


def notes(report, check):
    found = report["checks"].get(check, {}).get("notes")
    need(isinstance(found, list), f"report.json: no notes in the check {check}")
    return found


def parsed(pattern, text, where):
    match = re.search(pattern, text)
    need(match, f"{where}: cannot read '{text}'")
    return match.groups()


def read_timing(folder, corner):
    path = folder / corner / "sta.tsv"
    need(path.is_file(), f"{path}: no such file")
    facts = {"clocks": {}, "sinks": defaultdict(list), "slacks": [], "input_delay": defaultdict(dict),
             "output_delay": defaultdict(dict), "clock_of": {}, "drivers": {}, "loads": {}, "cases": {},
             "uncertainty": defaultdict(dict), "derates": []}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            kind = fields[0]
            if kind == "clock":
                need(len(fields) >= 3, f"{where}: short clock line")
                facts["clocks"][fields[1]] = number(fields[2], where)
            elif kind == "sink":
                need(len(fields) == 4, f"{where}: sink line of {len(fields)} fields")
                facts["sinks"][fields[1]].append(number(fields[3], where))
            elif kind == "slack":
                need(len(fields) == 7 and fields[1] in ("max", "min"), f"{where}: cannot read slack line")
                facts["slacks"].append((fields[1], fields[2], number(fields[4], where), fields[5], fields[6]))
            elif kind == "sdc":
                read_sdc_fact(facts, fields, where)
    need(facts["clocks"], f"{path}: no clock")
    need(facts["slacks"], f"{path}: no slack")
    need(facts["sinks"], f"{path}: no clock sink")
    return facts


def read_sdc_fact(facts, fields, where):
    command = fields[1]
    if command in ("set_input_delay", "set_output_delay"):
        need(fields[-1].startswith("ports:") and "-clock" in fields, f"{where}: cannot read {command}")
        port = fields[-1][len("ports:"):]
        value = number(fields[2], where)
        sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
        table = facts[command[4:]]
        for side in sides:
            known = table[port].get(side)
            table[port][side] = value if known is None else (max if side == "max" else min)(known, value)
        facts["clock_of"][port] = fields[fields.index("-clock") + 1].removeprefix("clocks:")
    elif command == "set_driving_cell":
        need(fields[-1].startswith("ports:") and "-lib_cell" in fields, f"{where}: cannot read set_driving_cell")
        cell = fields[fields.index("-lib_cell") + 1]
        pin = f" ({fields[fields.index('-pin') + 1]})" if "-pin" in fields else ""
        facts["drivers"][fields[-1][len("ports:"):]] = cell + pin
    elif command == "set_load":
        need(fields[-1].startswith("ports:"), f"{where}: cannot read set_load")
        facts["loads"][fields[-1][len("ports:"):]] = number(fields[-2], where)
    elif command == "set_case_analysis":
        need(len(fields) == 4 and fields[3].startswith("ports:"), f"{where}: cannot read set_case_analysis")
        facts["cases"][fields[3][len("ports:"):]] = fields[2]
    elif command == "set_clock_uncertainty":
        need(len(fields) == 5, f"{where}: cannot read set_clock_uncertainty")
        facts["uncertainty"][fields[4]][fields[2].lstrip("-")] = number(fields[3], where)
    elif command == "set_timing_derate":
        values = [field for field in fields[2:] if re.fullmatch(r"[\d.]+", field)]
        need(len(values) == 1, f"{where}: cannot read set_timing_derate")
        scope = [field for field in fields[2:] if ":" in field]
        kinds = [field.lstrip("-") for field in fields[2:] if field.startswith("-") and field not in ("-early", "-late")]
        side = "early" if "-early" in fields else "late"
        facts["derates"].append((scope[0].split(":")[1].split("/")[0] if scope else "design",
                                 " and ".join(KINDS.get(kind, kind) for kind in kinds) or "cells and nets", side,
                                 number(values[0], where)))


# tables

def table(title, header, rows):
    need(rows, f"table '{title}' has no rows")
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        need(len(row) == len(header), f"table '{title}': row of {len(row)} cells under {len(header)} headings")
        for index, cell in enumerate(row):
            need(isinstance(cell, str) and cell.strip(), f"table '{title}': empty cell in {row}")
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines.append("")
    return lines


def section(name, lines):
    return [f".. figures {name}", ""] + lines + [".. figures end", ""]


def interface_of(name):
    found = [label for label, pattern in INTERFACES if re.fullmatch(pattern, name)]
    need(len(found) == 1, f"port {name} matches {len(found)} interfaces")
    return found[0]


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    need(len(edges) == 1, f"pin shape {shape} touches {len(edges)} die edges")
    return edges[0]


def outline_table(layout, settings, label):
    unit = layout["units"]
    die = layout["die"]
    rows = [["Die", f"{um(die[0] / unit)}, {um(die[1] / unit)} to {um(die[2] / unit)}, {um(die[3] / unit)}",
             f"{um((die[2] - die[0]) / unit)} x {um((die[3] - die[1]) / unit)}"]]
    core = settings.get("core")
    need(isinstance(core, list) and len(core) == 4, "floorplan.json: no core box")
    rows.append(["Core rows", f"{um(core[0])}, {um(core[1])} to {um(core[2])}, {um(core[3])}",
                 f"{um(core[2] - core[0])} x {um(core[3] - core[1])}"])
    boxes = defaultdict(list)
    for kind, box in layout["blockages"]:
        boxes[box].append(kind)
    need(any("placement" in kinds for kinds in boxes.values()), "DEF: no placement blockage for the keep-out")
    keepout = settings.get("keepout")
    need(isinstance(keepout, list) and len(keepout) == 4, "floorplan.json: no keep-out")
    strips = {"south": (die[1], round(core[1] * unit)), "north": (round(core[3] * unit), die[3])}
    spans = defaultdict(list)
    for box, kinds in sorted(boxes.items()):
        edge = [name for name, (low, high) in strips.items() if (box[1], box[3]) == (low, high)]
        if edge and set(kinds) <= set(STRIP_LAYERS):
            for kind in kinds:
                spans[(edge[0], kind)].append((box[0], box[2]))
            continue
        need(all(abs(box[index] / unit - keepout[index]) < 0.002 for index in range(4)),
             f"DEF blockage {box} on {', '.join(kinds)} is neither the keep-out of floorplan.json {keepout} "
             "nor a routing blockage of the north or south strip")
        rows.append([f"Keep-out ({', '.join(sorted(kinds))} blockage)",
                     f"{um(box[0] / unit)}, {um(box[1] / unit)} to {um(box[2] / unit)}, {um(box[3] / unit)}",
                     f"{um((box[2] - box[0]) / unit)} x {um((box[3] - box[1]) / unit)}"])
    rows += strip_rows(layout, strips, spans)
    return table(f"Outline in um, routed DEF of {label}", ["Item", "Box (x0, y0 to x1, y1)", "Size"], rows)


def strip_rows(layout, strips, spans):
    """the routing blockages between the outer rows and the die edge, with the gaps left for pins"""
    unit = layout["units"]
    die = layout["die"]
    gaps = {}
    for key, pieces in spans.items():
        open_from = die[0]
        gaps[key] = []
        for x0, x1 in sorted(pieces):
            if x0 > open_from:
                gaps[key].append((open_from, x0))
            open_from = max(open_from, x1)
        if open_from < die[2]:
            gaps[key].append((open_from, die[2]))

    # the north pins on M5 and M7 reach the rows through M6, so a signal pin in a strip needs a gap there
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            for (edge, blocked), open_spans in gaps.items():
                low, high = strips[edge]
                if y1 <= low or y0 >= high or blocked not in (layer, "M6"):
                    continue
                need(any(start <= x0 and x1 <= end for start, end in open_spans),
                     f"DEF: pin {name} on {layer} stands under the {edge} strip's blockage on {blocked}")

    rows = []
    for edge in ("south", "north"):
        by_gaps = defaultdict(list)
        for (strip, layer), open_spans in gaps.items():
            if strip == edge:
                by_gaps[tuple(open_spans)].append(layer)
        low, high = strips[edge]
        for open_spans, layers in sorted(by_gaps.items(), key=lambda entry: sorted(entry[1])):
            names = sorted(layers)
            listed = f"{', '.join(names[:-1])} and {names[-1]}" if len(names) > 1 else names[0]
            item = f"Routing blockage on {listed}, {edge} strip"
            if open_spans:
                item += ", open at x = " + ", ".join(f"{um(start / unit)} to {um(end / unit)}"
                                                      for start, end in open_spans)
            rows.append([item, f"{um(die[0] / unit)}, {um(low / unit)} to {um(die[2] / unit)}, {um(high / unit)}",
                         f"{um((die[2] - die[0]) / unit)} x {um((high - low) / unit)}"])
    return rows


def pin_positions(layout):
    """name -> (edge, layer, x, y, position along the edge) of every signal pin, centres in um"""
    unit = layout["units"]
    die = layout["die"]
    pins = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        need(len(pin["shapes"]) == 1, f"DEF: signal pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        x, y = (shape[1] + shape[3]) / 2 / unit, (shape[2] + shape[4]) / 2 / unit
        pins[name] = (edge, shape[0], x, y, y if edge in ("west", "east") else x)
    return pins


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_table(layout, label):
    """each port or bus as the routed DEF has it: edge, bit 0, last bit, pitch and the layers of its bits"""
    pins = pin_positions(layout)
    ports = defaultdict(list)
    for name, (edge, layer, x, y, along) in pins.items():
        port, bit = bit_order(name)
        ports[port].append((bit, name, edge, layer, along))
    order = [label_ for label_, _ in INTERFACES]
    for interface in order:
        need(any(interface_of(name) == interface for name in pins), f"DEF: no pin of the interface {interface}")
    rows = []
    for port, bits in sorted(ports.items(), key=lambda entry: (
            ["west", "east", "north", "south"].index(entry[1][0][2]), min(bit[4] for bit in entry[1]))):
        bits.sort()
        edges = {bit[2] for bit in bits}
        need(len(edges) == 1, f"DEF: port {port} spans the edges {sorted(edges)}")
        axis = "y" if bits[0][2] in ("west", "east") else "x"
        if len(bits) == 1:
            rows.append([interface_of(bits[0][1]), port, "1", bits[0][2], f"{axis} = {um(bits[0][4])}", "-", "-", bits[0][3]])
            continue
        steps = [later[4] - earlier[4] for earlier, later in zip(bits, bits[1:])]
        pitch = sum(steps) / len(steps)
        need(all(step > 0 for step in steps), f"DEF: the bits of {port} do not ascend along the edge")
        layers = [bit[3] for bit in bits]
        even, odd = sorted(set(layers[0::2])), sorted(set(layers[1::2]))
        need(len(even) == 1 and len(odd) == 1, f"DEF: the bits of {port} do not alternate between two layers")
        rows.append([interface_of(bits[0][1]), f"{port}[{bits[-1][0]}:0]", str(len(bits)), bits[0][2],
                     f"{axis} = {um(bits[0][4])}", f"{axis} = {um(bits[-1][4])}", f"{pitch:.3f}",
                     f"even {even[0]}, odd {odd[0]}"])
    return table(f"Signal pins by port, in the order along each edge, centres in um, routed DEF of {label}",
                 ["Interface", "Port", "Bits", "Edge", "Bit 0", "Last bit", "Mean pitch", "Layers"], rows)


def pin_list(layout, label):
    """every signal pin, one line each, as a simple table"""
    pins = pin_positions(layout)
    rows = [["Pin", "Edge", "Layer", "x", "y"]]
    for name, (edge, layer, x, y, along) in sorted(pins.items(), key=lambda entry: (
            ["west", "east", "north", "south"].index(entry[1][0]), entry[1][4])):
        rows.append([name, edge, layer, f"{x:.3f}", f"{y:.3f}"])
    widths = [max(len(row[index]) for row in rows) for index in range(5)]
    ruler = " ".join("=" * width for width in widths)
    lines = [f"Every signal pin of the routed DEF of {label}: its edge, layer and centre in um, "
             "from the die's lower-left corner, in order along each edge.", "", ruler,
             " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), ruler]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [ruler, ""]


def supply_table(layout, label):
    unit = layout["units"]
    rows = []
    for rail in SUPPLIES:
        pin = layout["pins"].get(rail)
        need(pin, f"DEF: no supply pin {rail}")
        layers = {shape[0] for shape in pin["shapes"]}
        need(len(layers) == 1, f"DEF: {rail} pin on {len(layers)} layers")
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        need(len(widths) == 1, f"DEF: {rail} straps of {len(widths)} widths")
        centres = sorted((shape[1] + shape[3]) / 2 / unit for shape in pin["shapes"])
        steps = {round(right - left, 3) for left, right in zip(centres, centres[1:])}
        low = min(shape[2] for shape in pin["shapes"]) / unit
        high = max(shape[4] for shape in pin["shapes"]) / unit
        rows.append([rail, layers.pop(), str(len(centres)), um(widths.pop() / unit),
                     f"{um(centres[0])} to {um(centres[-1])}",
                     um(steps.pop()) if len(steps) == 1 else f"{um(min(steps))} to {um(max(steps))}",
                     f"{um(low)} to {um(high)}"])
    return table(f"Supply pins in um, routed DEF of {label}",
                 ["Rail", "Layer", "Straps", "Width", "x of the straps", "Pitch", "y"], rows)


def feed_table(build, report, label):
    path = build / "feed_points.toml"
    try:
        feeds = tomllib.loads(read_text(path)).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{path}: {error}") from None
    ir_notes = " ".join(notes(report, "ir"))
    rows = []
    for rail in SUPPLIES:
        points = feeds.get(rail)
        need(isinstance(points, list) and points, f"{path}: no feed points for {rail}")
        used, = parsed(rf"{rail} at the (\d+) points", ir_notes, "report.json ir notes")
        need(len(points) == int(used), f"{path}: {len(points)} feed points for {rail}, the sign-off run used {used}")
        by_row = defaultdict(list)
        for point in points:
            need(isinstance(point, list) and len(point) == 3, f"{path}: cannot read feed point {point}")
            by_row[(point[0], float(point[2]))].append(float(point[1]))
        for (layer, y), xs in sorted(by_row.items(), key=lambda entry: entry[0][1]):
            rows.append([rail, layer, um(y), ", ".join(um(x) for x in sorted(xs))])
    return table(f"Feed points in um, the core's bumps, build of {label}", ["Rail", "Layer", "y", "x"], rows)


def clock_table(report, timing, mode, label):
    rows = []
    for clock in CLOCKS:
        for corner in REPORT_CORNERS:
            mean = positive(figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns"), f"{clock} at {corner}")
            sinks = timing[corner]["sinks"].get(clock)
            need(sinks, f"timing/{corner}: no sinks of {clock}")
            need(abs(sum(sinks) / len(sinks) - mean) < 1e-4,
                 f"timing/{corner}: mean sink arrival of {clock} differs from report.json")
            text = item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}")
            skew, limit, _, _, _, over, ports = parsed(
                r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$",
                text, f"clocks port_skew/{mode}/{corner}/{clock}")
            need(int(over) == 0, f"{clock} at {corner}: {over} port registers over the skew limit")
            rows.append([clock, corner, ps(mean), ps(min(sinks)), ps(max(sinks)), str(len(sinks)), ports,
                         ps(number(skew, "port skew")), ps(number(limit, "port skew limit"))])
    return table(f"Clock insertion delay and port-register skew in ps, mode {mode}, {label}",
                 ["Clock", "Corner", "Mean", "Earliest", "Latest", "Registers", "Port registers",
                  "Port-register skew", "Limit"], rows)


def path_text(start, end):
    return f"``{start}`` to ``{end}``"


def port_table(layout, timing, mode, label):
    signal = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    main = timing["SS"]
    for corner in CORNERS:
        for table_name in ("input_delay", "output_delay"):
            need(timing[corner][table_name] == main[table_name],
                 f"timing/{corner}: port delays differ from those at SS")
    groups = defaultdict(list)
    for name in signal:
        interface = interface_of(name)
        if interface in ("Core clock", "Fabric clock"):
            continue
        direction = layout["pins"][name]["direction"]
        need(direction in ("INPUT", "OUTPUT"), f"DEF: pin {name} is {direction}")
        groups[(interface, direction)].append(name)

    rows = []
    order = [label_ for label_, _ in INTERFACES]
    for (interface, direction), ports in sorted(groups.items(), key=lambda entry: (order.index(entry[0][0]), entry[0])):
        delays = main["input_delay" if direction == "INPUT" else "output_delay"]
        for port in ports:
            need("max" in delays.get(port, {}) and "min" in delays.get(port, {}),
                 f"sta.tsv: port {port} has no {'input' if direction == 'INPUT' else 'output'} delay")
        clocks = sorted({main["clock_of"][port] for port in ports})
        highs = sorted({delays[port]["max"] for port in ports})
        lows = sorted({delays[port]["min"] for port in ports})
        budget = " / ".join(setting_ps(values[0]) if len(values) == 1
                            else f"{setting_ps(values[0])} to {setting_ps(values[-1])}"
                            for values in (highs, lows))
        held = [port for port in ports if port in main["cases"]]
        live = set(ports) - set(held)
        if not live:
            values = ", ".join(sorted({main["cases"][port] for port in held}))
            setup_cell = hold_cell = path_cell = f"held at {values} by case analysis"
        else:
            found = {}
            for side in ("max", "min"):
                records = []
                for corner in CORNERS:
                    for kind, _, slack, end, start in timing[corner]["slacks"]:
                        if kind != side:
                            continue
                        if (start if direction == "INPUT" else end) in live:
                            records.append((slack, corner, start, end))
                found[side] = min(records, default=None)
                need(found[side], f"sta.tsv: no {'setup' if side == 'max' else 'hold'} path "
                                  f"{'from' if direction == 'INPUT' else 'to'} the {interface} {direction.lower()}s")
            setup_cell = f"{signed_ps(found['max'][0])} ({found['max'][1]})"
            hold_cell = f"{signed_ps(found['min'][0])} ({found['min'][1]})"
            path_cell = path_text(found["max"][2], found["max"][3])
        rows.append([interface, direction.lower(), str(len(ports)), ", ".join(clocks), budget, setup_cell, hold_cell,
                     path_cell])
    return table(f"Port timing in ps, mode {mode}, all three corners, {label}",
                 ["Interface", "Direction", "Ports", "Clock", "Outside delay, max / min", "Worst setup slack",
                  "Worst hold slack", "Worst setup path"], rows)


def environment_table(layout, timing, mode, label):
    main = timing["SS"]
    inputs = [name for name, pin in layout["pins"].items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
    outputs = [name for name, pin in layout["pins"].items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]
    missing = [port for port in inputs if port not in main["drivers"]]
    need(not missing, f"sta.tsv: no driving cell on {missing[:5]}")
    missing = [port for port in outputs if port not in main["loads"]]
    need(not missing, f"sta.tsv: no load on {missing[:5]}")
    rows = []
    for clock in CLOCKS:
        need(clock in main["clocks"], f"sta.tsv: no clock {clock}")
        uncertainty = main["uncertainty"].get(clock, {})
        need("setup" in uncertainty and "hold" in uncertainty, f"sta.tsv: no uncertainty on {clock}")
        rows.append([f"Clock ``{clock}``", f"period {setting_ps(main['clocks'][clock])} ps, uncertainty "
                     f"{setting_ps(uncertainty['setup'])} ps setup and {setting_ps(uncertainty['hold'])} ps hold"])
    for driver, count in sorted(Counter(main["drivers"][port] for port in inputs).items()):
        rows.append(["Driver on the inputs", f"{driver} on {count} of {len(inputs)} inputs, clocks included"])
    for load, count in sorted(Counter(main["loads"][port] for port in outputs).items()):
        rows.append(["Load on the outputs", f"{load:g} fF on {count} of {len(outputs)} outputs"])
    need(main["derates"], "sta.tsv: no derates")
    by_scope = defaultdict(dict)
    for scope, kinds, side, value in main["derates"]:
        by_scope[(scope, kinds)][side] = value
    for (scope, kinds), sides in sorted(by_scope.items()):
        need("early" in sides and "late" in sides, f"sta.tsv: derate on {scope} lacks a side")
        rows.append([f"Derate, {scope}", f"{sides['early']:.2f} early, {sides['late']:.2f} late ({kinds})"])
    return table(f"Timing environment of the ports as sign-off read it, mode {mode}, {label}", ["Item", "Setting"], rows)


def summary_table(report, label):
    rows = []
    for mode in ("func", "shift"):
        setup = [(figure(report, f"setup_slack_{mode}_{corner}_ns"), corner) for corner in CORNERS]
        hold = [(figure(report, f"hold_slack_{mode}_{corner}_ns"), corner) for corner in CORNERS]
        rows.append([mode, f"{signed_ps(min(setup)[0])} ({min(setup)[1]})", f"{signed_ps(min(hold)[0])} ({min(hold)[1]})"])
    return table(f"Worst slack of the block in ps, {label}", ["Mode", "Setup", "Hold"], rows)


def power_table(folder, report, label):
    path = folder / "power" / "instances.tsv"
    need(path.is_file(), f"{path}: no such file")
    liberty = {"total": 0.0, "macro": 0.0, "macro_leakage": 0.0}
    macros = 0
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need(header == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
             f"{path}: unexpected header {header}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{path}:{line_number}: {len(fields)} fields")
            total = number(fields[5], f"{path}:{line_number}")
            liberty["total"] += total
            if fields[1] == MACRO:
                macros += 1
                liberty["macro"] += total
                liberty["macro_leakage"] += number(fields[4], f"{path}:{line_number}")
    need(macros, f"{path}: no {MACRO}")
    total = positive(figure(report, "power_mw"), "power_mw")
    added = total - liberty["total"] * 1000
    need(abs(figure(report, "macro_power_mw") - liberty["macro"] * 1000 - added) < 0.01,
         "power: the macro power of report.json is not the Liberty's plus the added power")
    per_macro = positive(added / macros, "power added per macro")
    run, mode, corner = parsed(r"on the run (\S+), mode (\S+), corner (\S+)$", item(report, "power", "total"),
                               "power total")
    leakage = positive(figure(report, "leakage_power_mw"), "leakage_power_mw")
    rows = [
        ["Total", f"{total:.2f}", f"bench run {run}, {figure(report, 'workload_ns'):.0f} ns, mode {mode}, corner {corner}"],
        ["Cells and macros by their Liberty", f"{liberty['total'] * 1000:.2f}",
         f"internal {positive(figure(report, 'internal_power_mw'), 'internal'):.2f}, switching "
         f"{positive(figure(report, 'switching_power_mw'), 'switching'):.2f}, leakage {leakage:.2f}"],
        ["Added for the macros", f"{added:.2f}", f"{per_macro:.2f} mW on each of {macros} macros"],
        ["Clock network", f"{positive(figure(report, 'clock_power_mw'), 'clock_power_mw'):.2f}", "part of the total"],
        ["Macros in all", f"{figure(report, 'macro_power_mw'):.2f}",
         f"Liberty {liberty['macro'] * 1000:.2f} and added {added:.2f}"],
        ["Leakage", f"{leakage:.2f}", f"macros {liberty['macro_leakage'] * 1000:.2f} by their Liberty"],
    ]
    return table(f"Power in mW, {label}", ["Item", "Power", "Basis"], rows)


def drop_table(folder, report, label):
    rows = []
    supply = None
    for rail in SUPPLIES:
        text = item(report, "ir", f"drop/{rail}")
        percent, limit, millivolts, where, x, y = parsed(
            r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", text, f"ir drop/{rail}")
        log = read_text(folder / "ir" / f"{rail}.log")
        if rail == "VDD":
            supply = positive(number(parsed(r"Supply voltage\s*:\s*(\S+) V", log, f"ir/{rail}.log")[0], "supply"),
                              "VDD supply")
        power, = parsed(r"Total power\s*:\s*(\S+) W", log, f"ir/{rail}.log")
        average, = parsed(r"Average IR drop\s*:\s*(\S+) V", log, f"ir/{rail}.log")
        rows.append([rail, f"{positive(number(percent, 'drop'), 'drop'):.2f}",
                     f"{positive(number(millivolts, 'drop'), 'drop'):.1f}",
                     f"{positive(number(average, 'average'), 'average drop') * 1000:.1f}", f"{number(limit, 'limit'):g}",
                     f"{positive(number(power, 'power'), 'power') * 1000:.1f}", f"``{where}`` at {x}, {y}"])
    return table(f"Static IR drop against a {supply:.2f} V supply, {label}",
                 ["Rail", "Worst (%)", "Worst (mV)", "Average (mV)", "Limit (%)", "Power analysed (mW)",
                  "Worst point (um)"], rows)


def chain_table(build, layout, label):
    path = build / "scan_chains.txt"
    rows = []
    total = 0
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        chain, clock, length, first, last = parsed(
            r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$", line, f"{path}:{line_number}")
        for flop in (first, last):
            need(unescape(flop) in layout["components"], f"{path}: {unescape(flop)} is not in the DEF")
        count = int(positive(int(length), f"chain {chain} length"))
        total += count
        rows.append([chain, clock, str(count), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"])
    need(rows, f"{path}: no chain")
    gates = sum(1 for master, _, _ in layout["components"].values() if master.startswith("ICG"))
    positive(gates, "clock gates in the DEF")
    clocks = ", ".join(sorted({row[1] for row in rows}))
    rows.append(["all", clocks, str(total), f"{len(rows)} chains", f"{gates} clock gates"])
    return table(f"Scan chains, build of {label}", ["Chain", "Clock", "Flops", "Input", "Output"], rows)


def shift_table(report, label):
    rows = []
    for kind in ("setup", "hold"):
        values = [(figure(report, f"{kind}_slack_shift_{corner}_ns"), corner) for corner in CORNERS]
        rows.append([kind, f"{signed_ps(min(values)[0])} ({min(values)[1]})"])
    return table(f"Worst slack in shift mode in ps, {label}", ["Check", "Slack"], rows)


def spare_tables(build, layout, label, without):
    path = build / "reports" / "spares.txt"
    placed = sorted(name for name in layout["components"] if name.startswith("spare_"))
    if without:
        need(not path.exists(), f"{path} exists, so --no-spares does not apply")
        need(not placed, f"the DEF holds {len(placed)} spare cells, so --no-spares does not apply")
        statement = [["none: the layout of this run predates the spare-cell stage"]]
        return (table(f"Spare cells, {label}", ["Spare cells"], statement),
                table(f"Spare cells by master, {label}", ["Spare cells"], statement))
    lines = read_text(path).splitlines()
    need(lines and lines[0].split() == ["instance", "master", "x_um", "y_um", "region"], f"{path}: unexpected header")
    unit = layout["units"]
    clusters = defaultdict(list)
    masters = Counter()
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        name, master, x, y, region = parsed(r"^(spare_\d+_\w+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$", line,
                                            f"{path}:{line_number}")
        placed_as = layout["components"].get(name)
        need(placed_as, f"{path}: {name} is not in the DEF")
        need(placed_as[0] == master, f"{path}: {name} is {master}, the DEF has {placed_as[0]}")
        need(abs(placed_as[1] - float(x) * unit) < 1 and abs(placed_as[2] - float(y) * unit) < 1,
             f"{path}: {name} is at {x}, {y}, the DEF has it elsewhere")
        clusters[name.split("_")[1]].append((region, float(x), float(y)))
        masters[master] += 1
    need(clusters, f"{path}: no spare cell")
    listed = sum(masters.values())
    need(listed == len(placed), f"{path}: {listed} spare cells, the DEF has {len(placed)}")
    rows = []
    for cluster, cells in sorted(clusters.items()):
        regions = ", ".join(sorted({region.replace("_", " ") for region, _, _ in cells}))
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        rows.append([f"``spare_{cluster}``", regions, f"{um(min(xs))} to {um(max(xs))}",
                     f"{um(min(ys))} to {um(max(ys))}", str(len(cells))])
    by_master = [[f"``{master}``", str(count)] for master, count in sorted(masters.items())]
    by_master.append(["all", f"{listed} in {len(clusters)} clusters"])
    return (table(f"Spare-cell clusters, lower-left corners of the cells in um, build of {label}",
                  ["Cluster", "Region", "x", "y", "Cells"], rows),
            table(f"Spare cells by master, build of {label}", ["Master", "Cells"], by_master))


def limit_table(report, label):
    drawn, windows = parsed(r"ran on (\d+) of the die's (\d+) windows", " ".join(notes(report, "drc")), "drc notes")
    markers, rules = parsed(r"(\d+) markers lie in (\d+) rules", " ".join(notes(report, "drc")), "drc notes")
    annotated = item(report, "power", "annotated")
    rows = [
        ["DRC windows checked", f"{drawn} of {windows}"],
        ["DRC markers of stock-block rules, not judged", f"{markers} in {rules} rules"],
        ["Pins with switching activity", parsed(r"^(\S+ %)", annotated, "power annotated")[0]],
    ]
    return table(f"Coverage of the sign-off checks, {label}", ["Item", "Figure"], rows)


def run_table(report, def_path, digest, label):
    statuses = Counter(check.get("status") for check in report["checks"].values())
    failed = sorted(name for name, check in report["checks"].items() if check.get("status") in ("fail", "error"))
    listed = sorted(name for name, check in report["checks"].items() if check.get("status") == "open")
    verdict = f"{report['verdict']} ({statuses['pass']} checks passed, {statuses['n/a']} not applicable"
    verdict += f", failed: {', '.join(failed)}" if failed else ""
    verdict += f", open on listed rows: {', '.join(listed)}" if listed else ""
    verdict += ")"
    rows = [
        ["Run", label],
        ["Configuration", f"``{report.get('name')}``, clock ``clk`` at {setting_ps(figure(report, 'period_clk_ns'))} ps"],
        ["Verdict", verdict],
        ["Routed DEF", f"``{def_path.name}``, SHA-256 ``{digest[:16]}``, the DEF that the sign-off run read"],
    ]
    return table(f"Source of the figures, {label}", ["Item", "Value"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the sign-off run and layout, as the tables give it")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--signoff", default="build/signoff/pdec", help="folder of the sign-off run")
    parser.add_argument("--build", default="build/pdec", help="build folder that the run signed off")
    parser.add_argument("--mode", default="func", help="functional mode of the sign-off configuration")
    parser.add_argument("--no-spares", action="store_true",
                        help="the run's layout predates the spare-cell stage and has no spares.txt")
    parser.add_argument("--grade-only", action="store_true",
                        help="write only the tables that depend on the clock grade, and no list of pins")
    parser.add_argument("--failed", default="",
                        help="checks that failed in the run for a listed cause, comma-separated; the tables read none")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    parser.add_argument("--pins-out", default="doc/integration_pins.rst", help="the list of every signal pin")
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        parser.error("--run and --commit must not be empty")
    failed = {name.strip() for name in args.failed.split(",") if name.strip()}

    label = f"{args.run.strip()}, commit {args.commit.strip()}"
    signoff = Path(args.signoff)
    build = Path(args.build)
    try:
        report = read_report(signoff, failed)
        def_path = build / "final.def"
        need(def_path.is_file(), f"{def_path}: no such file")
        digest = sha256(def_path)
        read_as = [value for key, value in report.get("inputs", {}).items() if key.endswith("/final.def")]
        need(len(read_as) == 1, "report.json: the run names no final.def among its inputs")
        need(read_as[0] == digest, f"{def_path} is not the DEF that the sign-off run read (SHA-256 differs)")
        layout = read_def(def_path)
        try:
            settings = json.loads(read_text(build / "floorplan.json"))
        except json.JSONDecodeError as error:
            raise Missing(f"{build / 'floorplan.json'}: {error}") from None
        timing = {corner: read_timing(signoff / "timing" / args.mode, corner) for corner in CORNERS}

        # the same build serves every grade, so its layout tables go in the full file only
        lines = [f".. generated by scripts/integration_figures.py from {label}; do not edit", ""]
        lines += section("run", run_table(report, def_path, digest, label))
        if not args.grade_only:
            spares, masters = spare_tables(build, layout, label, args.no_spares)
            lines += section("outline", outline_table(layout, settings, label))
            lines += section("pins", pin_table(layout, label))
        lines += section("clocks", clock_table(report, timing, args.mode, label))
        lines += section("summary", summary_table(report, label))
        lines += section("ports", port_table(layout, timing, args.mode, label))
        lines += section("environment", environment_table(layout, timing, args.mode, label))
        if not args.grade_only:
            lines += section("supplies", supply_table(layout, label))
            lines += section("feeds", feed_table(build, report, label))
        lines += section("power", power_table(signoff, report, label))
        lines += section("drop", drop_table(signoff, report, label))
        if not args.grade_only:
            lines += section("chains", chain_table(build, layout, label))
        lines += section("shift", shift_table(report, label))
        if not args.grade_only:
            lines += section("spares", spares)
            lines += section("masters", masters)
        lines += section("limits", limit_table(report, label))
        pin_lines = [f".. generated by scripts/integration_figures.py from {label}; do not edit", "",
                     "Signal pins", "-----------", ""] + pin_list(layout, label)
    except (Missing, OSError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    outputs = [(Path(args.out), lines)]
    if not args.grade_only:
        outputs.append((Path(args.pins_out), pin_lines))
    for out, text in outputs:
        partial = out.with_name(out.name + ".new")
        partial.write_text("\n".join(text).rstrip("\n") + "\n")
        os.replace(partial, out)
        print(f"integration_figures: wrote {out} from {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
