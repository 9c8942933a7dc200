#!/usr/bin/env python3
"""Holds a placed or routed pdec layout to the Vt share, spare cells, keep-out, starting utilization and pin sides."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from check_floorplan import EDGE_GROUPS, EDGE_LAYERS, SPARE_PREFIX, UTILIZATION, UTILIZATION_TOLERANCE, Report, overlaps, unescape

SLVT_SHARE_MAX = 0.28
# release 2.0's spares, which a smaller outline must not thin out
SPARE_CLUSTERS_MIN = 42
SPARE_CELLS_MIN = 462
SPARE_CLUSTER = re.compile(rf"^{SPARE_PREFIX}(\d+)_")
KEEPOUT_LAYERS = {"M1", "M2", "M3"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")
TECH_LEF = "asap7_tech_1x_201209.lef"


def kit_lef_paths():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in KIT_LEFS]


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def via_layers_from_lef(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[0] == "LAYER" and re.fullmatch(r"M\d+", words[1]):
                layers[name].add(words[1])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return layers


def points_and_vias(words):
    points = []
    vias = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            index = words.index(")", index) + 1
        elif word in ("SHAPE", "MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word in ("+", "TAPER") or re.fullmatch(r"-?\d+", word):
            index += 1
        else:
            vias.append((word, points[-1] if points else None))
            index += 1
    return points, vias


def read_layout(path, via_layers=None):
    """Reads the die, components, pins and nets of a DEF, with the wiring of each net by layer."""
    layout = {"dbu": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "special": []}
    via_layers = dict(via_layers or {})
    section = None
    statement = []

    def wiring(words, special):
        # one wire starts at each ROUTED or NEW and runs to the next
        starts = [i for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
        for number, start in enumerate(starts):
            end = starts[number + 1] if number + 1 < len(starts) else len(words)
            wire = words[start + 1:end]
            if not wire or not re.fullmatch(r"M\d+", wire[0]):
                continue
            layer = wire[0]
            width = int(wire[1]) if special and len(wire) > 1 and wire[1].isdigit() else 0
            points, vias = points_and_vias(wire[2:] if special else wire[1:])
            for a, b in zip(points, points[1:]):
                yield layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])), width
            if len(points) == 1:
                yield layer, points[0] + points[0], width
            for via, point in vias:
                if point is None:
                    continue
                for via_layer in via_layers.get(via, ()):
                    yield via_layer, point + point, 0

    def finish(words):
        if section == "VIAS" and words[0] == "-":
            via_layers[words[1]] = set()
            for i, word in enumerate(words):
                if word == "LAYERS":
                    via_layers[words[1]] |= {w for w in words[i + 1:i + 4] if re.fullmatch(r"M\d+", w)}
                elif word in ("RECT", "POLYGON") and re.fullmatch(r"M\d+", words[i + 1]):
                    via_layers[words[1]].add(words[i + 1])
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "x": None, "y": None, "orient": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.update(status=word, x=int(words[i + 2]), y=int(words[i + 3]), orient=words[i + 5])
            layout["components"][unescape(words[1])] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                   "special": "SPECIAL" in words, "layers": set()}
            for i, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].add(words[i + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin.update(x=int(words[i + 2]), y=int(words[i + 3]))
            layout["pins"][unescape(words[1])] = pin
        elif section == "NETS" and words[0] == "-":
            plus = words.index("+") if "+" in words else len(words)
            terminals = []
            i = 2
            while i < plus:
                if words[i] == "(":
                    terminals.append((unescape(words[i + 1]), words[i + 2]))
                    i += 4
                else:
                    i += 1
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            lengths = defaultdict(float)
            shapes = []
            for layer, box, width in wiring(words[plus:], False):
                lengths[layer] += (box[2] - box[0] + box[3] - box[1]) / layout["dbu"]
                shapes.append((layer, box))
            layout["nets"][unescape(words[1])] = {"terminals": terminals, "use": use,
                                                   "lengths": dict(lengths), "shapes": shapes}
        elif section == "SPECIALNETS" and words[0] == "-":
            for layer, box, width in wiring(words, True):
                half = width // 2
                if box[1] == box[3]:
                    box = (box[0], box[1] - half, box[2], box[3] + half)
                elif box[0] == box[2]:
                    box = (box[0] - half, box[1], box[2] + half, box[3])
                layout["special"].append((unescape(words[1]), layer, box))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] == ";":
                finish(statement[:-1])
                statement = []
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="floorplan.json written by the floorplan stage")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    figures = {}
    masters = read_masters(args.lef or kit_lef_paths())
    via_layers = via_layers_from_lef(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", TECH_LEF))
    layout = read_layout(args.def_file, via_layers)
    dbu = layout["dbu"]
    with open(args.settings) as handle:
        settings = json.load(handle)
    core = settings["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # threshold voltage mix of the standard cells, with the spare cells counted apart
    counts = defaultdict(int)
    unknown = []
    spares = 0
    clusters = set()
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.append(component["master"])
            continue
        if master["class"].startswith("BLOCK") or master["class"] in PHYSICAL_CLASSES:
            continue
        if name.startswith(SPARE_PREFIX):
            spares += 1
            cluster = SPARE_CLUSTER.match(name)
            if cluster:
                clusters.add(cluster.group(1))
            continue
        match = VT_SUFFIX.search(component["master"])
        counts[match.group(1) if match else "other"] += 1
    cells = sum(counts.values())
    report.check(not unknown, f"every master is in the cell and macro LEFs ({sorted(set(unknown))[:3]})")
    report.check(cells > 0 and not counts["other"], f"{cells} standard cells, each of one Vt flavour ({counts['other']} not)")
    share = counts["SL"] / cells if cells else 1.0
    report.check(share <= SLVT_SHARE_MAX, f"SLVT share {100 * share:.1f}% of {cells} cells (at most {100 * SLVT_SHARE_MAX:.0f}%)")
    figures.update(standard_cells=cells, slvt_cells=counts["SL"], lvt_cells=counts["L"], rvt_cells=counts["R"],
                   slvt_share_pct=round(100 * share, 2))

    # spare cells for metal-only changes
    report.check(len(clusters) >= SPARE_CLUSTERS_MIN and spares >= SPARE_CELLS_MIN,
                 f"spare cells {spares} in {len(clusters)} clusters (at least {SPARE_CELLS_MIN} in {SPARE_CLUSTERS_MIN})")
    figures.update(spare_cells=spares, spare_clusters=len(clusters))

    # keep-out: no cell, and no wire or via on M1 to M3
    keepout = tuple(round(value * dbu) for value in settings["keepout"])
    inside = []
    placed_area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        width, height = round(master["width"] * dbu), round(master["height"] * dbu)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if master["class"] != "CORE SPACER":
            placed_area += width * height / dbu / dbu
        if overlaps(box, keepout):
            inside.append(name)
    report.check(not inside, f"no cell or macro in the keep-out ({len(inside)}: {inside[:3]})")
    figures.update(keepout_cells=len(inside))

    supply_wires = [(net, layer) for net, layer, box in layout["special"] if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    report.check(not supply_wires, f"no supply wire on M1 to M3 in the keep-out ({len(supply_wires)}: {supply_wires[:3]})")
    figures.update(keepout_supply_wires=len(supply_wires))
    routed_nets = sum(1 for net in layout["nets"].values() if net["lengths"])
    signal_wires = [(name, layer) for name, net in layout["nets"].items() for layer, box in net["shapes"]
                    if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    if args.stage == "routed":
        report.check(routed_nets > 0, f"the DEF holds routed wiring ({routed_nets} nets)")
        report.check(not signal_wires, f"no signal wire or via on M1 to M3 in the keep-out ({len(signal_wires)}: {signal_wires[:3]})")
        figures.update(routed_nets=routed_nets, keepout_signal_wires=len(signal_wires))
    else:
        print("info  signal wires in the keep-out are judged on the routed DEF")

    # utilization at the start, from the floorplan's own figures
    start = (settings["cell_area_um2"] + settings["macro_area_um2"]) / core_area
    report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization of the outline {100 * start:.1f}% (planned {100 * UTILIZATION:.1f} +- {100 * UTILIZATION_TOLERANCE:.0f}%)")
    report.check(abs(settings["utilization"] - start) < 0.002, f"floorplan setting {settings['utilization']} is the outline's utilization")
    figures.update(start_utilization_pct=round(100 * start, 2), placed_utilization_pct=round(100 * placed_area / core_area, 2))

    # pin sides
    die = [value / dbu for value in layout["die"]]
    pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if "x" not in pin]
    report.check(pins and not unplaced, f"{len(pins)} signal pins, each placed ({unplaced[:3]})")

    def edge_of(pin):
        distances = {"west": abs(pin["x"] / dbu - die[0]), "east": abs(pin["x"] / dbu - die[2]),
                     "south": abs(pin["y"] / dbu - die[1]), "north": abs(pin["y"] / dbu - die[3])}
        return min(distances, key=distances.get)

    grouped = set()
    wrong_side = 0
    for label, edge, where, pattern in EDGE_GROUPS:
        members = [name for name in pins if pattern.match(name) and "x" in pins[name]]
        grouped.update(members)
        wrong = [name for name in members if edge_of(pins[name]) != edge]
        layers = [name for name in members if not pins[name]["layers"] <= EDGE_LAYERS[edge]]
        wrong_side += len(wrong)
        report.check(members and not wrong and not layers,
                     f"{label} pins ({len(members)}) on the {edge} edge and on {sorted(EDGE_LAYERS[edge])} ({(wrong + layers)[:3]})")
    ungrouped = sorted(set(pins) - grouped)
    report.check(not ungrouped, f"every signal pin belongs to an edge group ({ungrouped[:3]})")
    figures.update(signal_pins=len(pins), pins_off_side=wrong_side)

    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    verdict = "FAIL" if report.failed else "PASS"
    print(f"layout check ({args.stage}): {report.passed} passed, {report.failed} failed: {verdict}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
