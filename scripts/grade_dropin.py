#!/usr/bin/env python3
# ============================================================================
# grade_dropin.py: a grade's abstracts and bump map against the base's
# ============================================================================

import argparse
import csv
import sys

SHOWN = 4


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


class Unreadable(Exception):
    pass


# ============================================================================
# Abstract
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.words = {}
        self.pins = {}
        self.obstructions = set()


class Pin:
    def __init__(self, name):
        self.name = name
        self.words = {}
        self.ports = []


def statement(line, number, path):
    if not line.endswith(";"):
        raise Unreadable(f"{path}:{number}: no ';' in: {line}")
    return line[:-1].split()


def shape(words, layer, units, number, path):
    """A RECT or POLYGON as (layer, kind, points) in database units."""
    if layer is None:
        raise Unreadable(f"{path}:{number}: shape before any LAYER")
    kind, values = words[0], words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        points = tuple(round(float(value) * units) for value in values)
    except ValueError:
        raise Unreadable(f"{path}:{number}: not a number in {' '.join(words)}")
    if (kind == "RECT" and len(points) != 4) or (kind == "POLYGON" and (len(points) < 6 or len(points) % 2)):
        raise Unreadable(f"{path}:{number}: {kind} with {len(points)} coordinates")
    if kind == "RECT":
        x0, y0, x1, y1 = points
        points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return layer, kind, points


def read_lef(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    units = None
    macros = {}
    macro = pin = port = None
    in_units = in_obstruction = False
    layer = None

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]

        # Units and library
        if in_units:
            if words == ["END", "UNITS"]:
                in_units = False
            elif keyword == "DATABASE" and len(words) == 4 and words[1] == "MICRONS" and words[3] == ";":
                units = int(words[2])
            else:
                raise Unreadable(f"{path}:{number}: unparsed line in UNITS: {line}")
            continue
        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement(line, number, path)
            elif words == ["UNITS"]:
                in_units = True
            elif keyword == "MACRO" and len(words) == 2:
                if units is None:
                    raise Unreadable(f"{path}:{number}: MACRO before DATABASE MICRONS")
                if words[1] in macros:
                    raise Unreadable(f"{path}:{number}: macro {words[1]} twice")
                macro = macros[words[1]] = Macro(words[1])
            elif words == ["END", "LIBRARY"]:
                pass
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            continue

        # Shapes of a port or of the obstruction
        if port is not None or in_obstruction:
            if keyword == "END" and len(words) == 1:
                if port is not None:
                    pin.ports.append(tuple(sorted(port)))
                    port = None
                else:
                    in_obstruction = False
                layer = None
            elif keyword == "LAYER":
                words = statement(line, number, path)
                if len(words) != 2:
                    raise Unreadable(f"{path}:{number}: unparsed LAYER: {line}")
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                found = shape(statement(line, number, path), layer, units, number, path)
                (port if port is not None else macro.obstructions).add(found)
            else:
                raise Unreadable(f"{path}:{number}: unparsed line in a shape list: {line}")
            continue

        # Pin
        if pin is not None:
            if words == ["END", pin.name]:
                if not pin.ports:
                    raise Unreadable(f"{path}:{number}: pin {pin.name} has no PORT")
                pin = None
            elif words == ["PORT"]:
                port = set()
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin.words[keyword] = " ".join(statement(line, number, path)[1:])
            else:
                raise Unreadable(f"{path}:{number}: unparsed line in pin {pin.name}: {line}")
            continue

        # Macro
        if words == ["END", macro.name]:
            macro = None
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                raise Unreadable(f"{path}:{number}: pin {words[1]} twice")
            pin = macro.pins[words[1]] = Pin(words[1])
        elif words == ["OBS"]:
            in_obstruction = True
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro.words[keyword] = " ".join(statement(line, number, path)[1:])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line in macro {macro.name}: {line}")

    if macro is not None or pin is not None or port is not None or in_obstruction or in_units:
        raise Unreadable(f"{path}: ends inside a block")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    found = next(iter(macros.values()))
    if "SIZE" not in found.words:
        raise Unreadable(f"{path}: macro {found.name} has no SIZE")
    if not found.pins:
        raise Unreadable(f"{path}: macro {found.name} has no pins")
    return found, units


def describe(shapes, units):
    text = []
    for layer, kind, points in sorted(shapes)[:SHOWN]:
        text.append(f"{layer} {kind} " + " ".join(f"{point / units:.3f}" for point in points))
    if len(shapes) > SHOWN:
        text.append(f"and {len(shapes) - SHOWN} more")
    return "; ".join(text)


def shape_difference(base, grade, units):
    only_base, only_grade = base - grade, grade - base
    parts = []
    if only_base:
        parts.append(f"base only {describe(only_base, units)}")
    if only_grade:
        parts.append(f"grade only {describe(only_grade, units)}")
    return ", ".join(parts)


def compare_lef(base_path, grade_path):
    base, base_units = read_lef(base_path)
    grade, grade_units = read_lef(grade_path)
    if base_units != grade_units:
        raise Unreadable(f"database units {base_units} against {grade_units}, so shapes can't be compared")
    units = base_units
    differences = []

    # Macro and outline
    if base.name != grade.name:
        differences.append(f"macro {base.name} against {grade.name}")
    for keyword in sorted(set(base.words) | set(grade.words)):
        if base.words.get(keyword) != grade.words.get(keyword):
            differences.append(f"{keyword} {base.words.get(keyword, '(none)')} against "
                               f"{grade.words.get(keyword, '(none)')}")

    # Pins
    for name in sorted(set(base.pins) | set(grade.pins)):
        if name not in grade.pins:
            differences.append(f"pin {name}: missing from the grade")
            continue
        if name not in base.pins:
            differences.append(f"pin {name}: not in the base")
            continue
        base_pin, grade_pin = base.pins[name], grade.pins[name]
        for keyword in sorted(set(base_pin.words) | set(grade_pin.words)):
            if base_pin.words.get(keyword) != grade_pin.words.get(keyword):
                differences.append(f"pin {name}: {keyword} {base_pin.words.get(keyword, '(none)')} against "
                                   f"{grade_pin.words.get(keyword, '(none)')}")
        base_shapes = {item for port in base_pin.ports for item in port}
        grade_shapes = {item for port in grade_pin.ports for item in port}
        if base_shapes != grade_shapes:
            differences.append(f"pin {name}: shapes differ, {shape_difference(base_shapes, grade_shapes, units)}")
        elif sorted(base_pin.ports) != sorted(grade_pin.ports):
            differences.append(f"pin {name}: the same shapes in other ports "
                               f"({len(base_pin.ports)} against {len(grade_pin.ports)})")

    # Obstructions
    for layer in sorted({item[0] for item in base.obstructions | grade.obstructions}):
        base_shapes = {item for item in base.obstructions if item[0] == layer}
        grade_shapes = {item for item in grade.obstructions if item[0] == layer}
        if base_shapes != grade_shapes:
            differences.append(f"obstruction on {layer}: {shape_difference(base_shapes, grade_shapes, units)}")

    size = base.words["SIZE"].replace(" BY ", " x ")
    return f"{base.name}, {len(base.pins)} pins, {size} um", differences


# ============================================================================
# Bump map
# ============================================================================

BUMP_COLUMNS = ["bump", "net", "x_um", "y_um", "pad_um"]


def read_bumps(path):
    try:
        with open(path) as source:
            lines = [line for line in source.read().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != BUMP_COLUMNS:
        raise Unreadable(f"{path}: header is not {','.join(BUMP_COLUMNS)}")
    bumps = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(BUMP_COLUMNS):
            raise Unreadable(f"{path}: row {number} has {len(row)} fields: {','.join(row)}")
        name, net, *numbers = row
        try:
            values = tuple(round(float(value) * 1000) for value in numbers)
        except ValueError:
            raise Unreadable(f"{path}: row {number} has a field that is not a number: {','.join(row)}")
        if name in bumps:
            raise Unreadable(f"{path}: bump {name} twice")
        bumps[name] = (net, values)
    if not bumps:
        raise Unreadable(f"{path}: no bumps")
    return bumps


def compare_bumps(base_path, grade_path):
    base, grade = read_bumps(base_path), read_bumps(grade_path)
    differences = []
    for name in sorted(set(base) | set(grade)):
        if name not in grade:
            differences.append(f"bump {name}: missing from the grade")
        elif name not in base:
            differences.append(f"bump {name}: not in the base")
        elif base[name] != grade[name]:
            (base_net, base_values), (grade_net, grade_values) = base[name], grade[name]
            differences.append(f"bump {name}: {base_net} at " + " ".join(f"{value / 1000:.3f}" for value in base_values)
                               + f" against {grade_net} at " + " ".join(f"{value / 1000:.3f}" for value in grade_values))
    return f"{len(base)} bumps", differences


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("BASE", "GRADE"))
parser.add_argument("--bumps", nargs=2, action="append", default=[], metavar=("BASE", "GRADE"))
arguments = parser.parse_args()
if not arguments.lef or not arguments.bumps:
    sys.exit("grade_dropin: at least one --lef pair and one --bumps pair are needed")

total = 0
for compare, pairs in ((compare_lef, arguments.lef), (compare_bumps, arguments.bumps)):
    for base_path, grade_path in pairs:
        print(f"grade_dropin: {base_path} against {grade_path}")
        try:
            summary, differences = compare(base_path, grade_path)
        except Unreadable as error:
            print(f"  can't compare: {error}")
            print("DROPIN FAIL: a file could not be read")
            sys.exit(2)
        print(f"  {summary}, {count(len(differences), 'difference')}")
        for difference in differences:
            print(f"  {difference}")
        total += len(differences)

if total:
    print(f"DROPIN FAIL: {count(total, 'difference')}")
    sys.exit(1)
print(f"DROPIN PASS: {count(len(arguments.lef), 'abstract')} and {count(len(arguments.bumps), 'bump map')} alike")
