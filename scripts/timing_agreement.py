#!/usr/bin/env python3
# ============================================================================
# timing_agreement.py: flow against sign-off slack on sign-off's worst paths
# ============================================================================

"""Two steps around the flow's own timing session.

paths: from a sign-off run folder, the N worst setup paths at the slow
corner and the N worst hold paths at the fast one, in each mode, with
their startpoints and sign-off's slack.

table: the flow's slack beside sign-off's on each of those paths, as a
reStructuredText table, and the spread of the difference in each group.
"""

import argparse
import statistics
import sys
from pathlib import Path

SIDES = {"max": ("setup", "SS"), "min": ("hold", "FF")}


def fail(message):
    print(f"timing_agreement: {message}", file=sys.stderr)
    sys.exit(1)


def signoff_paths(run, mode, corner, side):
    """(slack in ns, startpoint, endpoint) of every endpoint that the run timed."""
    facts = run / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        fail(f"{facts} is missing")
    found = []
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack" or words[1] != side:
            continue
        if len(words) != 7:
            fail(f"{facts}:{number}: can't read '{line}'")
        try:
            slack = float(words[4])
        except ValueError:
            fail(f"{facts}:{number}: no slack in '{line}'")
        found.append((slack, words[6], words[5]))
    if not found:
        fail(f"{facts} lists no {side} slack")
    return found


def paths(arguments):
    lines = ["# mode\tcorner\tside\tstartpoint\tendpoint\tsignoff_ns"]
    for mode in arguments.modes:
        for side, (_, corner) in SIDES.items():
            worst = sorted(signoff_paths(arguments.run, mode, corner, side))[: arguments.count]
            if len(worst) < arguments.count:
                fail(f"{mode} {corner} has {len(worst)} {side} paths, fewer than {arguments.count}")
            lines += [f"{mode}\t{corner}\t{side}\t{start}\t{end}\t{slack:.6f}" for slack, start, end in worst]
    arguments.out.write_text("\n".join(lines) + "\n")


def read_flow(files):
    rows = []
    for file in files:
        for number, line in enumerate(file.read_text().splitlines(), 1):
            words = line.split("\t")
            if len(words) != 7:
                fail(f"{file}:{number}: can't read '{line}'")
            mode, corner, side, start, end, signoff_ns, flow_ps = words
            try:
                rows.append((mode, corner, side, start, end, float(signoff_ns) * 1000.0, float(flow_ps)))
            except ValueError:
                fail(f"{file}:{number}: no slack in '{line}'")
    return rows


def table(arguments):
    rows = read_flow(arguments.flow)
    expected = {line.split("\t")[4] + line.split("\t")[0] + line.split("\t")[2]
                for line in arguments.paths.read_text().splitlines() if line and not line.startswith("#")}
    got = {row[4] + row[0] + row[2] for row in rows}
    if expected != got:
        fail(f"the flow timed {len(got)} of the {len(expected)} listed paths")

    out = [arguments.title, "=" * len(arguments.title), "",
           "Slack in ps; the difference is the flow's less sign-off's, so a positive one is optimistic.", ""]
    summary = []
    for mode in dict.fromkeys(row[0] for row in rows):
        for side, (check, corner) in SIDES.items():
            group = [row for row in rows if row[0] == mode and row[2] == side]
            if not group:
                fail(f"no {check} path of mode {mode}")
            diffs = [row[6] - row[5] for row in group]
            summary.append((mode, check, corner, len(group), min(diffs), statistics.mean(diffs), max(diffs),
                            min(row[5] for row in group)))
            width = max(len(row[4]) for row in group)
            out += [f"{mode}, {check} at {corner}", "-" * len(f"{mode}, {check} at {corner}"), ""]
            rule = f"{'=' * width} ======== ======== ========"
            out += [rule, f"{'Endpoint':{width}} Sign-off Flow     Diff", rule]
            out += [f"{row[4]:{width}} {row[5]:8.1f} {row[6]:8.1f} {row[6] - row[5]:+8.1f}" for row in group]
            out += [rule, ""]
    out += ["Spread", "------", "",
            "====== ====== ====== ===== ======== ======== ======== ==============",
            "Mode   Check  Corner Paths Diff min Diff mean Diff max Worst sign-off",
            "====== ====== ====== ===== ======== ======== ======== =============="]
    out += [f"{mode:6} {check:6} {corner:6} {count:5d} {low:+8.1f} {mean:+8.1f} {high:+8.1f} {worst:14.1f}"
            for mode, check, corner, count, low, mean, high, worst in summary]
    out += ["====== ====== ====== ===== ======== ======== ======== ==============", ""]
    arguments.out.write_text("\n".join(out))
    print("\n".join(out[-(len(summary) + 5):]))


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("paths")
step.add_argument("--run", type=Path, required=True, help="sign-off run folder")
step.add_argument("--modes", nargs="+", required=True)
step.add_argument("--count", type=int, default=20)
step.add_argument("--out", type=Path, required=True)
step = steps.add_parser("table")
step.add_argument("--paths", type=Path, required=True)
step.add_argument("--flow", type=Path, nargs="+", required=True)
step.add_argument("--title", required=True)
step.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()
{"paths": paths, "table": table}[arguments.step](arguments)
