#!/usr/bin/env python3
# ============================================================================
# sram_clock_table.py: SRAM clock arrival and slack as a table
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["arrival_late_ps", "arrival_early_ps", "input_setup_ps", "input_hold_ps", "gate_enable_setup_ps"]


def fail(text):
    print(f"sram_clock_table: {text}")
    sys.exit(1)


def read(path, columns=COLUMNS):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if len(rows) != 6 or any(set(columns) - set(row) for row in rows):
        fail(f"{path} does not hold six macros with every column")
    return {row["macro"]: row for row in rows}


def rst_table(header, lines):
    widths = [max(len(header[i]), *(len(row[i]) for row in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), rule]
    text += ["  ".join(row[i].ljust(widths[i]) for i in range(len(header))) for row in lines]
    text.append(rule)
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--layout", help="one layout's table, without a comparison")
parser.add_argument("--before")
parser.add_argument("--after")
parser.add_argument("--limit-ps", type=float)
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

# ============================================================================
# One layout
# ============================================================================

# Clock arrival late at SS and early at FF, input slack at both corners,
# the read paths' setup and the gate's enable setup at SS
if arguments.layout:
    single = {corner: read(arguments.folder / f"{arguments.layout}_{corner}.tsv", COLUMNS + ["read_setup_ps"])
              for corner in ("SS", "FF")}
    lines = []
    for macro in sorted(single["SS"]):
        slow = single["SS"][macro]
        fast = single["FF"][macro]
        if slow["gate_enable_setup_ps"] == "-":
            fail(f"{macro} has no clock gate")
        lines.append([macro, slow["arrival_late_ps"], fast["arrival_early_ps"], fast["input_hold_ps"],
                      slow["input_hold_ps"], slow["input_setup_ps"], slow["read_setup_ps"],
                      slow["gate_enable_setup_ps"]])
    header = ["Macro", "Clock SS", "Clock FF", "Hold FF", "Hold SS", "Input setup SS", "Read setup SS",
              "Gate setup SS"]
    text = rst_table(header, lines)
    worst = {name: min(float(row[column]) for row in lines)
             for name, column in (("hold at FF", 3), ("read setup at SS", 6), ("gate enable setup at SS", 7))}
    summary = "Worst " + ", ".join(f"{name} {value:+.1f} ps" for name, value in worst.items()) + "."
    arguments.out.write_text("\n".join(text) + "\n\n" + summary + "\n")
    print(summary)
    sys.exit(1 if min(worst.values()) < 0 else 0)

if not (arguments.before and arguments.after and arguments.limit_ps is not None):
    fail("--before, --after and --limit-ps are needed without --layout")

# ============================================================================
# Two layouts
# ============================================================================

tables = {(layout, corner): read(arguments.folder / f"{layout}_{corner}.tsv")
          for layout in (arguments.before, arguments.after) for corner in ("SS", "FF")}

# Late arrival at SS and early at FF, as setup and hold see the macro's clock
lines = []
worst = 0.0
misses = []
for macro in sorted(tables[(arguments.before, "SS")]):
    row = [macro]
    for corner, column in (("SS", "arrival_late_ps"), ("FF", "arrival_early_ps")):
        before = float(tables[(arguments.before, corner)][macro][column])
        after = float(tables[(arguments.after, corner)][macro][column])
        shift = after - before
        worst = max(worst, abs(shift))
        if abs(shift) > arguments.limit_ps:
            misses.append(f"{macro} at {corner} {shift:+.1f} ps")
        row += [f"{before:.1f}", f"{after:.1f}", f"{shift:+.1f}"]
    for corner in ("FF", "SS"):
        row += [tables[(arguments.before, corner)][macro]["input_hold_ps"],
                tables[(arguments.after, corner)][macro]["input_hold_ps"]]
    row.append(tables[(arguments.after, "SS")][macro]["gate_enable_setup_ps"])
    lines.append(row)

header = ["Macro", "SS 1.1", "SS ECO", "Shift", "FF 1.1", "FF ECO", "Shift",
          "Hold FF 1.1", "Hold FF ECO", "Hold SS 1.1", "Hold SS ECO", "Gate setup SS"]
text = rst_table(header, lines)
verdict = "within" if not misses else "outside"
summary = (f"Largest shift of a macro's clock arrival: {worst:.1f} ps, {verdict} the {arguments.limit_ps:g} ps limit"
           + (f" ({', '.join(misses)})" if misses else "") + ".")
arguments.out.write_text("\n".join(text) + "\n\n" + summary + "\n")
print(summary)
sys.exit(1 if misses else 0)
