#!/usr/bin/env python3
# ============================================================================
# spread_table.py: flow sessions against sign-off, one row each
# ============================================================================

"""Reads what make flow-spread leaves for each session (NAME.txt with the
worst slack and endpoints, flow_NAME.tsv with the flow's slack on sign-off's
worst paths, ports_NAME.tsv with the slack at each output port) and the
sign-off run's own slack at those ports, and writes one reStructuredText
table of them."""

import argparse
import re
import statistics
import sys
from pathlib import Path

ORDERS = {"sdc_first": "before", "sdc_again": "before, again", "spef_first": "after"}
HOOKS = {"flow": "together", "single": "one by one", "none": "one by one"}
TIMERS = {"layout": "layout", "open": "open"}


def fail(message):
    print(f"spread_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    wns = {}
    for corner, setup, hold in re.findall(r"^(\w+)\s+setup_wns_ps\s+(\S+)\s+hold_wns_ps\s+(\S+)$", text, re.M):
        wns[corner] = (float(setup), float(hold))
    if "SS" not in wns:
        fail(f"{path} gives no setup slack at SS")
    block = re.search(r"^Worst 5 setup endpoints at SS\n((?:\s+\S+\s+\S+\s+\S+\n){5})", text, re.M)
    if not block:
        fail(f"{path} lists no five worst endpoints")
    worst = block.group(1).split("\n")[0].split()
    return wns, worst[1], worst[2]


def read_flow(path, count):
    if not path.is_file():
        fail(f"{path} is missing")
    diffs = {"max": [], "min": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 7:
            fail(f"{path}:{number}: can't read '{line}'")
        try:
            signoff_ps = float(words[5]) * 1000.0
            flow_ps = float(words[6])
        except ValueError:
            fail(f"{path}:{number}: no slack in '{line}'")
        diffs[words[2]].append(flow_ps - signoff_ps)
    if len(diffs["max"]) != count:
        fail(f"{path} has {len(diffs['max'])} setup paths, not {count}")
    return diffs


def read_signoff_ports(run):
    """{(corner, side, port): slack in ps} of the run's output checks."""
    found = {}
    for corner, side, kind in (("SS", "max", "output setup"), ("FF", "min", "output hold")):
        facts = run / "timing" / "func" / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"{facts} is missing")
        for line in facts.read_text().splitlines():
            words = line.split("\t")
            if words[0] == "slack" and words[1] == side and words[2] == kind:
                found[(corner, side, words[5])] = float(words[4]) * 1000.0
    if not found:
        fail(f"{run} lists no output port slack")
    return found


def read_ports(path, signoff):
    if not path.is_file():
        fail(f"{path} is missing")
    diffs = {"max": [], "min": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 4:
            fail(f"{path}:{number}: can't read '{line}'")
        key = tuple(words[:3])
        if key in signoff:
            diffs[words[1]].append(float(words[3]) - signoff[key])
    if not diffs["max"]:
        fail(f"{path} shares no output port with the sign-off run")
    return diffs


def spread(values):
    if not values:
        return "not timed"
    return f"{min(values):+.1f} / {statistics.mean(values):+.1f} / {max(values):+.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--paths", type=Path, required=True)
parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
parser.add_argument("--sessions", nargs="+", required=True, help="name:timer:order:corners:ports:hook")
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

listed = [line.split("\t") for line in arguments.paths.read_text().splitlines() if line and not line.startswith("#")]
setup_count = sum(1 for words in listed if words[2] == "max")
signoff_worst = min(float(words[5]) * 1000.0 for words in listed if words[2] == "max")

signoff_ports = read_signoff_ports(arguments.run)

heads = ["Session", "Timer", "SDC", "Corners", "Test ports", "Inputs", "WNS SS", "Worst endpoint",
         "Setup diff", "Hold diff", "Output setup diff", "Output hold diff"]
rows = []
for session in arguments.sessions:
    words = session.split(":")
    if len(words) != 6:
        fail(f"can't read the session '{session}'")
    name, timer, order, corners, ports, hook = words
    wns, start, end = read_report(arguments.folder / f"{name}.txt")
    diffs = read_flow(arguments.folder / f"flow_{name}.tsv", setup_count)
    outputs = read_ports(arguments.folder / f"ports_{name}.tsv", signoff_ports)
    rows.append([name, TIMERS[timer], ORDERS[order], corners.replace("+", ", "), ports, HOOKS[hook],
                 f"{wns['SS'][0]:.1f}", end.split("$")[0], spread(diffs["max"]), spread(diffs["min"]),
                 spread(outputs["max"]), spread(outputs["min"])])

widths = [max(len(row[at]) for row in [heads] + rows) for at in range(len(heads))]
rule = "  ".join("=" * width for width in widths)
line = lambda row: "  ".join(f"{word:{width}}" for word, width in zip(row, widths)).rstrip()
out = [f".. Generated by scripts/spread_table.py from {arguments.folder.name}/; not edited by hand.", "",
       f"Sign-off's worst setup slack at SS: {signoff_worst:.1f} ps. The differences are the flow's slack less "
       f"sign-off's on sign-off's {setup_count} worst setup paths at SS and hold paths at FF, and at every "
       "output port that both time, min / mean / max, in ps.", "", rule, line(heads), rule] + [line(row) for row in rows] + [rule, ""]
arguments.out.write_text("\n".join(out))
print("\n".join(out))
