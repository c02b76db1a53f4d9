#!/usr/bin/env python3
# ============================================================================
# plant.py: deliberate test bugs in built netlists and layouts
# ============================================================================

# Deliberate test bug: each command damages one built file in place, so that
# an own check can be seen to fail on it. Run it only in a scratch copy of
# the build.

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip().lstrip("\\"), pins


def find(text, name):
    for match, master, instance, pins in instances(text):
        if instance == name:
            return match, master, pins
    sys.exit(f"plant: no instance {name}")


def connect(text, match, pin, net):
    """Text with one pin of the matched instance moved to another net."""
    body = match.group(0)
    if net.startswith("\\"):
        net += " "
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"plant: pin {pin} found {count} times in {match.group(2).strip()}")
    return text[:match.start()] + changed + text[match.end():]


# ============================================================================
# Netlist faults
# ============================================================================

def clamp_bypass(text, clamp):
    """One load of a clamp's output is moved to the tile output ahead of it."""
    match, _, pins = find(text, clamp)
    tile_net, clamped_net = pins["A"], pins["Y"]
    for other, master, name, other_pins in instances(text):
        if name == clamp:
            continue
        for pin, net in other_pins.items():
            if net == clamped_net and pin not in ("Y", "QN", "Q"):
                print(f"plant: {name}/{pin} moved from {clamped_net} to the tile output {tile_net}")
                return connect(text, other, pin, tile_net)
    sys.exit(f"plant: {clamped_net} has no load")


def clamp_open(text, clamp):
    """A clamp's enable pin tied high, so it passes the tile output always."""
    match, _, pins = find(text, clamp)
    print(f"plant: {clamp}/B moved from {pins['B']} to 1'b1")
    return connect(text, match, "B", "1'b1")


def register_unclamped(text, register, clamp):
    """A top register's data input moved onto the tile output ahead of a clamp."""
    tile_net = find(text, clamp)[2]["A"]
    match, _, pins = find(text, register)
    print(f"plant: {register}/D moved from {pins['D']} to the tile output {tile_net}")
    return connect(text, match, "D", tile_net)


def scan_flops(text):
    flops = {}
    for match, master, name, pins in instances(text):
        if master.startswith("SDFH") and "SI" in pins and "QN" in pins:
            flops[name] = (match, pins)
    return flops


def chain_break(text, prefix):
    """The scan input of the first flop under prefix tied low."""
    for name, (match, pins) in sorted(scan_flops(text).items()):
        if name.startswith(prefix) and not pins["SI"].startswith("1'b"):
            print(f"plant: {name}/SI moved from {pins['SI']} to 1'b0")
            return connect(text, match, "SI", "1'b0")
    sys.exit(f"plant: no scan flop under {prefix}")


def chain_reorder(text, prefix):
    """Two neighbouring flops of one chain swapped: F1 F2 F3 F4 becomes F1 F3 F2 F4."""
    flops = scan_flops(text)
    by_input = {pins["SI"]: name for name, (match, pins) in flops.items()}
    for first in sorted(flops):
        if not first.startswith(prefix):
            continue
        second = by_input.get(flops[first][1]["QN"])
        third = second and by_input.get(flops[second][1]["QN"])
        fourth = third and by_input.get(flops[third][1]["QN"])
        if not fourth or len({first, second, third, fourth}) != 4:
            continue
        after_first = flops[first][1]["QN"]
        after_second = flops[second][1]["QN"]
        after_third = flops[third][1]["QN"]
        print(f"plant: {second} and {third} swapped between {first} and {fourth}")
        for name, net in ((third, after_first), (second, after_third), (fourth, after_second)):
            match = find(text, name)[0]
            text = connect(text, match, "SI", net)
        return text
    sys.exit(f"plant: no four flops in a row under {prefix}")


def cells_slower(text, faster, slower):
    """Every cell of one flavour swapped for its slower twin."""
    changed, count = re.subn(r"(_ASAP7_75t_)" + faster + r"\b", r"\g<1>" + slower, text)
    print(f"plant: {count} cells from {faster} to {slower}")
    if not count:
        sys.exit("plant: no cell swapped")
    return changed


# ============================================================================
# Layout faults
# ============================================================================

def tile_move(text, tile, dx_um, dy_um):
    """One tile instance moved in the DEF, its wiring left as it was."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
    pattern = re.compile(r"^(\s*- " + re.escape(tile) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no placed instance {tile}")
    x = int(match.group(2)) + round(dx_um * units)
    y = int(match.group(3)) + round(dy_um * units)
    print(f"plant: {tile} moved by ({dx_um}, {dy_um}) um to ({x / units}, {y / units})")
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def cell_resize(text, cell, master):
    """One placed cell given another master in the DEF, its wiring left as it was."""
    pattern = re.compile(r"^(\s*- " + re.escape(cell) + r" )(\S+)( \+ (?:FIXED|PLACED) )", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no placed instance {cell}")
    print(f"plant: {cell} changed from {match.group(2)} to {master}")
    return text[:match.start()] + f"{match.group(1)}{master}{match.group(3)}" + text[match.end():]


def wire_move(text, net, dx_um):
    """The first routed point of one net moved along x in the DEF."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
    nets = text.index("\nNETS ")
    start = re.compile(r"^\s*- " + re.escape(net) + r" ", re.MULTILINE).search(text, nets)
    if not start:
        sys.exit(f"plant: no net {net}")
    point = re.compile(r"\+ ROUTED \S+ \( (-?\d+) ").search(text, start.end())
    if not point or text.find(";", start.end()) < point.start():
        sys.exit(f"plant: net {net} has no wiring")
    x = int(point.group(1)) + round(dx_um * units)
    print(f"plant: the first routed point of {net} moved by {dx_um} um")
    return text[:point.start(1)] + str(x) + text[point.end(1):]


def pin_move(text, pin, dx_um, dy_um):
    """The first shape of one pin moved in the LEF, its other shapes left as they were."""
    start = re.compile(r"^\s*PIN " + re.escape(pin) + r"\s*$", re.MULTILINE).search(text)
    if not start:
        sys.exit(f"plant: no pin {pin}")
    end = re.compile(r"^\s*END " + re.escape(pin) + r"\s*$", re.MULTILINE).search(text, start.end())
    rect = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
    match = rect.search(text, start.end(), end.start() if end else len(text))
    if not match:
        sys.exit(f"plant: pin {pin} has no RECT")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0 + dx_um:.3f} {y0 + dy_um:.3f} {x1 + dx_um:.3f} {y1 + dy_um:.3f} ;"
    print(f"plant: the first shape of {pin} moved by ({dx_um}, {dy_um}) um to {moved}")
    return text[:match.start()] + moved + text[match.end():]


# ============================================================================
# RTL faults
# ============================================================================

def gate_open(text):
    """The SRAM clock gate's enable tied high in the patched RTL copy."""
    changed, count = re.subn(r"\.enable(\s*)\(enable\)", r".enable\1(1'b1)", text)
    if count != 1:
        sys.exit(f"plant: the clock gate's enable found {count} times")
    print("plant: the SRAM clock gate's enable tied to 1")
    return changed


def pmic_guard_short(text):
    """The grade's PMIC guard set back to the base grade's 1,024 core cycles."""
    changed, count = re.subn(r"(localparam int PMIC_OFF_CYCLES = )1160;", r"\g<1>1024;", text)
    if count != 1:
        sys.exit(f"plant: PMIC_OFF_CYCLES of 1160 found {count} times")
    print("plant: PMIC_OFF_CYCLES set to 1024")
    return changed


# ============================================================================
# Testbench faults
# ============================================================================

def test_mode_untold(text):
    """The patched SRAM model's clock check no longer reads the block's test mode."""
    changed, count = re.subn(r"dtc_top\.test_mode !== 1'b1", "1'b1", text)
    if count != 1:
        sys.exit(f"plant: the SRAM model's test mode read {count} times")
    print("plant: the SRAM models are not told of test mode")
    return changed


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["clamp-bypass", "clamp-open", "register-unclamped", "chain-break",
                                      "chain-reorder", "cells-slower", "tile-move", "cell-resize", "wire-move",
                                      "pin-move", "gate-open", "pmic-guard-short", "test-mode-untold"])
parser.add_argument("file")
parser.add_argument("--instance", default="")
parser.add_argument("--clamp", default="")
parser.add_argument("--master", default="")
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
arguments = parser.parse_args()

with open(arguments.file) as source:
    content = source.read()

if arguments.fault == "clamp-bypass":
    content = clamp_bypass(content, arguments.instance)
elif arguments.fault == "clamp-open":
    content = clamp_open(content, arguments.instance)
elif arguments.fault == "register-unclamped":
    content = register_unclamped(content, arguments.instance, arguments.clamp)
elif arguments.fault == "chain-break":
    content = chain_break(content, arguments.instance)
elif arguments.fault == "chain-reorder":
    content = chain_reorder(content, arguments.instance)
elif arguments.fault == "cells-slower":
    content = cells_slower(content, "L", "R")
elif arguments.fault == "cell-resize":
    content = cell_resize(content, arguments.instance, arguments.master)
elif arguments.fault == "wire-move":
    content = wire_move(content, arguments.instance, arguments.dx)
elif arguments.fault == "pin-move":
    content = pin_move(content, arguments.instance, arguments.dx, arguments.dy)
elif arguments.fault == "gate-open":
    content = gate_open(content)
elif arguments.fault == "pmic-guard-short":
    content = pmic_guard_short(content)
elif arguments.fault == "test-mode-untold":
    content = test_mode_untold(content)
else:
    content = tile_move(content, arguments.instance, arguments.dx, arguments.dy)

# A new file in place of the old, so that a linked copy keeps the original
with open(arguments.file + ".new", "w") as target:
    target.write(content)
os.replace(arguments.file + ".new", arguments.file)
