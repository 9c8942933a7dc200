#!/usr/bin/env python3
"""Holds the bus stations of a placed or routed pdec layout to the x positions of the bus plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Report
from check_layout import TECH_LEF, kit_lef_paths, read_layout, read_masters, via_layers_from_lef

TOLERANCE_UM = 10.0
TOP_LAYER = 7
PLANNED_LAYERS = ("M4", "M6")
FLOP = re.compile(r"^(SDF|DFF)")
LOGIC = re.compile(r"^(?!SDF|DFF|ICG|TAP|FILL|DECAP|fakeram)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
DEPTH = 8


def tcl_words(text):
    """Splits a Tcl list into its words, keeping what braces hold as one word."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def tcl_table(path, name):
    text = open(path).read()
    match = re.search(rf"^set {name} (\{{)", text, re.M)
    if not match:
        sys.exit(f"check_stations: no 'set {name}' in {path}")
    value = tcl_words(text[match.start(1):])[0]
    pairs = tcl_words(value)
    return {key: tcl_words(body) for key, body in zip(pairs[::2], pairs[1::2])}


def read_plan(path):
    stations = {}
    for name, words in tcl_table(path, "stations").items():
        fields = dict(zip(words[::2], words[1::2]))
        stations[name] = {"x": float(fields["x"]), "registers": re.compile(fields["registers"])}
    buses = {name: [tcl_words(stage) for stage in stages] for name, stages in tcl_table(path, "buses").items()}
    return stations, buses


def bus_nets(layout, hops):
    """Nets within DEPTH cells of a hop's sending registers and of its receiving registers' data inputs."""
    pins = defaultdict(dict)
    for net_name, net in layout["nets"].items():
        if net["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        for inst, pin in net["terminals"]:
            pins[inst][pin] = net_name
    masters = {name: component["master"] for name, component in layout["components"].items()}

    def logic(inst):
        return inst != "PIN" and LOGIC.match(masters.get(inst, ""))

    def spread(starts, forward):
        reached = set(starts)
        frontier = set(starts)
        for step in range(DEPTH):
            following = set()
            for net_name in frontier:
                for inst, pin in layout["nets"][net_name]["terminals"]:
                    if not logic(inst) or (pin in OUTPUTS) == forward:
                        continue
                    following.update(other for other_pin, other in pins[inst].items()
                                     if (other_pin in OUTPUTS) == forward and other not in reached)
            reached |= following
            frontier = following
        return reached

    found = set()
    for senders, receivers in hops:
        outputs = {pins[r][pin] for r in senders for pin in ("QN", "Q") if pin in pins[r]}
        inputs = {pins[r]["D"] for r in receivers if "D" in pins[r]}
        found |= spread(outputs, True) & spread(inputs, False)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", default="flow/stations.tcl", help="the station and bus tables")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    stations, buses = read_plan(args.plan)
    masters = read_masters(args.lef or kit_lef_paths())
    via_layers = via_layers_from_lef(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", TECH_LEF))
    layout = read_layout(args.def_file, via_layers)
    dbu = layout["dbu"]

    # register centres of each station
    members = defaultdict(list)
    for name, component in layout["components"].items():
        if not FLOP.match(component["master"]) or component["x"] is None:
            continue
        for station, plan in stations.items():
            if plan["registers"].search(name):
                members[station].append(name)
    for station, plan in stations.items():
        names = members[station]
        if not names:
            report.check(False, f"{station}: registers matching {plan['registers'].pattern} exist")
            continue
        centres = [(layout["components"][n]["x"] / dbu + masters[layout["components"][n]["master"]]["width"] / 2) for n in names]
        mean = sum(centres) / len(centres)
        low, high = min(centres), max(centres)
        outside = [n for n, x in zip(names, centres) if abs(x - plan["x"]) > TOLERANCE_UM]
        report.check(abs(mean - plan["x"]) <= TOLERANCE_UM and not outside,
                     f"{station}: {len(names)} registers at x {mean:.1f} (from {low:.1f} to {high:.1f}), planned {plan['x']:.1f}, "
                     f"{len(outside)} beyond {TOLERANCE_UM:.0f} um {outside[:2]}")
        print(f"FIGURE station_{station}_x_um {mean:.2f}")
        print(f"FIGURE station_{station}_offset_um {mean - plan['x']:.2f}")
        print(f"FIGURE station_{station}_extent_um {high - low:.2f}")

    # layers of each bus, from the routed wiring
    for bus, names in buses.items():
        unknown = [name for stage in names for name in stage if name not in stations]
        report.check(len(names) > 1 and not unknown, f"bus {bus} runs between stations of the table ({unknown})")
        registers = [[register for name in stage for register in members.get(name, [])] for stage in names]
        nets = bus_nets(layout, list(zip(registers, registers[1:])))
        lengths = defaultdict(float)
        for net in nets:
            for layer, length in layout["nets"][net]["lengths"].items():
                lengths[layer] += length
        total = sum(lengths.values())
        print(f"FIGURE bus_{bus}_nets {len(nets)}")
        report.check(nets, f"bus {bus}: {len(nets)} nets between its stations")
        if args.stage == "placed":
            print(f"info  bus {bus}: {len(nets)} nets, layers are judged on the routed DEF")
            continue
        report.check(total > 0, f"bus {bus}: {len(nets)} nets with {total:.0f} um of routed wire")
        above = {layer: length for layer, length in lengths.items() if int(layer[1:]) > TOP_LAYER}
        report.check(not above, f"bus {bus}: no wire above M{TOP_LAYER} ({above})")
        for layer in sorted(lengths, key=lambda layer: int(layer[1:])):
            print(f"FIGURE bus_{bus}_wire_{layer}_um {lengths[layer]:.1f}")
        planned = sum(lengths[layer] for layer in PLANNED_LAYERS)
        print(f"FIGURE bus_{bus}_planned_layers_pct {100 * planned / total if total else 0:.1f}")

    verdict = "FAIL" if report.failed else "PASS"
    print(f"station check ({args.stage}): {report.passed} passed, {report.failed} failed: {verdict}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
