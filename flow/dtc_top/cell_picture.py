# ============================================================================
# cell_picture.py: top cells by unit, hold buffers marked
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r cell_picture.py
#         -rd lefs="A.lef B.lef" -rd def_file=X.def -rd stage=5_4_eco
#         -rd stages="4_1_cts=A.def 5_3_route=B.def" -rd title="LINE|LINE"
#         -rd height=1600 -rd out=X.png -rd caption=X.txt
#         [-rd marks=REGEX -rd marks_label="TEXT"]
# The legend's text needs the application's fonts: under -zz, drawing it
# crashes KLayout.
import collections
import re
import sys

import pya


def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Units
# ============================================================================

# The netlist is flat, so only registers and kept cells carry their unit in
# their names. The first rule that matches a name or a master wins, and a
# hierarchical name falls back to its first level.
HOLD_NAME = re.compile(r"^hold\d+$")
RULES = [
    ("clock tree", re.compile(r"^(clock_|clkbuf_|sram_clock_)"), None),
    ("clock tree", None, re.compile(r"^ICG")),
    ("clamps", re.compile(r"^(g_lane\\\[\d+\\\]\.g_clamp|iso_)"), None),
    ("port buffers", re.compile(r"^(input|output)\d+$"), None),
    ("resets", re.compile(r"^u_(core|fab)_reset_sync\."), None),
]
INSERTED = re.compile(r"^(_\d+_|rebuffer\d+|remap\d+|load_slew\d+|max_length\d+|split\d+|wire\d+)$")

# Unit colours, in legend order. Black, blue, green and red are kept for
# the hold buffers of up to four stages.
UNIT_COLOURS = [
    ("u_egress",     0x8fd18a),
    ("u_compare",    0xf2b25c),
    ("u_coalesce",   0xc9a0dc),
    ("u_rect_queue", 0x7fd6d0),
    ("u_frame_ctrl", 0xe8d44d),
    ("u_cdc",        0xf59fb8),
    ("u_ahb_regs",   0xa8bfe8),
    ("u_bist",       0xb5895f),
    ("u_power_seq",  0x2e8b57),
    ("resets",       0x9e9e3a),
    ("clamps",       0x57b3e6),
    ("clock tree",   0xff8c00),
    ("port buffers", 0x8a8a8a),
]
SPARE_COLOURS = [0xd4c4a8, 0x9ccf4f, 0xcf7fa8, 0x77a0a0]
UNASSIGNED = ("unassigned", 0xd0d0d0)
HOLD_COLOURS = [0x000000, 0x1f3fff, 0x00a000, 0xe01010]
TILE_COLOUR = 0xe4e4e4
SRAM_COLOUR = 0xbdbdbd
OUTLINE_COLOUR = 0x404040

# Nets wider than this, clock nets and scan pins carry no unit, and port
# buffers and clock cells pass theirs on only once the units have spread
FANOUT_LIMIT = 40
NOT_SPREAD = {"port buffers", "clock tree"}
SKIPPED_PINS = {"CLK", "SE", "SI"}

# ============================================================================
# LEF
# ============================================================================

Macro = collections.namedtuple("Macro", "width height kind outputs")


def read_lefs(files):
    macros = {}
    for path in files:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"width": 0.0, "height": 0.0, "kind": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["kind"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return {name: Macro(**fields) for name, fields in macros.items()}


# ============================================================================
# DEF
# ============================================================================

Instance = collections.namedtuple("Instance", "master x y orient")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, with_nets=True):
    units = 1000
    die = None
    instances = {}
    nets = []
    section = None
    ended = set()
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                if not with_nets:
                    break
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                ended.add(words[1])
                section = None
            elif section == "components" and words[0] == "-":
                statement = [line]
                while not statement[-1].rstrip().endswith(";"):
                    statement.append(next(lines))
                statement = " ".join(statement)
                parts = statement.split()
                found = PLACEMENT.search(statement)
                if found:
                    instances[parts[1]] = Instance(parts[2], int(found[1]) / units, int(found[2]) / units, found[3])
                else:
                    instances[parts[1]] = Instance(parts[2], None, None, None)
            elif section == "nets" and words[0] == "-":
                # Pins come before the first '+', and the wires after it are
                # skipped up to the end of the statement.
                head = [line]
                while "+" not in head[-1] and not head[-1].rstrip().endswith(";"):
                    head.append(next(lines))
                text = " ".join(head)
                pins_text = text.split(" + ")[0]
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                nets.append((words[1], PIN.findall(pins_text), use[1] if use else "SIGNAL"))
                while not head[-1].rstrip().endswith(";"):
                    head = [next(lines)]

    # A cut or empty DEF stops the picture
    problems = [] if die is not None else ["no die area"]
    problems += [] if instances else ["no components"]
    problems += [f"no END {name}" for name in sorted({"COMPONENTS", "NETS"} - ended) if with_nets or name != "NETS"]
    if problems:
        stop(f"cell_picture: {path} has {', '.join(problems)}")
    unknown = sorted({instance.master for instance in instances.values()} - set(macros))
    if unknown:
        stop(f"cell_picture: {path} has masters that no LEF holds: {' '.join(unknown[:5])}")
    return die, instances, nets


# ============================================================================
# Unit of each cell
# ============================================================================

def named_unit(name, master):
    for unit, by_name, by_master in RULES:
        if by_name is not None and by_name.search(name):
            return unit
        if by_master is not None and by_master.search(master):
            return unit
    if INSERTED.match(name) or "." not in name:
        return None
    return re.sub(r"\\\[\d+\\\]", "", name.split(".")[0])


def assign_units(instances, macros, nets):
    logic = {}
    for name, instance in instances.items():
        macro = macros[instance.master]
        if macro.kind in ("CORE SPACER", "CORE WELLTAP") or macro.kind.startswith("BLOCK"):
            continue
        logic[name] = instance
    holds = {name for name in logic if HOLD_NAME.match(name)}

    # A chain of hold buffers joins its driver's net to its loads' nets
    parent = list(range(len(nets)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    hold_pins = collections.defaultdict(list)
    for index, (_, pins, _) in enumerate(nets):
        for inst, _ in pins:
            if inst in holds:
                hold_pins[inst].append(index)
    for indices in hold_pins.values():
        for index in indices[1:]:
            parent[root(index)] = root(indices[0])

    members = collections.defaultdict(set)
    skipped = set()
    for index, (_, pins, use) in enumerate(nets):
        group = root(index)
        if use != "SIGNAL" or len(pins) > FANOUT_LIMIT:
            skipped.add(group)
        for inst, pin in pins:
            if inst in logic and inst not in holds and pin not in SKIPPED_PINS:
                members[group].add(inst)
    groups_of = collections.defaultdict(list)
    for group, insts in members.items():
        if group in skipped or len(insts) > FANOUT_LIMIT:
            continue
        for inst in insts:
            groups_of[inst].append(group)

    # Each wave gives an unplaced cell the commonest unit among its
    # neighbours, so logic joins the registers it is closest to. Repeaters
    # that only link ports and tiles join the port buffers afterwards.
    units = {}
    for name, instance in logic.items():
        if name not in holds:
            unit = named_unit(name, instance.master)
            if unit is not None:
                units[name] = unit

    def spread(excluded):
        frontier = {name for name, unit in units.items() if unit not in excluded}
        while frontier:
            candidates = set()
            for name in frontier:
                for group in groups_of[name]:
                    candidates.update(inst for inst in members[group] if inst not in units)
            decided = {}
            for name in candidates:
                votes = collections.Counter()
                for group in groups_of[name]:
                    votes.update(units[inst] for inst in members[group]
                                 if inst in units and units[inst] not in excluded)
                if votes:
                    best = max(votes.values())
                    decided[name] = min(unit for unit, count in votes.items() if count == best)
            units.update(decided)
            frontier = set(decided)

    spread(NOT_SPREAD)
    spread(set())
    for name in logic:
        if name not in holds:
            units.setdefault(name, UNASSIGNED[0])
    return logic, holds, units


# Unit and kind of load of each hold buffer, from the first loads past its
# chain and any plain buffers after it: a register's data or scan pin,
# logic, a tile or SRAM pin, or a port.
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def hold_sinks(holds, instances, macros, nets, units):
    loads = collections.defaultdict(list)
    for _, pins, _ in nets:
        for driver, pin in pins:
            if driver != "PIN" and pin in macros[instances[driver].master].outputs:
                loads[driver].extend((inst, pin) for inst, pin in pins if inst != driver)
    sinks = {}
    for hold in holds:
        votes = collections.Counter()
        seen = {hold}
        pending = [hold]
        while pending:
            for inst, pin in loads[pending.pop()]:
                master = instances[inst].master if inst != "PIN" else ""
                if inst in holds or BUFFER_MASTER.match(master):
                    if inst not in seen:
                        seen.add(inst)
                        pending.append(inst)
                elif inst == "PIN":
                    votes[("ports", "port")] += 1
                elif macros[master].kind.startswith("BLOCK"):
                    kind = "tile pin" if master == "dtc_tile" else "SRAM pin"
                    votes[(kind + "s", kind)] += 1
                else:
                    kind = {"D": "data pin", "SI": "scan input"}.get(pin, "logic")
                    votes[(units.get(inst, UNASSIGNED[0]), kind)] += 1
        sinks[hold] = min(votes, key=lambda key: (-votes[key], key)) if votes else (UNASSIGNED[0], "none")
    return sinks


# ============================================================================
# Inputs
# ============================================================================

marks = globals().get("marks", "")
marks_label = globals().get("marks_label", "marked cells")

macros = read_lefs(lefs.split())
die, instances, nets = read_def(def_file)
logic, holds, units = assign_units(instances, macros, nets)
sinks = hold_sinks(holds, instances, macros, nets, units)

# Each hold buffer belongs to the first stage whose layout holds it
stage_names = []
first_stage = {}
for word in stages.split():
    name, path = word.split("=", 1)
    stage_names.append(name)
    for inst in read_def(path, with_nets=False)[1]:
        if inst in holds:
            first_stage.setdefault(inst, name)
stage_names.append(stage)
if len(stage_names) > len(HOLD_COLOURS):
    stop(f"cell_picture: {len(stage_names)} stages, and colours for {len(HOLD_COLOURS)}")
for inst in holds:
    first_stage.setdefault(inst, stage)

unit_names = [name for name, _ in UNIT_COLOURS]
extra = sorted({unit for unit in units.values() if unit not in unit_names and unit != UNASSIGNED[0]})
if len(extra) > len(SPARE_COLOURS):
    stop(f"cell_picture: {len(extra)} units without a colour: {' '.join(extra)}")
colours = dict(UNIT_COLOURS + list(zip(extra, SPARE_COLOURS)) + [UNASSIGNED])
legend_units = [name for name in colours if name in set(units.values())]

# ============================================================================
# Layout
# ============================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dtc_top")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def cell_box(instance, macro):
    width, height = macro.width, macro.height
    if instance.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(instance.x, instance.y, instance.x + width, instance.y + height)


def outline(box, width):
    corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
    top.shapes(layer("outline")).insert(pya.DPath(corners, width))


for name, instance in logic.items():
    if name not in holds and instance.x is not None:
        top.shapes(layer("unit " + units[name])).insert(cell_box(instance, macros[instance.master]))

# Hold buffers are far smaller than a pixel, so each is drawn as a square
# of MARKER um on its centre.
MARKER = 1.2
for name in holds:
    instance = logic[name]
    centre = cell_box(instance, macros[instance.master]).center()
    marker = pya.DBox(centre.x - MARKER / 2, centre.y - MARKER / 2, centre.x + MARKER / 2, centre.y + MARKER / 2)
    top.shapes(layer("hold " + first_stage[name])).insert(marker)

blocks = []
for name, instance in sorted(instances.items()):
    if macros[instance.master].kind.startswith("BLOCK") and instance.x is not None:
        box = cell_box(instance, macros[instance.master])
        top.shapes(layer("tile" if instance.master == "dtc_tile" else "sram")).insert(box)
        outline(box, 0.4)
        blocks.append((name.replace(".u_macro", ""), box))
outline(die, 0.6)

# ============================================================================
# Die
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer_name, colour):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[layer_name]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = layer_name
    view.insert_layer(view.end_layers(), properties)


# Layers higher in the list are drawn over the lower ones
show("outline", OUTLINE_COLOUR)
for name in reversed(stage_names):
    if "hold " + name in layers:
        show("hold " + name, HOLD_COLOURS[stage_names.index(name)])
for name in legend_units:
    show("unit " + name, colours[name])
for name, colour in (("sram", SRAM_COLOUR), ("tile", TILE_COLOUR)):
    if name in layers:
        show(name, colour)
view.max_hier()

area = die.enlarged(3, 3)
height_px = int(height)
scale = height_px / area.height()
die_px = round(area.width() * scale)
die_image = view.get_image_with_options(die_px, height_px, 0, 1, 0, area, False)


def pixel(x, y):
    return round((x - area.left) * scale), round((area.top - y) * scale)


# ============================================================================
# Labels and legend
# ============================================================================

LEGEND_PX = 330
FONT = "DejaVu Sans"
image = pya.QImage(die_px + LEGEND_PX, height_px, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.drawImage(0, 0, die_image)
painter.setPen(pya.QColor(0, 0, 0))
painter.setFont(pya.QFont(FONT, 9))
for name, box in blocks:
    left, upper = pixel(box.left, box.top)
    painter.drawText(left + 3, upper + 13, name)

# Cells too small to see are ringed
MARK_COLOUR = 0xd000d0
marked = sorted(name for name in logic if marks and re.search(marks, name))
if marks and not marked:
    stop(f"cell_picture: no cell matches {marks}")
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(208, 0, 208)), 3))
for name in marked:
    centre = cell_box(logic[name], macros[logic[name].master]).center()
    column, line = pixel(centre.x, centre.y)
    painter.drawEllipse(column - 11, line - 11, 22, 22)
painter.setPen(pya.QColor(0, 0, 0))


def number(right, y, value):
    text = str(value)
    painter.drawText(right - pya.QFontMetrics(painter.font).horizontalAdvance(text), y, text)


def swatch(x, y, colour, size=14):
    painter.fillRect(x, y - size + 2, size, size, pya.QColor((colour >> 16) & 255, (colour >> 8) & 255, colour & 255))


x = die_px + 12
y = 28
painter.setFont(pya.QFont(FONT, 12, pya.QFont.Bold))
for line in title.split("|"):
    painter.drawText(x, y, line.strip())
    y += 22
y += 10

cells = collections.Counter(units.values())
hold_counts = collections.Counter(first_stage.values())
unit_holds = collections.Counter(sinks[name][0] for name in holds)
painter.setFont(pya.QFont(FONT, 10, pya.QFont.Bold))
painter.drawText(x, y, "Unit")
number(x + 205, y, "cells")
number(x + 275, y, "hold")
y += 22
painter.setFont(pya.QFont(FONT, 10))
for name in legend_units:
    swatch(x, y, colours[name])
    painter.drawText(x + 22, y, name)
    number(x + 205, y, cells[name])
    number(x + 275, y, unit_holds[name])
    y += 20
for name in sorted(unit for unit in unit_holds if unit not in colours):
    painter.drawText(x + 22, y, "at " + name)
    number(x + 275, y, unit_holds[name])
    y += 20
swatch(x, y, TILE_COLOUR)
painter.drawText(x + 22, y, "tile")
y += 20
swatch(x, y, SRAM_COLOUR)
painter.drawText(x + 22, y, "SRAM")
y += 20
if marked:
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(208, 0, 208)), 2))
    painter.drawEllipse(x + 1, y - 12, 12, 12)
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(x + 22, y, marks_label)
    number(x + 205, y, len(marked))
    y += 20
y += 12

painter.setFont(pya.QFont(FONT, 10, pya.QFont.Bold))
painter.drawText(x, y, "Hold buffers, first seen in")
y += 22
painter.setFont(pya.QFont(FONT, 10))
for index, name in enumerate(stage_names):
    swatch(x + 3, y - 3, HOLD_COLOURS[index], 8)
    painter.drawText(x + 22, y, name)
    number(x + 275, y, hold_counts[name])
    y += 20
painter.drawText(x + 22, y, "total")
number(x + 275, y, len(holds))
painter.end()
if not image.save(out, "PNG"):
    stop(f"cell_picture: {out} was not written")

# ============================================================================
# Caption
# ============================================================================

by_unit = collections.defaultdict(collections.Counter)
by_kind = collections.defaultdict(collections.Counter)
for name in holds:
    unit, kind = sinks[name]
    by_unit[unit][first_stage[name]] += 1
    by_kind[unit][kind] += 1

rows = [name for name in colours if cells[name] or by_unit[name]]
rows += sorted(name for name in by_unit if name not in rows)
kinds = ["data pin", "scan input", "logic", "tile pin", "SRAM pin", "port", "none"]
kinds = [kind for kind in kinds if any(by_kind[unit][kind] for unit in rows)]
columns = stage_names if len(stage_names) > 1 else []
widths = [max(10, len(name)) for name in columns]


def row(name, colour, cell_count, per_stage, hold_count, per_kind):
    return (f"{name:<14} {colour:>8} {cell_count:>7}"
            + "".join(f" {value:>{width}}" for value, width in zip(per_stage, widths))
            + f" {hold_count:>7}" + "".join(f" {value:>10}" for value in per_kind) + "\n")


header = row("Unit", "Colour", "Cells", columns, "Hold", kinds)
with open(caption, "w") as report:
    report.write(" ".join(line.strip() for line in title.split("|")) + "\n\n")
    report.write(
        f"The placement of {def_file.split('/')[-1]} is drawn with its {len(logic) - len(holds)} logic cells "
        "coloured by unit and its\n"
        f"{len(holds)} hold buffers (the cells named hold<N> by the repair) marked by the first stage\n"
        "that holds them. Cells without a unit in their names take the commonest unit of their\n"
        "neighbours. A hold buffer counts to the unit of its load past its chain and any plain\n"
        "buffers, and the last columns give the kind of that load.\n\n")
    report.write(header)
    report.write("-" * (len(header) - 1) + "\n")
    for name in rows:
        report.write(row(name, f"#{colours[name]:06x}" if name in colours else "-", cells[name],
                         [by_unit[name][stage_name] for stage_name in columns], sum(by_unit[name].values()),
                         [by_kind[name][kind] for kind in kinds]))
    report.write(row("total", "", sum(cells.values()), [hold_counts[stage_name] for stage_name in columns],
                     len(holds), [sum(by_kind[unit][kind] for unit in rows) for kind in kinds]))
    report.write("\nHold buffers are marked " + ", ".join(
        f"#{HOLD_COLOURS[index]:06x} from {name}" for index, name in enumerate(stage_names))
        + f".\nTiles are #{TILE_COLOUR:06x} and SRAMs #{SRAM_COLOUR:06x}.\n")
    if marked:
        report.write(f"Ringed in #{MARK_COLOUR:06x}, {marks_label}: {' '.join(marked)}.\n")

print(f"cell_picture: wrote {out}, {image.width()} x {image.height()} px, {len(holds)} hold buffers")
