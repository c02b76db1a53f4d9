#!/usr/bin/env python3
# ============================================================================
# hold_buffer_table.py: hold buffers and slack by interface
# ============================================================================

"""Reads the reports of scripts/hold_buffers.tcl from one folder and prints
the top's hold buffers by interface, with and without them, and the clock
arrival at both ends of the worst path of each interface.

The folder holds, for CORNER in FF and SS, with_CORNER.tsv (with its
.chains file for FF), without_CORNER.tsv and without_padded_CORNER.tsv.
"""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

GROUPS = [
    ("port", "tile", "Input ports to tile pins"),
    ("port", "register D", "Input ports to top registers"),
    ("port", "register SI", "Chain inputs to top registers"),
    ("register", "register D", "Top registers to top registers"),
    ("register", "register SI", "Scan hops between top registers"),
    ("register", "sram", "Top registers to SRAM pins"),
    ("register", "tile", "Top registers to tile pins"),
    ("tile", "register D", "Tile outputs to top registers"),
    ("register", "port", "Top registers to output ports"),
    ("tile", "port", "Tile outputs to output ports"),
]


def fail(text):
    print(f"hold_buffer_table: {text}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = {row["end"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        fail(f"{path} holds no ends")
    return rows


def group_of(row):
    end_kind = row["end_kind"]
    if end_kind == "register":
        end_kind += " SI" if row["end"].endswith("/SI") else " D"
    key = (row["start_kind"], end_kind)
    for start, end, label in GROUPS:
        if key == (start, end):
            return label
    fail(f"{row['end']} starts at a {key[0]} and ends at a {key[1]}, which no interface takes")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("folder", help="folder of the reports")
parser.add_argument("--cts-def", required=True, help="DEF after the clock tree stage, for the buffers added there")
arguments = parser.parse_args()

reports = {}
for corner in ("FF", "SS"):
    for name in ("with", "without", "without_padded"):
        reports[name, corner] = read_report(os.path.join(arguments.folder, f"{name}_{corner}.tsv"))
ends = reports["with", "FF"]
for key, rows in reports.items():
    if set(rows) != set(ends):
        fail(f"{key[0]}_{key[1]}.tsv does not time the same ends as with_FF.tsv")

# Each end goes with the start of its worst path once the buffers are out,
# the path that they mend
groups = {end: group_of(row) for end, row in reports["without", "FF"].items()}

# ============================================================================
# Buffers by interface and stage
# ============================================================================

with open(arguments.cts_def) as handle:
    early = set(re.findall(r"^\s*-\s+(hold\d+)\s", handle.read(), re.M))
if not early:
    fail(f"{arguments.cts_def} holds no hold buffers")

buffers = collections.Counter()
spread = 0
chains = os.path.join(arguments.folder, "with_FF.tsv.chains")
if not os.path.isfile(chains):
    fail(f"{chains} is missing")
with open(chains) as handle:
    lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
for fields in lines:
    if len(fields) != 5:
        fail(f"unparsed line in {chains}: {fields[0]}")
    name, _, _, _, reached = fields
    votes = collections.Counter(groups[end] for end in reached.split() if end in groups)
    if not votes:
        fail(f"{name} reaches no timed end")
    if len(votes) > 1:
        spread += 1
    stage = "cts" if name in early else "route"
    buffers[votes.most_common(1)[0][0], stage] += 1
total = len(lines)

# ============================================================================
# Tables
# ============================================================================

labels = [label for _, _, label in GROUPS]
members = collections.defaultdict(list)
for end, label in groups.items():
    members[label].append(end)


def slack(name, corner, end):
    return float(reports[name, corner][end]["slack_ps"])


def worst(name, corner, label):
    return min(slack(name, corner, end) for end in members[label])


def failing(name, corner, label, floor=0.0):
    return sum(1 for end in members[label] if slack(name, corner, end) < floor)


print(f"Hold buffers {total}, {len(early)} from the clock tree stage, {spread} reaching ends of more than one interface")
print(f"Ends behind them {len(ends)}")
print()
header = (f"{'Interface':34} {'Ends':>5} {'Tree':>5} {'Route':>5} {'FF with':>8} {'FF w/o':>8} {'< 0':>4} "
          f"{'padded':>8} {'< 0':>4} {'SS w/o':>8} {'< 0':>4}")
print(header)
print("-" * len(header))
for label in labels:
    if not members[label] and not (buffers[label, "cts"] + buffers[label, "route"]):
        print(f"{label:34} {0:5d}")
        continue
    print(f"{label:34} {len(members[label]):5d} {buffers[label, 'cts']:5d} {buffers[label, 'route']:5d} "
          f"{worst('with', 'FF', label):8.1f} {worst('without', 'FF', label):8.1f} {failing('without', 'FF', label):4d} "
          f"{worst('without_padded', 'FF', label):8.1f} {failing('without_padded', 'FF', label):4d} "
          f"{worst('without', 'SS', label):8.1f} {failing('without', 'SS', label):4d}")
print()

# Clock arrival at FF on the worst path of each interface once the buffers
# are out, and the spread of both latencies over the interface's ends
header = (f"{'Interface':34} {'Launch':>7} {'Capture':>8} {'Check':>6} {'With':>6} {'W/o':>6} "
          f"{'Launch range':>14} {'Capture range':>14}")
print(header)
print("-" * len(header))
for label in labels:
    if not members[label]:
        continue
    end = min(members[label], key=lambda end: slack("without", "FF", end))
    row = reports["without", "FF"][end]
    launches = [float(reports["with", "FF"][end]["launch_latency_ps"]) for end in members[label]]
    captures = [float(reports["with", "FF"][end]["capture_latency_ps"]) for end in members[label]]
    print(f"{label:34} {float(row['launch_latency_ps']):7.1f} {float(row['capture_latency_ps']):8.1f} "
          f"{float(row['check_ps']):6.1f} {slack('with', 'FF', end):6.1f} {slack('without', 'FF', end):6.1f} "
          f"{min(launches):6.1f}-{max(launches):6.1f} {min(captures):6.1f}-{max(captures):6.1f}")
    print(f"  {row['start']} -> {end}")
print()

# Ends below the flow's repair target once the buffers are out
print("Ends below 14 ps without the buffers, FF, inputs padded as the flow does")
for label in labels:
    if members[label]:
        print(f"  {label:34} {failing('without_padded', 'FF', label, 14.0):5d} of {len(members[label])}")
print()

# Check of the edited netlist against the run with the buffers, on ends
# whose worst path starts at the same pin in both: the slack with the
# buffers less their delay on that path
differences = []
for end, row in ends.items():
    other = reports["without", "FF"][end]
    if row["start"] == other["start"] and int(row["hold_buffers"]):
        estimate = float(row["slack_ps"]) - float(row["hold_delay_ps"])
        differences.append(float(other["slack_ps"]) - estimate)
if not differences:
    fail("no end to compare the two ways of taking the buffers out")
differences.sort()
tail = len(differences) // 20
print(f"Edited netlist less slack with buffers less their delay, FF, {len(differences)} ends: "
      f"median {statistics.median(differences):.1f}, 5% {differences[tail]:.1f}, 95% {differences[-tail - 1]:.1f}, "
      f"range {differences[0]:.1f} to {differences[-1]:.1f}")
print()
print("Slack in ps. With and w/o: sign-off's constraints. Padded: the clk_core data and chain inputs 20 ps early.")
print("Launch and capture are clock latencies at FF, early and late; a tile's own tree lies beyond its pin.")
