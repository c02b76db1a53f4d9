#!/usr/bin/env python3
# ============================================================================
# check_metal.py: a metal revision against its start DEF
# ============================================================================

import argparse
import sys


def entries(path, section):
    """Each entry of a DEF section by name, its words joined by one space."""
    found = {}
    inside = False
    seen = False
    words = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            parts = line.split()
            if not inside:
                if parts[:1] == [section]:
                    inside = True
                    seen = True
                continue
            if parts[:2] == ["END", section]:
                if words:
                    raise ValueError(f"{path}:{number}: {section} ends inside an entry")
                inside = False
                continue
            if not words and parts[:1] != ["-"]:
                raise ValueError(f"{path}:{number}: not an entry of {section}: {line.strip()}")
            words.extend(parts)
            if line.rstrip().endswith(";"):
                found[words[1]] = " ".join(words)
                words = []
    if not seen or inside:
        raise ValueError(f"{path}: no complete {section} section")
    return found


def cell_fields(entry):
    """Master, status, location and orientation of a component entry."""
    words = entry.rstrip(" ;").split()
    master = words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            place = tuple(words[index:index + 6]) if word != "UNPLACED" else (word,)
    return master, place


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="nets that the stage routed, one a line")
    parser.add_argument("--nets-max", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        listed = {line.strip() for line in file if line.strip()}

    lines = []
    failures = []
    try:
        start_cells = entries(args.start, "COMPONENTS")
        final_cells = entries(args.final, "COMPONENTS")
        start_nets = entries(args.start, "NETS")
        final_nets = entries(args.final, "NETS")
        start_special = entries(args.start, "SPECIALNETS")
        final_special = entries(args.final, "SPECIALNETS")
        start_pins = entries(args.start, "PINS")
        final_pins = entries(args.final, "PINS")
    except (OSError, ValueError) as error:
        print(f"METAL CHECK FAIL: {error}")
        sys.exit(1)

    # Cells, fill included
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = []
    resized = []
    for name in sorted(set(start_cells) & set(final_cells)):
        start_master, start_place = cell_fields(start_cells[name])
        final_master, final_place = cell_fields(final_cells[name])
        if start_master != final_master:
            resized.append(name)
        if start_place != final_place:
            moved.append(name)
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        lines.append(f"cells_{label:<8} {len(names):6d}  {' '.join(names[:10])}")
        if names:
            failures.append(f"{len(names)} cells {label}")

    # Nets: any change of pins or wiring counts
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    changed = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])
    rerouted = sorted(set(changed) | set(new_nets))
    lines.append(f"nets_added      {len(new_nets):6d}  {' '.join(new_nets)}")
    lines.append(f"nets_removed    {len(lost_nets):6d}  {' '.join(lost_nets)}")
    lines.append(f"nets_rerouted   {len(rerouted):6d}  {' '.join(rerouted)}")
    if lost_nets:
        failures.append(f"{len(lost_nets)} nets removed")
    unlisted = sorted(set(rerouted) - listed)
    unchanged = sorted(listed - set(rerouted))
    if unlisted:
        failures.append(f"{len(unlisted)} nets changed that the stage did not route: {' '.join(unlisted[:10])}")
    if unchanged:
        failures.append(f"{len(unchanged)} routed nets unchanged: {' '.join(unchanged[:10])}")
    if len(rerouted) > args.nets_max:
        failures.append(f"{len(rerouted)} nets rerouted, over {args.nets_max}")

    # Supplies and ports stay as they are
    for label, start, final in (("special nets", start_special, final_special), ("pins", start_pins, final_pins)):
        differ = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
        lines.append(f"{label.replace(' ', '_') + '_changed':<15} {len(differ):6d}  {' '.join(differ[:10])}")
        if differ:
            failures.append(f"{len(differ)} {label} changed")

    verdict = "METAL CHECK PASS" if not failures else "METAL CHECK FAIL: " + "; ".join(failures)
    with open(args.report, "w") as file:
        file.write(f"{args.final} against {args.start}, {len(start_cells)} cells and {len(start_nets)} nets at the start\n\n")
        file.write("\n".join(lines) + "\n\n" + verdict + "\n")
    print("\n".join(lines))
    print(verdict)
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
