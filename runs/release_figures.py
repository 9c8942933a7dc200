#!/usr/bin/env python3
"""Generates the table of layout_8.rst (layout_8_figures.rst): release 1.0's layout against release 1.1's,
figure by figure.

Each layout is LABEL=BUILD,SIGNOFF,STATIONS: the build folder of the layout, the folder of a sign-off
run on it (report.json and timing/), and the station table that the layout was built with. The
station and layout checks run again on BUILD/final.def. A figure that cannot be read stops the
script; nothing is left blank.

Port groups: the worst setup slack at SS and hold slack at FF of sign-off's func mode, over the
per-endpoint rows of its sta.tsv whose startpoint (inputs) or endpoint (outputs) is a port of the
group. The budget is the group's input or output delay in the constraints, the share of the period
that the core takes outside the block. Sign-off's rows give one path per endpoint, its worst, so a
group's path to an endpoint whose worst path starts elsewhere is not among them: the table says how
many ports of each group the rows name, and a group's figure is the worst of those paths only.

The global route's report (reports/congestion.rpt, written by the last global route of the route
stage) lists gcells over the derated capacity; the table counts them, and those within 10 um of
the west and east die edges, where the pins are."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# group, direction, port pattern, budget in ps (constraints/ports_func.sdc)
PORT_GROUPS = [
    ("fill in", "input", r"fill_(valid|last|line\[\d+\]|data\[\d+\])", 550),
    ("fill_ready", "output", r"fill_ready", 550),
    ("fill done", "output", r"fill_done(_line\[\d+\])?", 420),
    ("fetch in", "input", r"fetch_(valid|line\[\d+\]|next_line\[\d+\]|addr\[\d+\])", 380),
    ("fetch_ready", "output", r"fetch_ready", 380),
    ("marks", "output", r"mark_\w+(\[\d+\])?", 420),
    ("redirect in", "input", r"redir_in_(valid|addr\[\d+\])", 500),
    ("redirect out", "output", r"redir_out_(valid|addr\[\d+\])", 450),
    ("AHB-Lite in", "input", r"(hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hready|hwdata\[\d+\])", 1100),
    ("AHB-Lite out", "output", r"(hrdata\[\d+\]|hreadyout|hresp)", 1100),
    ("rst_n", "input", r"rst_n", 250),
]
EDGE_BAND_UM = 10.0


class Unread(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unread(message)


def figures_of(text, prefix="FIGURE "):
    """NAME VALUE lines, after the prefix"""
    found = {}
    for line in text.splitlines():
        if line.startswith(prefix):
            words = line[len(prefix):].split()
            need(len(words) == 2, f"unread figure line: {line}")
            found[words[0]] = float(words[1])
    return found


def port_slacks(tsv, check):
    """worst slack of each group over sign-off's rows; the ports of each group that its rows name"""
    worst = {}
    seen = {}
    rows = 0
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            need(len(fields) == 7, f"{tsv}: unread slack row {line.strip()}")
            rows += 1
            slack = float(fields[4]) * 1000
            end, start = fields[5], fields[6]
            for group, direction, pattern, _ in PORT_GROUPS:
                port = start if direction == "input" else end
                if re.fullmatch(pattern, port):
                    worst[group] = min(worst.get(group, slack), slack)
                    seen.setdefault(group, set()).add(port)
    need(rows, f"{tsv}: no slack rows for {check}")
    return worst, seen


def edge_overflow(report, die_width):
    """gcells over the derated capacity in the global route's last report, and those within the band of each pin edge"""
    text = Path(report).read_text()
    entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    need(len(entries) == text.count("violation type:"), f"{report}: unread entries")
    total = len(entries)
    west = sum(1 for entry in entries if float(entry[4]) <= EDGE_BAND_UM)
    east = sum(1 for entry in entries if float(entry[2]) >= die_width - EDGE_BAND_UM)
    return total, west, east


def layout_figures(label, build, signoff, stations):
    build, signoff = Path(build), Path(signoff)
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    place = figures_of((build / "reports" / "place_figures.txt").read_text(), prefix="")
    station_run = subprocess.run([sys.executable, "scripts/check_stations.py", "--def", str(build / "final.def"),
                                  "--plan", stations, "--stage", "routed"], capture_output=True, text=True)
    need(station_run.returncode == 0, f"{label}: the station check did not pass: {station_run.stdout[-300:]}")
    station = figures_of(station_run.stdout)
    layout_run = subprocess.run([sys.executable, "scripts/check_layout.py", "--def", str(build / "final.def"),
                                 "--settings", str(build / "floorplan.json"), "--stage", "routed"], capture_output=True, text=True)
    need(layout_run.returncode == 0, f"{label}: the layout check did not pass: {layout_run.stdout[-300:]}")
    layout = figures_of(layout_run.stdout)
    offsets = {name[len("station_"):-len("_offset_um")]: value for name, value in station.items()
               if name.startswith("station_") and name.endswith("_offset_um")}
    need(offsets, f"{label}: no station offsets")
    worst_station = max(offsets, key=lambda name: abs(offsets[name]))
    redirect_wire = sum(value for name, value in station.items() if name.startswith("bus_redirect_wire_"))
    setup, setup_seen = port_slacks(signoff / "timing" / "func" / "SS" / "sta.tsv", "max")
    hold, hold_seen = port_slacks(signoff / "timing" / "func" / "FF" / "sta.tsv", "min")
    total, west, east = edge_overflow(build / "reports" / "congestion.rpt", figures["die_width_um"])
    return {
        "place": place["before_repair_setup_wns_ps"],
        "setup": setup, "hold": hold, "setup_seen": setup_seen, "hold_seen": hold_seen,
        "port_skew": figures["port_skew_ns"] * 1000,
        "worst_station": (worst_station, offsets[worst_station]),
        "redirect_wire": redirect_wire,
        "overflow": (total, west, east),
        "wire": figures["wire_length_um"],
        "slvt": layout["slvt_share_pct"],
        "leakage": figures["leakage_power_mw"],
        "signoff_setup": figures["setup_slack_ns"] * 1000,
        "signoff_hold": figures["hold_slack_ns"] * 1000,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs=2, help="LABEL=BUILD,SIGNOFF,STATIONS, release 1.0's layout first")
    args = parser.parse_args()
    labels, runs = [], []
    try:
        for spec in args.layouts:
            label, paths = spec.split("=", 1)
            build, signoff, stations = paths.split(",")
            labels.append(label)
            runs.append(layout_figures(label, build, signoff, stations))
    except (Unread, OSError, KeyError, ValueError) as error:
        print(f"release_figures: {error}", file=sys.stderr)
        return 1

    rows = [("placed setup WNS, SS, before any repair", [f"{run['place']:+.1f} ps" for run in runs])]
    for group, direction, pattern, budget in PORT_GROUPS:
        cells = []
        for run in runs:
            if group not in run["setup"] or group not in run["hold"]:
                cells.append("no row")
                continue
            cells.append(f"{run['setup'][group]:+.1f} / {run['hold'][group]:+.1f} ps "
                         f"({len(run['setup_seen'][group])} ports named)")
        rows.append((f"{group} ({direction}, budget {budget} ps): setup SS / hold FF", cells))
    rows += [
        ("port register skew (sign-off)", [f"{run['port_skew']:.1f} ps" for run in runs]),
        ("worst station against the bus plan", [f"{run['worst_station'][0]} {run['worst_station'][1]:+.2f} um" for run in runs]),
        ("redirect bus, routed wire", [f"{run['redirect_wire']:,.0f} um" for run in runs]),
        (f"global-route report, gcells over derated capacity: all / within {EDGE_BAND_UM:.0f} um of the west / east edge",
         [f"{run['overflow'][0]} / {run['overflow'][1]} / {run['overflow'][2]}" for run in runs]),
        ("total wire length (sign-off)", [f"{run['wire']:,.0f} um" for run in runs]),
        ("SLVT share of the cells", [f"{run['slvt']:.1f}%" for run in runs]),
        ("leakage at sign-off's power corner", [f"{run['leakage']:.2f} mW" for run in runs]),
        ("sign-off setup, func, SS / hold, FF", [f"{run['signoff_setup']:+.1f} / {run['signoff_hold']:+.1f} ps" for run in runs]),
    ]
    width = [max(len(row[0]) for row in rows), *(max(len(labels[i]), *(len(row[1][i]) for row in rows)) for i in range(2))]
    ruler = "  ".join("=" * w for w in width)
    print(".. generated by runs/release_figures.py; do not edit")
    print()
    print(ruler)
    print("  ".join(text.ljust(w) for text, w in zip(["Figure"] + labels, width)).rstrip())
    print(ruler)
    for name, cells in rows:
        print("  ".join(text.ljust(w) for text, w in zip([name] + cells, width)).rstrip())
    print(ruler)
    return 0


if __name__ == "__main__":
    sys.exit(main())
