#!/usr/bin/env python3
"""Runs the kit's KLayout DRC deck on the windows of an ECO's GDS that hold a changed shape, and on the same
windows of the start's GDS, and fails where the ECO adds a marker of any rule inside a window.

Each window is the square of the die grid that scripts/eco_changes.py names (ceil(W / 10) x ceil(H / 10)
squares). It is clipped from each GDS with a halo, so that shapes cut by the clip lie outside it; only the
markers whose centre lies inside the window are counted. A deck run that fails, a report that cannot be
read, or a window with no shapes stops the script.

  drc_changed_windows.py --start START.gds --eco ECO.gds --windows FILE --deck DECK --out FOLDER [-j N]
  (run with a Python that has the klayout module)"""

import argparse
import math
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

HALO_UM = 2.0


def clip_windows(gds, windows, folder, label):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell("pdec")
    if top is None:
        sys.exit(f"drc_changed_windows: {gds} has no cell pdec")
    box = top.bbox().to_dtype(layout.dbu)
    columns, rows = math.ceil(box.width() / 10.0), math.ceil(box.height() / 10.0)
    step_x, step_y = box.width() / columns, box.height() / rows
    clips = {}
    for column, row in windows:
        window = db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
        clip = layout.clip(top.cell_index(), window.enlarged(HALO_UM, HALO_UM).to_itype(layout.dbu))
        if layout.cell(clip).bbox().empty():
            sys.exit(f"drc_changed_windows: window {column} {row} of {gds} holds no shape")
        path = folder / f"{label}_{column}_{row}.gds"
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(str(path), options)
        clips[(column, row)] = (path, window)
    return clips


def run_deck(deck, gds, report):
    # the deck resolves a relative report path against the GDS's folder
    result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds.resolve()}", "-rd", f"report_file={report.resolve()}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not report.exists():
        sys.exit(f"drc_changed_windows: the deck failed on {gds}: {result.stderr[-400:]}")
    return report


def markers(report, window):
    """markers of each rule whose centre lies inside the window"""
    tree = ElementTree.parse(report)
    counts = Counter()
    for item in tree.getroot().iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text for value in item.iter("value") if value.text]
        xs, ys = [], []
        for value in values:
            for number_pair in value.replace("(", " ").replace(")", " ").replace(";", " ").split():
                if "," in number_pair:
                    x, y = number_pair.split(",")[:2]
                    try:
                        xs.append(float(x))
                        ys.append(float(y))
                    except ValueError:
                        pass
        if not xs:
            sys.exit(f"drc_changed_windows: {report}: a marker of {category} has no coordinates")
        centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if window.contains(centre):
            counts[category] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", type=int, default=4)
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    windows = [tuple(int(value) for value in line.split()) for line in Path(arguments.windows).read_text().splitlines()
               if line.strip()]
    if not windows:
        sys.exit("drc_changed_windows: no windows given")
    clips = {"start": clip_windows(arguments.start, windows, folder, "start"),
             "eco": clip_windows(arguments.eco, windows, folder, "eco")}
    jobs = [(label, square) for label in clips for square in windows]
    with ThreadPoolExecutor(arguments.j) as pool:
        reports = list(pool.map(lambda job: run_deck(arguments.deck, clips[job[0]][job[1]][0],
                                                     folder / f"{job[0]}_{job[1][0]}_{job[1][1]}.lyrdb"), jobs))
    counts = {job: markers(report, clips[job[0]][job[1]][1]) for job, report in zip(jobs, reports)}
    failed = 0
    for square in windows:
        before, after = counts[("start", square)], counts[("eco", square)]
        added = {rule: after[rule] - before[rule] for rule in after if after[rule] > before[rule]}
        status = "FAIL" if added else "pass"
        failed += bool(added)
        detail = ", ".join(f"{rule} +{count}" for rule, count in sorted(added.items())) or "no rule gains a marker"
        print(f"{status}  window {square[0]} {square[1]}: {sum(before.values())} markers before, "
              f"{sum(after.values())} after; {detail}")
    print(f"changed windows: {len(windows)}, {failed} with an added marker: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
