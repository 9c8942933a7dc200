#!/usr/bin/env python3
"""Writes the table of the worst setup endpoints of the flow's final report and of sign-off's timing rows,
each with the other's slack at the same endpoint.

  worst_paths.py FLOW.rpt SIGNOFF_STA.tsv COUNT > TABLE.rst

FLOW.rpt is a full report_checks of the flow's final stage at SS (20 paths of each path group), and
SIGNOFF_STA.tsv the sta.tsv of sign-off's timing folder for the same mode and corner, whose 'slack max
setup' rows give each endpoint's worst path. Slacks are in ps."""

import re
import sys

flow_path, signoff_path, count = sys.argv[1], sys.argv[2], int(sys.argv[3])

flow = {}
text = open(flow_path).read()
for block in text.split("Startpoint: ")[1:]:
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
    if not end or not slack:
        sys.exit(f"worst_paths: a path of {flow_path} has no endpoint or slack")
    name = end.group(1)
    flow[name] = min(flow.get(name, float("inf")), float(slack.group(1)))
if len(flow) < count:
    sys.exit(f"worst_paths: {flow_path} holds {len(flow)} endpoints, fewer than {count}")

signoff = {}
for line in open(signoff_path):
    fields = line.rstrip("\n").split("\t")
    if fields[:3] != ["slack", "max", "setup"]:
        continue
    # a register endpoint is named by its D pin there and by its instance in the flow's report
    name = re.sub(r"/(D|ENA|SE|SI|CLK)$", "", fields[5])
    signoff[name] = min(signoff.get(name, float("inf")), 1000.0 * float(fields[4]))
if len(signoff) < count:
    sys.exit(f"worst_paths: {signoff_path} holds {len(signoff)} setup endpoints, fewer than {count}")


# an endpoint that the other side does not list has more slack there than that side's listed paths
def cell(value):
    return "not listed" if value is None else f"{value:+.1f}"


flow_worst = sorted(flow, key=flow.get)[:count]
signoff_worst = sorted(signoff, key=signoff.get)[:count]
rows = [("Rank", "Flow's endpoint", "Flow", "Sign-off", "Sign-off's endpoint", "Sign-off", "Flow")]
for rank, (mine, theirs) in enumerate(zip(flow_worst, signoff_worst), 1):
    rows.append((str(rank), f"``{mine}``", cell(flow[mine]), cell(signoff.get(mine)),
                 f"``{theirs}``", cell(signoff[theirs]), cell(flow.get(theirs))))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
rule = " ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(rows):
    print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
