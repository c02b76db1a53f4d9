#!/usr/bin/env python3
# ============================================================================
# sram_clock_table.py: SRAM clock arrival of two layouts as a table
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["arrival_late_ps", "arrival_early_ps", "input_setup_ps", "input_hold_ps", "gate_enable_setup_ps"]


def fail(text):
    print(f"sram_clock_table: {text}")
    sys.exit(1)


def read(path):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if len(rows) != 6 or any(set(COLUMNS) - set(row) for row in rows):
        fail(f"{path} does not hold six macros with every column")
    return {row["macro"]: row for row in rows}


parser = argparse.ArgumentParser()
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--limit-ps", type=float, required=True)
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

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
widths = [max(len(header[i]), *(len(row[i]) for row in lines)) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
text = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), rule]
text += ["  ".join(row[i].ljust(widths[i]) for i in range(len(header))) for row in lines]
text.append(rule)
verdict = "within" if not misses else "outside"
summary = (f"Largest shift of a macro's clock arrival: {worst:.1f} ps, {verdict} the {arguments.limit_ps:g} ps limit"
           + (f" ({', '.join(misses)})" if misses else "") + ".")
arguments.out.write_text("\n".join(text) + "\n\n" + summary + "\n")
print(summary)
sys.exit(1 if misses else 0)
