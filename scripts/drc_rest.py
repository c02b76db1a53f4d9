#!/usr/bin/env python3
# ============================================================================
# drc_rest.py: the flow's DRC deck on windows no draw reached
# ============================================================================

import argparse
import glob
import html
import json
import math
import multiprocessing
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


class RestError(Exception):
    pass


# ============================================================================
# Deck
# ============================================================================

# Engine settings of the macro that the sign-off blanks: it runs the deck
# flat on one thread.
ENGINE_LINE = re.compile(r"^\s*(tiles|tile_borders|deep|flat|threads|verbose)\b.*$")


def deck_text(path):
    """The rules of the flow's KLayout macro, as the sign-off runs them."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RestError(f"{path}: {error}")
    text = root.findtext("text")
    if root.tag != "klayout-macro" or not text or root.findtext("interpreter") != "dsl":
        raise RestError(f"{path}: not a KLayout DRC macro")
    lines = ["" if ENGINE_LINE.match(line) else line for line in text.replace("\r", "").split("\n")]

    # The last line tells a finished deck from one that stopped on the way.
    return "\n".join(lines) + '\nputs "DECK FINISHED"\n'


def same_deck(text, runs):
    """Every sign-off run given must have run exactly this deck."""
    compared = 0
    for folder in runs:
        path = os.path.join(drc_folder(folder), "deck.drc")
        if not os.path.exists(path):
            continue
        with open(path) as source:
            if source.read() != text:
                raise RestError(f"{path}: the sign-off ran another deck than the flow's")
        compared += 1
    return compared


def drc_folder(folder):
    return os.path.join(folder, "drc") if os.path.isdir(os.path.join(folder, "drc")) else folder


# ============================================================================
# Stock rules
# ============================================================================

STOCK_NOTE = re.compile(r"^(\d+) markers lie in (\d+) rules that stock blocks break too")


def signoff_stock(folder):
    """Rules whose markers a passing sign-off drc run counted as stock."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise RestError(f"{report_path}: {error}")
    checks = report.get("checks")
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not isinstance(drc, dict) or drc.get("status") != "pass":
        raise RestError(f"{report_path}: no passing drc check")
    notes = [STOCK_NOTE.match(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise RestError(f"{report_path}: no single note of stock markers")
    count, rule_count = int(notes[0].group(1)), int(notes[0].group(2))

    # A passing run lists only stock markers, so its list must hold exactly
    # the count and the number of rules that the note gives.
    path = os.path.join(folder, "drc", "violations.txt")
    rules = {}
    try:
        source = open(path)
    except OSError as error:
        raise RestError(f"{path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 5:
                raise RestError(f"{path}:{number}: not a marker: {line.strip()}")
            rules[fields[0]] = rules.get(fields[0], 0) + 1
    if sum(rules.values()) != count or len(rules) != rule_count:
        raise RestError(f"{path}: {sum(rules.values())} markers in {len(rules)} rules, "
                        f"against {count} in {rule_count} in the report")
    return rules


def block_stock(path):
    """Rules of a stock block's whole check, as this script writes them."""
    rules = {}
    try:
        source = open(path)
    except OSError as error:
        raise RestError(f"{path}: {error.strerror}")
    with source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("# stock block"):
        raise RestError(f"{path}: not a stock block's rule list")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise RestError(f"{path}:{number}: not a rule: {line.strip()}")
        rules[fields[0]] = int(fields[1])
    return rules


def stock_rules(sources):
    """Allowed rules by source, from sign-off runs or a stock block's list."""
    found = {}
    for source in sources:
        found[source] = signoff_stock(source) if os.path.isdir(source) else block_stock(source)
    return found


# ============================================================================
# Windows drawn by the sign-off
# ============================================================================

def drawn_windows(grid, runs, reach, tap):
    covered = {}
    for folder in runs:
        drc = drc_folder(folder)
        clips = [path for path in glob.glob(os.path.join(drc, "window*.gds")) if drc_windows.CLIP.search(path)]
        if not clips:
            raise RestError(f"{folder}: no window clips")
        for path in clips:
            placed, error = drc_windows.place(grid, path, reach, tap)
            if error:
                raise RestError(error)
            covered.setdefault(placed[:2], path)
        print(f"drawn: {folder}: {len(clips)} clips, {len(covered)} windows together", flush=True)
    return covered


# ============================================================================
# One window
# ============================================================================

# Set in each job by load()
LAYOUT = None
TAPS = None
SETTINGS = None


def load(gds, top_name, settings):
    """Reads the layout once for all windows of one job."""
    global LAYOUT, TAPS, SETTINGS
    SETTINGS = settings
    LAYOUT = db.Layout()
    LAYOUT.read(gds)
    top = LAYOUT.cell(top_name)

    # Tap cells of the whole die, as boxes in dbu with their placement
    TAPS = []
    masters = {cell.cell_index() for cell in LAYOUT.each_cell() if re.match(settings["tap_cells"], cell.name)}
    iterator = top.begin_instances_rec()
    iterator.targets = list(masters)
    iterator.max_depth = 8
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.cell_index() in masters:
            transformation = iterator.trans() * iterator.inst_trans()
            box = cell.bbox().transformed(transformation)
            TAPS.append((box.left, box.bottom, box.right, box.top, cell.cell_index(), transformation))
        iterator.next()


def nearest_tap(window, halo_box, reach):
    """The tap closest to the window that lies clear of the clip, within reach."""
    best = None
    clear = halo_box.enlarged(SETTINGS["tap_clearance"], SETTINGS["tap_clearance"])
    for left, bottom, right, top, cell_index, transformation in TAPS:
        if right > clear.left and left < clear.right and top > clear.bottom and bottom < clear.top:
            continue
        dx = max(window.left - right, left - window.right, 0)
        dy = max(window.bottom - top, bottom - window.top, 0)
        distance = math.hypot(dx, dy)
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, cell_index, transformation)
    return best


def clip_window(column, row, box_um, gds_path):
    """Every shape that touches the grown window, whole and flat, as the sign-off's clips hold them."""
    dbu = LAYOUT.dbu
    window = db.DBox(*box_um).to_itype(dbu)
    halo = int(round(SETTINGS["halo"] / dbu))
    halo_box = window.enlarged(halo, halo)
    top = LAYOUT.cell(SETTINGS["top"])

    # The deck's latch-up rule grows every device by 30 um and looks for a
    # tap in that reach. A clip of a few um often holds none, so the tap
    # nearest the window is copied in, clear of the clip, as a die-wide run
    # of the deck would see it.
    tap = nearest_tap(window, halo_box, int(round(SETTINGS["tap_reach"] / dbu)))

    target = db.Layout()
    target.dbu = dbu
    cell = target.create_cell(SETTINGS["top"])
    for layer in LAYOUT.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_touching(layer, halo_box))
        if tap:
            shapes += db.Region(LAYOUT.cell(tap[1]).begin_shapes_rec(layer)).transformed(tap[2])
        if not shapes.is_empty():
            cell.shapes(target.layer(LAYOUT.get_info(layer))).insert(shapes)
    target.write(gds_path)
    return (tap[0] * dbu) if tap else None


def rule_of(category):
    """The rule's name as the sign-off's list gives it."""
    name = category.name().strip().strip("'").strip()
    if not name:
        name = category.description.split(" : ")[0].strip()

    # A name and description written without a comma run together in one
    # name, the rule twice and then its text.
    if " : " in name:
        name = name.split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    if not name or re.search(r"\s", name):
        raise RestError(f"category '{category.name()}' ({category.description}) names no rule")
    return name


def value_box(value):
    for test, get in (("is_edge_pair", "edge_pair"), ("is_polygon", "polygon"), ("is_box", "box"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def read_markers(path, window_um):
    """Markers of one window's report that touch the window itself."""
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise RestError(f"{path}: {error}")
    window = db.DBox(*window_um)
    rules = {}
    for category in database.each_category():
        rules[category.rdb_id()] = rule_of(category)
    inside = []
    total = 0
    for item in database.each_item():
        rule = rules.get(item.category_id())
        if rule is None:
            raise RestError(f"{path}: a marker of an unknown category")
        values = list(item.each_value())
        if not values:
            raise RestError(f"{path}: a marker of {rule} without a shape")
        for value in values:
            box = value_box(value)
            if box is None:
                raise RestError(f"{path}: a marker of {rule} that is not a shape: {value}")
            total += 1
            if box.left <= window.right and box.right >= window.left and box.bottom <= window.top and box.top >= window.bottom:
                inside.append((rule, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)))
    return inside, total


def check_window(task):
    column, row, box_um = task
    name = f"window_{column}_{row}"
    folder = SETTINGS["folder"]
    gds_path = os.path.join(folder, name + ".gds")
    report_path = os.path.join(folder, name + ".lyrdb")
    log_path = os.path.join(folder, name + ".log")
    started = time.time()
    result = {"column": column, "row": row, "box": box_um, "error": None, "markers": [], "clip_markers": 0}
    try:
        for path in (report_path, log_path):
            if os.path.exists(path):
                os.remove(path)
        result["tap_um"] = clip_window(column, row, box_um, gds_path)
        command = [SETTINGS["klayout"], "-b", "-r", SETTINGS["deck"],
                   "-rd", f"in_gds={gds_path}", "-rd", f"report_file={report_path}",
                   "-rd", f"top_cell={SETTINGS['top']}", "-rd", f"topcell={SETTINGS['top']}",
                   "-rd", "thr=1", "-rd", "threads=1"]
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                        timeout=SETTINGS["timeout"]).returncode
            except subprocess.TimeoutExpired:
                raise RestError(f"{name}: the deck ran past {SETTINGS['timeout']} s")
        with open(log_path) as log:
            finished = "DECK FINISHED" in log.read()
        if status != 0 or not finished:
            raise RestError(f"{name}: the deck exited with {status}{'' if finished else ' before its end'} ({log_path})")
        if not os.path.exists(report_path):
            raise RestError(f"{name}: the deck wrote no report")
        result["markers"], result["clip_markers"] = read_markers(report_path, box_um)
        if not SETTINGS["keep"]:
            os.remove(gds_path)
    except Exception as error:
        result["error"] = f"{name}: {error}" if not isinstance(error, RestError) else str(error)
    result["seconds"] = time.time() - started
    return result


# ============================================================================
# Report
# ============================================================================

def compare(folder, results, by_rule):
    """Markers of a sign-off run's list that touch the windows checked here, by rule."""
    path = os.path.join(folder, "drc", "violations.txt")
    boxes = [result["box"] for result in results]
    theirs = {}
    seen = set()
    try:
        source = open(path)
    except OSError as error:
        raise RestError(f"{path}: {error.strerror}")
    with source:
        for line in source:
            fields = line.split()
            rule, left, bottom, right, top = fields[0], *(float(field) for field in fields[1:5])
            for box in boxes:
                if left <= box[2] and right >= box[0] and bottom <= box[3] and top >= box[1] and tuple(fields) not in seen:
                    seen.add(tuple(fields))
                    theirs[rule] = theirs.get(rule, 0) + 1
    lines = [f"compare  markers in the same {len(boxes)} windows, here and in {path}"]
    for rule in sorted(set(theirs) | set(by_rule)):
        lines.append(f"  {rule:24s} {by_rule.get(rule, 0):7d} {theirs.get(rule, 0):7d}")
    return lines


def fail(text):
    sys.exit(f"drc_rest: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="layout under check")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, whose DIEAREA gives the grid")
    parser.add_argument("--drawn", nargs="*", default=[], metavar="RUN", help="sign-off runs whose draws are taken as checked")
    parser.add_argument("--whole", action="store_true", help="check every window, as for a stock block")
    parser.add_argument("--stock", nargs="*", default=[], metavar="SOURCE",
                        help="sign-off runs, or a stock block's rule list, that give the allowed rules")
    parser.add_argument("--write-stock", metavar="FILE", help="write the rules found as a stock block's list")
    parser.add_argument("--block", metavar="FILE", help="a stock block's rule list, compared with the allowed rules")
    parser.add_argument("--deck", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--out", required=True, help="folder of the windows' runs and the report")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="windows checked side by side")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um, as the sign-off's")
    parser.add_argument("--halo", type=float, default=1.0, help="growth of a window whose touching shapes the clip holds, um")
    parser.add_argument("--tap-cells", default=r"^TAPCELL_ASAP7_75t_", help="pattern of the tap cells' names")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for one window")
    parser.add_argument("--only", type=int, default=0, help="check the first N windows left (a trial)")
    parser.add_argument("--windows", metavar="TABLE", help="check the windows of a table instead (a trial)")
    parser.add_argument("--compare", metavar="RUN", help="count a sign-off run's markers in the same windows beside these")
    parser.add_argument("--keep", action="store_true", help="keep each window's clip")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()
    if arguments.whole == bool(arguments.drawn):
        parser.error("give either --drawn RUN... or --whole")
    if not arguments.stock and not arguments.write_stock:
        parser.error("give --stock SOURCE... or --write-stock FILE")

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        # Inputs
        for path in (arguments.gds, arguments.def_file, arguments.deck):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise RestError(f"{path} is missing or empty")
        text = deck_text(arguments.deck)
        deck_path = os.path.join(arguments.out, "deck.drc")
        with open(deck_path, "w") as target:
            target.write(text)
        compared = same_deck(text, arguments.drawn + [source for source in arguments.stock if os.path.isdir(source)])
        stock = stock_rules(arguments.stock)
        allowed = set().union(*stock.values()) if stock else set()
        block = set(block_stock(arguments.block)) if arguments.block else None

        grid = drc_windows.Grid.of_def(arguments.def_file, arguments.window)
        with open(arguments.def_file) as source:
            design = next((line.split()[1] for line in source if line.startswith("DESIGN ")), None)
        layout = db.Layout()
        layout.read(arguments.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [design]:
            raise RestError(f"{arguments.gds}: top cells {tops}, against the DEF's design {design}")
        del layout

        # Windows left to the deck
        reach = 0.6 + 0.05
        drawn = {} if arguments.whole else drawn_windows(grid, arguments.drawn, reach, 0.5)
        every = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
        rest = [window for window in every if window not in drawn]
        if arguments.windows:
            rest = drc_windows.read_window_table(grid, arguments.windows)
        if arguments.only:
            rest = rest[:arguments.only]
    except (RestError, drc_windows.GridError, RuntimeError, OSError) as error:
        fail(error)

    say(f"layout   {arguments.gds}")
    say(f"deck     {arguments.deck}, the same text as {compared} sign-off runs' deck.drc")
    say(f"grid     {grid.describe()}, {len(every)} windows")
    say(f"drawn    {len(drawn)} windows by {len(arguments.drawn)} sign-off runs" if not arguments.whole else "drawn    none, every window checked")
    say(f"checked  {len(rest)} windows here, halo {arguments.halo} um, {arguments.jobs} jobs")
    for source, rules in stock.items():
        say(f"stock    {source}: {' '.join(sorted(rules))}")
    say(f"allowed  {len(allowed)} rules: {' '.join(sorted(allowed))}")
    if block is not None:
        say(f"block    {arguments.block}: {len(block)} rules, of them not allowed here: "
            f"{' '.join(sorted(block - allowed)) or 'none'}; allowed and not broken there: {' '.join(sorted(allowed - block)) or 'none'}")

    # Windows side by side, each job reading the layout once
    folder = os.path.join(arguments.out, "windows")
    os.makedirs(folder, exist_ok=True)
    settings = {"top": design, "halo": arguments.halo, "folder": os.path.abspath(folder),
                "deck": os.path.abspath(deck_path), "klayout": arguments.klayout, "timeout": arguments.timeout,
                "keep": arguments.keep, "tap_cells": arguments.tap_cells, "tap_reach": 30.0, "tap_clearance": 0.5}
    tasks = [(column, row, grid.box(column, row)) for column, row in rest]
    results = []
    with multiprocessing.Pool(arguments.jobs, initializer=load, initargs=(arguments.gds, design, settings)) as pool:
        for result in pool.imap_unordered(check_window, tasks):
            results.append(result)
            state = result["error"] or f"{len(result['markers'])} markers"
            print(f"  {len(results):5d}/{len(tasks)} window {result['column']:3d},{result['row']:3d} "
                  f"{result['seconds']:6.1f} s  {state}", flush=True)

    # Markers, each counted once where windows share it
    errors = [result["error"] for result in results if result["error"]]
    seen = {}
    for result in sorted(results, key=lambda result: (result["row"], result["column"])):
        for marker in result["markers"]:
            seen.setdefault(marker, (result["column"], result["row"]))
    by_rule = {}
    for marker in seen:
        by_rule[marker[0]] = by_rule.get(marker[0], 0) + 1
    foreign = {rule: count for rule, count in by_rule.items() if rule not in allowed}

    markers_path = os.path.join(arguments.out, "markers.txt")
    with open(markers_path, "w") as target:
        target.write(f"{'rule':24s} {'column':>6s} {'row':>4s} {'left':>10s} {'bottom':>10s} {'right':>10s} {'top':>10s} class\n")
        for marker, (column, row) in sorted(seen.items(), key=lambda item: (item[0][0], item[1][1], item[1][0], item[0][1:])):
            kind = "stock" if marker[0] in allowed else ("FOREIGN" if arguments.stock else "found")
            target.write(f"{marker[0]:24s} {column:6d} {row:4d} {marker[1]:10.4f} {marker[2]:10.4f} "
                         f"{marker[3]:10.4f} {marker[4]:10.4f} {kind}\n")

    seconds = sum(result["seconds"] for result in results)
    say(f"run      {len(results)} windows in {time.time() - started:.0f} s on {arguments.jobs} jobs "
        f"({seconds:.0f} s of deck and clip, {seconds / max(len(results), 1):.1f} s a window)")
    no_tap = sum(1 for result in results if not result["error"] and result.get("tap_um") is None)
    say(f"taps     {no_tap} windows had no tap within 30 um clear of the clip to copy in")
    checked = {(result["column"], result["row"]) for result in results if not result["error"]}
    covered = len(set(drawn) | checked)
    say(f"coverage {len(drawn)} drawn, {len(checked)} here, {covered} of {len(every)} windows together")
    say(f"markers  {len(seen)} in the windows, listed in {markers_path}")
    for rule in sorted(by_rule):
        kind = "stock" if rule in allowed else ("NOT STOCK" if arguments.stock else "found")
        say(f"  {rule:24s} {by_rule[rule]:7d}  {kind}")
    for error in errors:
        say(f"error    {error}")

    if arguments.write_stock:
        with open(arguments.write_stock, "w") as target:
            target.write(f"# stock block {os.path.basename(arguments.gds)}: rules with markers in its whole check\n")
            for rule in sorted(by_rule):
                target.write(f"{rule} {by_rule[rule]}\n")
        say(f"stock    {len(by_rule)} rules written to {arguments.write_stock}")

    # Verdict
    reasons = []
    if errors:
        reasons.append(f"{len(errors)} windows with no result")
    if foreign and arguments.stock:
        reasons.append(f"markers of rules outside the stock class: {', '.join(f'{rule} ({count})' for rule, count in sorted(foreign.items()))}")
    if arguments.compare:
        for line in compare(arguments.compare, results, by_rule):
            say(line)
    if covered != len(every) and not (arguments.only or arguments.windows):
        reasons.append(f"{len(every) - covered} windows of the die unchecked")
    if arguments.only or arguments.windows:
        reasons.append(f"a trial of {len(results)} windows covers no die")
    say(f"DRC REST {'FAIL: ' + '; '.join(reasons) if reasons else 'PASS'}")
    with open(report_path, "w") as target:
        target.write("\n".join(lines) + "\n")
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
