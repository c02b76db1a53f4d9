#!/usr/bin/env python3
# ============================================================================
# power_activity.py: clock gating, clock and hold buffer activity
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="sign-off run folder of the top")
parser.add_argument("--work", type=Path, help="folder for the clock walk's table (default: a new temporary folder)")
parser.add_argument("--out", type=Path, help="file to write the report to as well")
arguments = parser.parse_args()


def fail(message):
    print(f"power_activity: {message}", file=sys.stderr)
    sys.exit(1)


run = arguments.run
table_path = run / "power" / "instances.tsv"
activity_path = run / "activity" / "activity.tcl"
report_path = run / "report.json"
odb_path = run / "layout" / "final.odb"
for path in (table_path, activity_path, report_path, odb_path):
    if not path.is_file():
        fail(f"{path} is missing")

REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
CLOCK_NAMED = re.compile(r"^(clock_|clkbuf_|sram_clock)")

# ============================================================================
# Per-instance power, mW
# ============================================================================

power = {}
cell_of = {}
lines = table_path.read_text().splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{table_path}: unknown header")
for number, line in enumerate(lines[1:], 2):
    words = line.split("\t")
    if len(words) != 6:
        fail(f"{table_path}:{number}: can't read '{line}'")
    try:
        values = [float(word) * 1000.0 for word in words[2:]]
    except ValueError:
        fail(f"{table_path}:{number}: no number in '{line}'")
    if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
        fail(f"{table_path}:{number}: internal, switching and leakage don't add up to the total")
    power[words[0]] = values[:3]
    cell_of[words[0]] = words[1]

figures = json.loads(report_path.read_text()).get("figures", {})
for key, at in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2)):
    if key not in figures:
        fail(f"{report_path} has no {key} figure")
    summed = sum(values[at] for values in power.values())
    if abs(summed - figures[key]) > 0.001 * figures[key] + 0.001:
        fail(f"{table_path} adds up to {summed:.4f} mW of {key}, the run's figure is {figures[key]:.4f} mW")

# ============================================================================
# Pin activity over the workload window
# ============================================================================

# The file ends with the loop that applies the values. A file without it was
# cut short and is refused, whatever its last line.
SETTING = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
activity = {}
closing = None
activity_lines = activity_path.read_text().splitlines()
for number, line in enumerate(activity_lines, 1):
    found = SETTING.match(line)
    if found:
        try:
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
        except ValueError:
            fail(f"{activity_path}:{number}: no number in '{line}'")
        continue
    if line.startswith("foreach {objects setter}") and "set_power_pin_activity" in line:
        closing = number
        break
    fail(f"{activity_path}:{number}: can't read '{line}'")
if closing is None:
    fail(f"{activity_path} ends at line {len(activity_lines)} without the loop that applies it (cut short?)")
if len(activity_lines) - closing != 5 or activity_lines[-1] != "}":
    fail(f"{activity_path}:{closing}: the loop that applies the values is not the file's last 6 lines")


def pin_activity(instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"{activity_path} has no activity for {key}")
    return activity[key]


# ============================================================================
# Clock walk on the layout
# ============================================================================

work = (arguments.work or Path(tempfile.mkdtemp(prefix="power_activity."))).resolve()
work.mkdir(parents=True, exist_ok=True)
roots_path = work / "clock_roots.tsv"
helper = Path(__file__).resolve().with_name("clock_roots.tcl")
environment = dict(os.environ, ODB=str(odb_path.resolve()), OUT=str(roots_path))
try:
    walk = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(helper)],
                          cwd=work, env=environment, capture_output=True, text=True, timeout=900)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"the clock walk did not run: {error}")
(work / "clock_roots.log").write_text(walk.stdout + walk.stderr)
if walk.returncode != 0 or not roots_path.is_file():
    fail(f"the clock walk failed (exit {walk.returncode}), see {work / 'clock_roots.log'}")

registers = {}
gates = {}
macro_pins = []
hold_outputs = collections.defaultdict(list)
clock_cells = set()
hold_count = None
for number, line in enumerate(roots_path.read_text().splitlines(), 1):
    words = line.split("\t")
    kind = words[0]
    if kind in ("register", "gate", "macro") and len(words) == 6:
        _, name, cell, pin, gate, root = words
        record = {"cell": cell, "pin": pin, "gate": None if gate == "-" else gate, "root": root}
        if kind == "register":
            registers[name] = record
        elif kind == "gate":
            gates[name] = record
        else:
            macro_pins.append(dict(record, name=name))
    elif kind == "output" and len(words) == 4:
        hold_outputs[words[1]].append(words[3])
    elif kind == "clock_cell" and len(words) == 3:
        clock_cells.add(words[1])
    elif kind == "end" and len(words) == 2 and words[1].isdigit():
        hold_count = int(words[1])
    else:
        fail(f"{roots_path}:{number}: can't read '{line}'")
if hold_count is None:
    fail(f"{roots_path} has no end line")

# The walk and the power table must name the same cells.
listed_registers = {name for name, cell in cell_of.items() if REGISTER.match(cell)}
if listed_registers != set(registers):
    fail(f"{len(listed_registers)} registers in {table_path}, {len(registers)} in the layout, "
         f"{len(listed_registers ^ set(registers))} in one only")
listed_gates = {name for name, cell in cell_of.items() if GATE.match(cell)}
if listed_gates != set(gates):
    fail(f"{len(listed_gates)} clock gates in {table_path}, {len(gates)} in the layout")
for name in clock_cells | set(hold_outputs):
    if name not in power:
        fail(f"{name} is in the layout and not in {table_path}")
listed_holds = {name for name in cell_of if name.startswith("hold")}
if len(listed_holds) != hold_count or set(hold_outputs) != listed_holds:
    fail(f"{len(listed_holds)} hold buffers in {table_path}, {hold_count} in the layout "
         f"({len(hold_outputs)} with an output)")


def add(names):
    sums = [0.0, 0.0, 0.0]
    for name in names:
        for at in range(3):
            sums[at] += power[name][at]
    return sums


def row(label, count, sums, width):
    return f"{label:{width}}  {count:7d}  {sums[0]:8.3f}  {sums[1]:9.3f}  {sums[2]:7.4f}  {sum(sums):8.3f}"


def rule_of(width, extra=""):
    return "=" * width + "  =======  ========  =========  =======  ========" + extra


def head_of(label, width, extra=""):
    return f"{label:{width}}  Cells    Internal  Switching  Leakage  Total   " + extra


out = [f".. Generated by scripts/power_activity.py from the sign-off run {run.name}; not edited by hand.", ""]
title = f"Clock and activity power of {run.name}"
out += [title, "=" * len(title), ""]
out.append(f"Figures are from the sign-off run {run.name} (power/instances.tsv, activity/activity.tcl) "
           f"in mW, with the clock paths walked on its own layout (layout/final.odb). "
           f"Toggle rates are transitions per second, two to a clock cycle.")
out.append("")

# ============================================================================
# 1. Clock gating
# ============================================================================

gated = sorted(name for name, record in registers.items() if record["gate"])
free = sorted(name for name, record in registers.items() if not record["gate"])
if len(gated) + len(free) != len(registers):
    fail(f"{len(gated)} gated and {len(free)} free registers, {len(registers)} in all")

out += ["1. Clock gating", "---------------", ""]
out.append(f"Of the {len(registers)} registers (DFF, SDF) at this level, {len(gated)} sit behind a clock gate "
           f"and {len(free)} hang on a free clock. A register's clock pin is walked back through buffers "
           f"and inverters to the first clock gate (ICG) or the clock's root. Their power is split below.")
out.append("")
width = 24
out += [rule_of(width), head_of("Registers", width), rule_of(width)]
out.append(row("behind a clock gate", len(gated), add(gated), width))
out.append(row("on a free clock", len(free), add(free), width))
out.append(row("all", len(registers), add(registers), width))
out += [rule_of(width), ""]

by_root = collections.Counter((record["root"], record["gate"] or "-") for record in registers.values())
out.append("The registers count as follows by clock root and gate.")
out.append("")
rule = "=" * 20 + "  " + "=" * 28 + "  ========="
out += [rule, f"{'Clock root':20}  {'Gate':28}  Registers", rule]
for (root, gate), count in sorted(by_root.items()):
    out.append(f"{root:20}  {gate:28}  {count:9d}")
out += [rule, ""]

behind = collections.defaultdict(lambda: {"registers": 0, "macros": []})
for record in registers.values():
    if record["gate"]:
        behind[record["gate"]]["registers"] += 1
for record in macro_pins:
    if record["gate"]:
        behind[record["gate"]]["macros"].append(f"{record['name']}.{record['pin']}")
for name in behind:
    if name not in gates:
        fail(f"{name} gates a clock and is no clock gate of the layout")


def group_of_gate(name):
    found = re.match(r"^(.*?)\.u_cell$", name)
    stem = found[1] if found else name
    return re.sub(r"\[\d+\]", "[*]", stem) if stem.endswith("u_icg") else "others"


groups = collections.defaultdict(list)
for name in gates:
    groups[group_of_gate(name)].append(name)
out.append(f"Every clock gate is listed with what it clocks and the static probability of its enable (ENA) "
           f"in the workload, whose complement is the share of time the gate is closed. "
           f"The {len(gates)} gates fall into {len(groups)} group(s).")
out.append("")
rule = "=" * 24 + "  " + "=" * 14 + "  =========  " + "=" * 20 + "  ======  ====="
out += [rule, f"{'Gate':24}  {'Clock root':14}  Registers  {'Macro clock pins':20}  ENA     Idle", rule]
for group in sorted(groups):
    for name in sorted(groups[group], key=lambda text: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", text)]):
        enable = pin_activity(name, "ENA")[1]
        macros = ", ".join(behind[name]["macros"]) or "-"
        label = name.removesuffix(".u_cell")
        out.append(f"{label:24}  {gates[name]['root']:14}  {behind[name]['registers']:9d}  {macros:20}  "
                   f"{enable:6.4f}  {100 * (1 - enable):4.1f}%")
out += [rule, ""]

blocks = sorted({record["cell"] for record in macro_pins if record["gate"]})
if blocks:
    out.append(f"The registers inside the blocks behind the gates ({', '.join(blocks)}) are not part of this "
               f"run's netlist and are not counted.")
    out.append("")
for group, names in sorted(groups.items()):
    enables = [pin_activity(name, "ENA")[1] for name in names]
    count = sum(behind[name]["registers"] for name in names)
    macros = sum(len(behind[name]["macros"]) for name in names)
    out.append(f"Group {group}: {len(names)} gates, {count} registers and {macros} macro clock pins behind them, "
               f"ENA probability {min(enables):.4f} to {max(enables):.4f} "
               f"(idle {100 * (1 - sum(enables) / len(enables)):.1f}% on average).")
out.append("")

# ============================================================================
# 2. Clock network power
# ============================================================================

KINDS = (("spine and taps (clock_*)", lambda name, cell: name.startswith("clock_")),
         ("tree buffers (clkbuf_*)", lambda name, cell: name.startswith("clkbuf_")),
         ("clock gates (ICG*)", lambda name, cell: GATE.match(cell) is not None),
         ("SRAM clock buffers (sram_clock*)", lambda name, cell: name.startswith("sram_clock")),
         ("other clock cells", lambda name, cell: True))
kinds = collections.defaultdict(list)
for name in clock_cells:
    for label, test in KINDS:
        if test(name, cell_of[name]):
            kinds[label].append(name)
            break
if sum(len(names) for names in kinds.values()) != len(clock_cells):
    fail("the clock cells' kinds don't add up to the clock cells")
clock_sums = add(clock_cells)
if "clock_power_mw" not in figures:
    fail(f"{report_path} has no clock_power_mw figure")
if abs(sum(clock_sums) - figures["clock_power_mw"]) > 0.005 * figures["clock_power_mw"] + 0.001:
    fail(f"the clock cells found add up to {sum(clock_sums):.4f} mW, the run's clock power is "
         f"{figures['clock_power_mw']:.4f} mW")
astray = sorted(name for name in cell_of if CLOCK_NAMED.match(name) and name not in clock_cells)

out += ["2. Clock network power", "----------------------", ""]
out.append(f"The clock network holds the {len(clock_cells)} cells that the walk passed from every register, "
           f"clock gate and macro clock pin. Its power is {sum(clock_sums):.3f} mW, against the run's clock "
           f"power figure of {figures['clock_power_mw']:.3f} mW.")
out.append("")
width = 32
out += [rule_of(width), head_of("Kind", width), rule_of(width)]
for label, _ in KINDS:
    out.append(row(label, len(kinds[label]), add(kinds[label]), width))
out.append(row("all", len(clock_cells), clock_sums, width))
out += [rule_of(width), ""]
if astray:
    out.append(f"{len(astray)} cells named as clock cells lie on no clock path "
               f"({add(astray)[0] + add(astray)[1] + add(astray)[2]:.3f} mW), for example {astray[0]}.")
else:
    out.append("Every cell named clock_*, clkbuf_* or sram_clock* lies on a clock path.")
out.append("")

# ============================================================================
# 3. SRAM enables
# ============================================================================

macros = sorted(name for name, cell in cell_of.items() if re.match(r"^u_sram_\d+\.u_macro$", name))
if not macros:
    fail(f"{table_path} has no u_sram_N.u_macro")
sram_clocks = {record["name"]: record for record in macro_pins if record["name"] in macros and record["pin"] == "clk"}
if set(sram_clocks) != set(macros):
    fail(f"{len(macros)} SRAM macros, {len(sram_clocks)} with a clk pin on a clock path")

out += ["3. SRAM enables", "---------------", ""]
out.append("Every SRAM macro is listed with the static probability of its chip and write enables and the "
           "toggle rate of its clock in the workload, and its power.")
out.append("")
rule = "================  ======  ======  ========  " + "=" * 20 + "  ========  =========  =======  ========"
out += [rule, f"{'Macro':16}  ce_in   we_in   clk M/s   {'Clock gate':20}  Internal  Switching  Leakage  Total",
        rule]
idle_macros = 0
stopped_macros = 0
for name in macros:
    chip_enable = pin_activity(name, "ce_in")
    write_enable = pin_activity(name, "we_in")
    clock = pin_activity(name, "clk")
    sums = power[name]
    if chip_enable == (0.0, 0.0) and clock[0] > 0:
        idle_macros += 1
    elif chip_enable == (0.0, 0.0):
        stopped_macros += 1
    gate = sram_clocks[name]["gate"] or "-"
    out.append(f"{name:16}  {chip_enable[1]:6.4f}  {write_enable[1]:6.4f}  {clock[0] / 1e6:8.1f}  {gate:20}  "
               f"{sums[0]:8.3f}  {sums[1]:9.3f}  {sums[2]:7.4f}  {sum(sums):8.3f}")
sram_sums = add(macros)
out.append(f"{'all':16}  {'':6}  {'':6}  {'':8}  {'':20}  {sram_sums[0]:8.3f}  {sram_sums[1]:9.3f}  "
           f"{sram_sums[2]:7.4f}  {sum(sram_sums):8.3f}")
out += [rule, ""]
if idle_macros == len(macros):
    out.append(f"ce_in is 0 all through the workload window on all {len(macros)} macros while their clocks "
               f"toggle, so none is accessed, and their {sum(sram_sums):.3f} mW is spent on clock edges and "
               f"leakage alone.")
elif idle_macros:
    out.append(f"ce_in is 0 all through the workload window on {idle_macros} of the {len(macros)} macros "
               f"while their clocks toggle.")
if stopped_macros:
    out.append(f"ce_in is 0 all through the workload window on {stopped_macros} of the {len(macros)} macros, "
               f"whose clocks do not toggle there, so they take leakage alone.")
if not idle_macros and not stopped_macros:
    out.append("Every macro is enabled for part of the workload window.")
out.append("")

# ============================================================================
# 4. Hold buffers
# ============================================================================

rates = {}
for name, pins in hold_outputs.items():
    if len(pins) != 1:
        fail(f"hold buffer {name} has {len(pins)} outputs")
    rates[name] = pin_activity(name, pins[0])[0]
toggling = sorted(name for name, rate in rates.items() if rate > 0)
quiet = sorted(name for name, rate in rates.items() if rate == 0)
if len(toggling) + len(quiet) != hold_count:
    fail(f"{len(toggling)} toggling and {len(quiet)} quiet hold buffers, {hold_count} in all")

out += ["4. Hold buffers", "---------------", ""]
mean = sum(rates[name] for name in toggling) / len(toggling) if toggling else 0.0
out.append(f"The layout holds {hold_count} hold buffers (hold*). {len(toggling)} of them have an output "
           f"that toggles in the workload, at {mean / 1e6:.2f} M/s on average, and {len(quiet)} never toggle.")
out.append("")
width = 24
rule = rule_of(width, "  ========")
out += [rule, head_of("Hold buffers", width, "  Mean M/s"), rule]
for label, names in (("output toggles", toggling), ("output never toggles", quiet), ("all", sorted(rates))):
    average = sum(rates[name] for name in names) / len(names) if names else 0.0
    out.append(row(label, len(names), add(names), width) + f"  {average / 1e6:8.3f}")
out += [rule]

text = "\n".join(out)
print(text)
if arguments.out:
    arguments.out.write_text(text + "\n")
