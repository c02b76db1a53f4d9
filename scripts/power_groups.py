#!/usr/bin/env python3
# ============================================================================
# power_groups.py: a sign-off run's power by group and by unit
# ============================================================================

"""Sums the per-instance power that a sign-off run wrote (power/instances.tsv,
in watts) into groups: clock network, registers, combinational logic and
macros, each split into internal, switching and leakage power, then the
combinational logic by kind of cell and every group by unit. The total
must equal the run's power figure within its rounding, or the script fails.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="sign-off run folder")
parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                    help="power that the run adds to each instance of a macro, as its power.macro_mw gives it")
parser.add_argument("--block-mw", action="append", default=[], metavar="CELL=MW",
                    help="power of a hardened block from its own run, which the run adds to its figure")
parser.add_argument("--outside-mw", action="append", default=[], metavar="CELL=MW",
                    help="power of a hardened block from its own run, which the run leaves out of its figure")
parser.add_argument("--units", type=int, default=12, help="units listed, largest first")
parser.add_argument("--out", type=Path)
arguments = parser.parse_args()


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


# Hand-built and builder clock cells, clock gates
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_|sram_clock|iso_trunk|iso_leaf)|/clock_|\.u_icg\.|u_icg")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def group_of(name, cell):
    if cell.startswith(("dtc_tile", "fakeram")):
        return "macros"
    if cell.startswith("ICG") or CLOCK_NAME.search(name):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def kind_of(name, cell):
    """What put a combinational cell there: synthesis, or a repair of the flow."""
    for prefix, kind in (("hold", "hold buffers"), ("rebuffer", "setup buffers"), ("split", "setup buffers"),
                         ("load_slew", "slew buffers"), ("max_length", "slew buffers"), ("input", "port buffers"),
                         ("output", "port buffers"), ("remap", "setup remaps")):
        if name.startswith(prefix):
            return kind
    return "logic"


def unit_of(name):
    top = name.split("/")[0]
    match = re.match(r"([A-Za-z0-9_]+?)(?:\[|\.|$)", top)
    word = match[1] if match else top
    return word if word.startswith(("u_", "g_")) else "(top level)"


def cell_mw(entries, option):
    found = {}
    for entry in entries:
        cell, _, mw = entry.partition("=")
        try:
            found[cell] = float(mw)
        except ValueError:
            fail(f"{option} {entry}: no number")
    return found


macro_mw = cell_mw(arguments.macro_mw, "--macro-mw")
block_mw = cell_mw(arguments.block_mw, "--block-mw")
outside_mw = cell_mw(arguments.outside_mw, "--outside-mw")
if block_mw.keys() & outside_mw.keys():
    fail("a block is either in the run's figure or outside it")

table = arguments.run / "power" / "instances.tsv"
report = arguments.run / "report.json"
for path in (table, report):
    if not path.is_file():
        fail(f"{path} is missing")

sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
kinds = collections.defaultdict(lambda: [0.0, 0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
macro_count = collections.Counter()
lines = table.read_text().splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{table}: unknown header")
for number, line in enumerate(lines[1:], 2):
    words = line.split("\t")
    if len(words) != 6:
        fail(f"{table}:{number}: can't read '{line}'")
    name, cell = words[0], words[1]
    try:
        internal, switching, leakage, total = (float(word) * 1000.0 for word in words[2:])
    except ValueError:
        fail(f"{table}:{number}: no number in '{line}'")
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")) and internal + switching + leakage == 0:
        continue
    group = group_of(name, cell)
    if cell in macro_mw or cell in block_mw or cell in outside_mw:
        macro_count[cell] += 1
    for at, value in enumerate((internal, switching, leakage)):
        sums[group][at] += value
    if group == "combinational":
        kind = kinds[kind_of(name, cell)]
        kind[0] += total
        kind[1] += 1
    units[unit_of(name)][group] += total

# Macros to which the run adds power.macro_mw, and hardened blocks at the
# power of their own runs, which the run leaves out
for cell, count in macro_count.items():
    if cell in macro_mw:
        sums["macros (power.macro_mw)"][0] += macro_mw[cell] * count
    if cell in block_mw or cell in outside_mw:
        sums["blocks (own runs)"][0] += (block_mw.get(cell) or outside_mw[cell]) * count

figures = json.loads(report.read_text()).get("figures", {})
if "power_mw" not in figures:
    fail(f"{report} has no power_mw figure")
total = sum(sum(values) for values in sums.values())
outside = sum(outside_mw[cell] * count for cell, count in macro_count.items() if cell in outside_mw)
given = figures["power_mw"] + outside

out = [f".. Generated by scripts/power_groups.py from {arguments.run.name}/power/instances.tsv; not edited by hand.", ""]
out.append(f"Power of {arguments.run.name} by group, mW (instances.tsv; figure power_mw {figures['power_mw']:.3f})")
out.append("")
rule = "=========================  ========  =========  =======  =========  ======"
out += [rule, "Group                      Internal  Switching  Leakage  Total      Share", rule]
order = ["clock network", "registers", "combinational", "macros", "macros (power.macro_mw)", "blocks (own runs)"]
for group in order:
    if group not in sums:
        continue
    internal, switching, leakage = sums[group]
    whole = internal + switching + leakage
    out.append(f"{group:25}  {internal:8.3f}  {switching:9.3f}  {leakage:7.3f}  {whole:9.3f}  {100 * whole / total:5.1f}%")
internal, switching, leakage = (sum(values[at] for values in sums.values()) for at in range(3))
out += [f"{'total':25}  {internal:8.3f}  {switching:9.3f}  {leakage:7.3f}  {total:9.3f}", rule, ""]

out.append("Combinational logic by kind, mW")
out.append("")
rule = "===============  ========  ======="
out += [rule, "Kind             Total     Cells", rule]
for kind, (power, count) in sorted(kinds.items(), key=lambda item: -item[1][0]):
    out.append(f"{kind:15}  {power:8.3f}  {count:7d}")
out += [rule, ""]

out.append(f"Units, the {arguments.units} largest, mW")
out.append("")
rule = "====================  ========  ========  ========  ========  ========"
out += [rule, "Unit                  Clock     Register  Comb.     Macros    Total", rule]
for unit, groups in sorted(units.items(), key=lambda item: -sum(item[1].values()))[: arguments.units]:
    out.append(f"{unit:20}  {groups['clock network']:8.3f}  {groups['registers']:8.3f}  "
               f"{groups['combinational']:8.3f}  {groups['macros']:8.3f}  {sum(groups.values()):8.3f}")
out += [rule, ""]

text = "\n".join(out)
print(text)
if arguments.out:
    arguments.out.write_text(text + "\n")
if abs(total - given) > 0.01 * given + 0.01:
    fail(f"the groups add up to {total:.3f} mW, the run's figure and the blocks outside it to {given:.3f} mW")
