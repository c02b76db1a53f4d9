#!/usr/bin/env python3
# ============================================================================
# eco_windows.py: DRC windows that the ECO's cells and wiring touch
# ============================================================================

import argparse
import hashlib
import re
import sys

from drc_windows import Grid, GridError, window_table

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, metavar="DEF", help="layout the ECO started from")
parser.add_argument("--eco", required=True, metavar="DEF", help="layout after the ECO")
parser.add_argument("--gates", required=True, metavar="REPORT", help="the ECO stage's report of cells and nets")
parser.add_argument("--table", required=True, metavar="REPORT", help="the ECO stage's repair table")
parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
parser.add_argument("--fill", nargs="+", default=["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"],
                    help="fill and decap cells, without their flavour")
parser.add_argument("--unlisted", nargs="*", default=[], metavar="NET",
                    help="rerouted nets that the gates report is known to leave out")
parser.add_argument("--window", type=float, default=10.0, help="window size in um, as drc_windows.py takes it")
parser.add_argument("--out", required=True, help="table of the windows")
parser.add_argument("--verbose", action="store_true", help="print what each window holds")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"eco_windows: {text}")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ============================================================================
# LEF: wire widths, vias and cell sizes
# ============================================================================

widths = {}
vias = {}
cell_sizes = {}


def read_lef(path):
    layer = macro = via = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and macro is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and macro is None and via is None and layer not in widths \
                and len(words) == 3 and words[2] == ";":
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2 and macro is None:
            via = words[1]
            vias[via] = None
            layer = None
        elif via and words[0] == "LAYER":
            pass
        elif via and words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if len(numbers) < 4 or len(numbers) % 2:
                fail(f"{path}:{number}: via {via} has a shape that is not read: {line.strip()}")
            box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            vias[via] = box if vias[via] is None else union(vias[via], box)
        elif via and words[0] == "END" and words[1:2] == [via]:
            if vias[via] is None:
                fail(f"{path}:{number}: via {via} has no shapes")
            via = None
        elif words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            layer = None
        elif macro and words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                fail(f"{path}:{number}: size of {macro} is not read: {line.strip()}")
            cell_sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "END" and words[1:2] == [macro]:
            macro = None
        elif words[0] == "END" and layer and words[1:2] == [layer]:
            layer = None


def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


for path in arguments.lef:
    read_lef(path)
if not widths or not vias or not cell_sizes:
    fail("the LEF files give no wire widths, vias or cell sizes")

# ============================================================================
# DEF sections
# ============================================================================

TOKEN = re.compile(r"[()]|[^\s()]+")


def statements(path, section, optional=False):
    """Statements of one section, each as its list of words."""
    count = None
    body = []
    inside = False
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with source:
        for line in source:
            if not inside:
                match = re.match(rf"{section}\s+(\d+)\s*;", line)
                if match:
                    count = int(match.group(1))
                    inside = True
                continue
            if re.match(rf"END\s+{section}\b", line):
                break
            body.append(line)
        else:
            if count is None and optional:
                return []
            fail(f"{path}: no {section} section" if count is None else f"{path}: {section} has no END")
    found = []
    for text in "".join(body).split(";"):
        words = TOKEN.findall(text)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: {section}: a statement does not start with a name: {' '.join(words[:8])}")
        found.append(words)
    if len(found) != count:
        fail(f"{path}: {section} holds {len(found)} statements where its header gives {count}")
    return found


def def_units(path):
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", read_text_head(path))
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def read_text_head(path):
    try:
        with open(path) as source:
            return source.read(4096)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ============================================================================
# Cells
# ============================================================================

FILL = re.compile(rf"({'|'.join(map(re.escape, arguments.fill))})_ASAP7_75t_[A-Z]+$")


def components(path):
    """Each cell's master, place and orientation."""
    cells = {}
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1:index + 2] == ["("] \
                    and words[index + 4:index + 5] == [")"] and index + 5 < len(words):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            fail(f"{path}: cell {name} has no place")
        if name in cells:
            fail(f"{path}: cell {name} is placed twice")
        cells[name] = (master, place)
    return cells


start_cells = components(arguments.start)
eco_cells = components(arguments.eco)

added = {name for name in eco_cells.keys() - start_cells.keys() if not FILL.match(eco_cells[name][0])}
removed = {name for name in start_cells.keys() - eco_cells.keys() if not FILL.match(start_cells[name][0])}
changed = {name for name in eco_cells.keys() & start_cells.keys()
           if eco_cells[name] != start_cells[name] and not FILL.match(eco_cells[name][0])}
fill_changed = {name for name in eco_cells.keys() ^ start_cells.keys() if FILL.match((eco_cells.get(name) or start_cells[name])[0])}
fill_changed |= {name for name in eco_cells.keys() & start_cells.keys()
                 if eco_cells[name] != start_cells[name] and FILL.match(eco_cells[name][0])}

# Fill turned into logic under the same name, or back
for name in eco_cells.keys() & start_cells.keys():
    if bool(FILL.match(eco_cells[name][0])) != bool(FILL.match(start_cells[name][0])):
        fail(f"cell {name} was {start_cells[name][0]} and is now {eco_cells[name][0]}")

# ============================================================================
# Nets
# ============================================================================

def split_net(words):
    """A net's connections and the rest of its statement, as text."""
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    return " ".join(words[2:index]), " ".join(words[index:])


def digest(text):
    return hashlib.sha1(text.encode()).digest()


start_nets = {words[1]: tuple(map(digest, split_net(words))) for words in statements(arguments.start, "NETS")}
eco_names = set()
rerouted = {}
reconnected = set()
for words in statements(arguments.eco, "NETS"):
    name = words[1]
    connections, rest = map(digest, split_net(words))
    eco_names.add(name)
    if name not in start_nets or rest != start_nets[name][1]:
        rerouted[name] = words
    elif connections != start_nets[name][0]:
        reconnected.add(name)

if start_nets.keys() - eco_names:
    fail(f"nets removed by the ECO, whose old wiring is not placed: {' '.join(sorted(start_nets.keys() - eco_names))}")

# Special nets gain the new cells' supply pins, but their wiring must stay
# as it was, because this script does not place special wiring.
start_special = {words[1]: split_net(words)[1] for words in statements(arguments.start, "SPECIALNETS")}
for words in statements(arguments.eco, "SPECIALNETS"):
    if start_special.get(words[1]) != split_net(words)[1]:
        fail(f"special net {words[1]} has other wiring after the ECO")

# ============================================================================
# Reports
# ============================================================================

gates_text = read_text(arguments.gates)
table_text = read_text(arguments.table)


def listed(title):
    match = re.search(rf"^{re.escape(title)}:(.*)$", gates_text, re.MULTILINE)
    if not match:
        fail(f"{arguments.gates}: no line '{title}:'")
    return set(match.group(1).split())


def repaired(figure):
    match = re.search(rf"^{figure}\s+(\d+)\s*$", table_text, re.MULTILINE)
    if not match:
        fail(f"{arguments.table}: no row {figure}")
    return int(match.group(1))


gates_added = listed("Cells added")
gates_removed = listed("Cells removed")
gates_nets = listed("Nets routed again with the gates")
header = re.search(r"(\d+) cells added, (\d+) removed, (\d+) resized, (\d+) nets routed again", gates_text)
if not header:
    fail(f"{arguments.gates}: no count of cells and nets")
counts = [int(value) for value in header.groups()]
if counts != [len(gates_added), len(gates_removed), counts[2], len(gates_nets)]:
    fail(f"{arguments.gates}: its counts {counts} do not match its lists")
repair_added = repaired("cells_added")
repair_removed = repaired("cells_removed")
repair_resized = repaired("cells_resized")
repair_nets = repaired("nets_rerouted")

# The reports against the two layouts
problems = []


def agree(what, in_layout, in_report, extra):
    missing = in_report - in_layout
    if missing:
        problems.append(f"{what} in the reports but not in the layouts: {' '.join(sorted(missing))}")
    beyond = in_layout - in_report
    if len(beyond) > extra:
        problems.append(f"{what} in the layouts but not in the reports: {' '.join(sorted(beyond))}")


agree("cells added", added, gates_added, repair_added)
agree("cells removed", removed, gates_removed, repair_removed)
for name in changed:
    if start_cells[name][1] != eco_cells[name][1]:
        problems.append(f"cell {name} moved from {start_cells[name][1]} to {eco_cells[name][1]}")
if len(changed) != counts[2] + repair_resized:
    problems.append(f"{len(changed)} cells resized in the layouts, {counts[2] + repair_resized} in the reports")

unlisted = set(arguments.unlisted)
for name in sorted(unlisted - rerouted.keys()):
    problems.append(f"net {name} is given as unlisted but its wiring did not change")
for name in sorted(unlisted & gates_nets):
    problems.append(f"net {name} is given as unlisted but the gates report lists it")
agree("rerouted nets", set(rerouted), gates_nets | unlisted, repair_nets)

if problems:
    for problem in problems:
        print(f"eco_windows: {problem}", file=sys.stderr)
    fail(f"{len(problems)} disagreements between the layouts and the reports")

# ============================================================================
# Shapes of the new cells and wiring
# ============================================================================

units = def_units(arguments.eco)
try:
    grid = Grid.of_def(arguments.eco, arguments.window)
    start_grid = Grid.of_def(arguments.start, arguments.window)
except GridError as error:
    fail(error)
if vars(grid) != vars(start_grid):
    fail("the two layouts have different dies")


def cell_box(cells, name):
    master, (x, y, orientation) = cells[name]
    if master not in cell_sizes:
        fail(f"cell {name}: no size for {master} in the LEF files")
    width, height = cell_sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


# Vias of the layout's own VIAS section, as fixed shapes or as a rule's array
for words in statements(arguments.eco, "VIAS", optional=True):
    name = words[1]
    text = " ".join(words[2:])
    rects = re.findall(r"\+ (?:RECT|POLYGON) \S+ ((?:\( -?\d+ -?\d+ \) ?)+)", text)
    if rects:
        numbers = [int(value) / units for rect in rects for value in re.findall(r"-?\d+", rect)]
        vias[name] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        continue
    fields = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ((?:-?\d+ ?)+)", text))
    if not {"CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"} <= fields.keys() or "PATTERN" in text:
        fail(f"{arguments.eco}: via {name} is not read")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
    space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"].split())
    rows, columns = (int(value) for value in fields["ROWCOL"].split())
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", "0 0").split())
    offsets = [int(value) for value in fields.get("OFFSET", "0 0 0 0").split()]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    box = None
    for enclosure_x, enclosure_y, offset_x, offset_y in ((bottom_x, bottom_y, *offsets[:2]), (top_x, top_y, *offsets[2:])):
        piece = (origin_x + offset_x - half_x - enclosure_x, origin_y + offset_y - half_y - enclosure_y,
                 origin_x + offset_x + half_x + enclosure_x, origin_y + offset_y + half_y + enclosure_y)
        box = piece if box is None else union(box, piece)
    vias[name] = tuple(value / units for value in box)


# Wire widths of the layout's own rules, by rule and layer
rule_widths = {}
for words in statements(arguments.eco, "NONDEFAULTRULES", optional=True):
    for index, word in enumerate(words):
        if word == "LAYER" and words[index + 2] == "WIDTH":
            rule_widths[words[1], words[index + 1]] = int(words[index + 3]) / units

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET", "VPIN", "SUBNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def oriented(box, orientation):
    left, bottom, right, top = box
    corners = {
        "N": (left, bottom, right, top), "S": (-right, -top, -left, -bottom),
        "FN": (-right, bottom, -left, top), "FS": (left, -top, right, -bottom),
        "E": (bottom, -right, top, -left), "W": (-top, left, -bottom, right),
        "FE": (bottom, left, top, right), "FW": (-top, -right, -bottom, -left),
    }
    return corners[orientation]


def net_boxes(name, words):
    """Boxes in um of every wire, patch and via of one net."""
    boxes = []
    rule = None
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1

    def bad(reason):
        fail(f"net {name}: {reason} at '{' '.join(words[index:index + 8])}'")

    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            bad("not read")
        keyword = words[index + 1]
        index += 2
        if keyword == "NONDEFAULTRULE":
            rule = words[index]
            index += 1
            continue
        if keyword in NET_KEYWORDS:
            while index < len(words) and words[index] != "+":
                index += 1
            continue
        if keyword not in WIRING:
            bad(f"{keyword} not known")

        # Wiring statements, each from its layer up to NEW, + or the end
        while index < len(words) and words[index] != "+":
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            if layer not in widths:
                bad(f"layer {layer} has no width in the LEF files")
            width = widths[layer] if rule is None else rule_widths.get((rule, layer), widths[layer])
            index += 1
            if words[index] == "TAPER":
                width = widths[layer]
                index += 1
            elif words[index] == "TAPERRULE":
                bad("TAPERRULE is not read")
            last = None
            path = []
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3):
                        bad("point not read")
                    x = last[0] if values[0] == "*" and last else None
                    y = last[1] if values[1] == "*" and last else None
                    try:
                        x = int(values[0]) if x is None else x
                        y = int(values[1]) if y is None else y
                        extension = int(values[2]) if len(values) == 3 else None
                    except ValueError:
                        bad("point not read")
                    last = (x, y)
                    path.append((x, y, extension))
                    index = close + 1
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        bad("patch not read")
                    offsets = [int(value) for value in words[index + 2:index + 6]]
                    boxes.append(((last[0] + offsets[0]) / units, (last[1] + offsets[1]) / units,
                                  (last[0] + offsets[2]) / units, (last[1] + offsets[3]) / units))
                    path = []
                    index += 7
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    path = []
                    index += 1
                elif word in vias:
                    if last is None:
                        bad("via without a point")
                    orientation = "N"
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orientation = words[index + 1]
                        index += 1
                    left, bottom, right, top = oriented(vias[word], orientation)
                    x, y = last[0] / units, last[1] / units
                    boxes.append((x + left, y + bottom, x + right, y + top))
                    path = []
                    index += 1
                else:
                    bad(f"{word} not known")

                # A segment between two points, grown by half its width
                if len(path) == 2:
                    (x1, y1, end1), (x2, y2, end2) = path
                    half = width * units / 2
                    reach_x = max(half, end1 or 0, end2 or 0) if y1 == y2 else half
                    reach_y = max(half, end1 or 0, end2 or 0) if x1 == x2 else half
                    if x1 != x2 and y1 != y2:
                        bad("diagonal wire")
                    boxes.append(((min(x1, x2) - reach_x) / units, (min(y1, y2) - reach_y) / units,
                                  (max(x1, x2) + reach_x) / units, (max(y1, y2) + reach_y) / units))
                    path = path[1:]
    return boxes


# ============================================================================
# Windows
# ============================================================================

holders = {}


def hold(box, what):
    try:
        windows = grid.overlapped(*box)
    except GridError as error:
        fail(f"{what}: {error}")
    for window in windows:
        holders.setdefault(window, set()).add(what)


for name in sorted(added | changed):
    hold(cell_box(eco_cells, name), f"cell {name}")
wired = 0
for name in sorted(rerouted):
    boxes = net_boxes(name, rerouted[name])
    if not boxes:
        fail(f"net {name} was rerouted but has no wiring")
    wired += len(boxes)
    for box in boxes:
        hold(box, f"net {name}")

# Fill and decap cells that the ECO changed are not wanted, but their windows
# outside the wanted ones are counted.
fill_windows = set()
for name in fill_changed:
    for cells in (start_cells, eco_cells):
        if name in cells:
            try:
                fill_windows.update(grid.overlapped(*cell_box(cells, name)))
            except GridError as error:
                fail(f"cell {name}: {error}")

windows = sorted(holders, key=lambda window: (window[1], window[0]))
with open(arguments.out, "w") as target:
    target.write("\n".join(window_table(grid, windows)) + "\n")

named = len(rerouted.keys() & gates_nets)
print(f"cells added {len(added)}, resized {len(changed)}, removed {len(removed)}")
print(f"nets rerouted {len(rerouted)}, {named} of them in the gates report and {len(rerouted) - named} given as unlisted; "
      f"{wired} wires, patches and vias; nets only reconnected {len(reconnected)}")
print(f"fill and decap cells changed {len(fill_changed)}, in {len(fill_windows)} windows, "
      f"{len(fill_windows - set(holders))} of them outside the wanted ones")
if arguments.verbose:
    for window in windows:
        print(f"  {window[0]:3d},{window[1]:3d}  {' '.join(sorted(holders[window]))}")
print(f"wanted windows: {len(windows)} of {grid.columns * grid.rows}, {grid.describe()}, written to {arguments.out}")
