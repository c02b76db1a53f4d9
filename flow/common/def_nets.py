#!/usr/bin/env python3
# ============================================================================
# def_nets.py: net entries of a DEF, spliced and compared
# ============================================================================

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def nets_section(lines, path):
    """Start and end line of NETS, and each entry's name and text."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;$", line):
            start = number
        elif start is not None and line == "END NETS":
            end = number
            break
    if start is None or end is None:
        sys.exit(f"def_nets: {path} has no NETS section")
    entries = {}
    order = []
    name = None
    text = []
    for number in range(start + 1, end):
        line = lines[number]
        match = re.match(r"^    - (\S+)", line)
        if match:
            if name is not None:
                sys.exit(f"def_nets: {path} line {number + 1}: entry {name} not closed")
            name = match.group(1)
            text = []
        elif name is None:
            sys.exit(f"def_nets: {path} line {number + 1}: unparsed line: {line}")
        text.append(line)
        if line.rstrip().endswith(";"):
            if name in entries:
                sys.exit(f"def_nets: {path}: net {name} stands twice")
            entries[name] = "\n".join(text)
            order.append(name)
            name = None
    if name is not None:
        sys.exit(f"def_nets: {path}: entry {name} not closed at END NETS")
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        sys.exit(f"def_nets: {path} declares {declared} nets and holds {len(entries)}")
    return start, end, order, entries


# ============================================================================
# Splice
# ============================================================================

def splice(arguments):
    lines = read_lines(arguments.placed)
    start, end, order, entries = nets_section(lines, arguments.placed)
    _, _, _, routed = nets_section(read_lines(arguments.routed), arguments.routed)
    names = [name for name in order if name.startswith(arguments.prefix)]
    if not names:
        sys.exit(f"def_nets: {arguments.placed} has no net named {arguments.prefix}*")
    for name in names:
        if name not in routed:
            sys.exit(f"def_nets: {arguments.routed} lacks the net {name}")
        if "+ ROUTED" not in routed[name]:
            sys.exit(f"def_nets: {arguments.routed} holds no wiring for {name}")
        entries[name] = routed[name]
    body = [entries[name] for name in order]
    text = lines[: start + 1] + body + lines[end:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"def_nets: {len(names)} nets of {arguments.routed} spliced into {arguments.out}")


# ============================================================================
# Compare
# ============================================================================

def compare(arguments):
    _, _, start_order, start = nets_section(read_lines(arguments.start), arguments.start)
    _, _, _, final = nets_section(read_lines(arguments.final), arguments.final)
    changed = [name for name in start_order if name in final and final[name] != start[name]]
    missing = [name for name in start_order if name not in final]
    added = sorted(name for name in final if name not in start)
    strangers = [name for name in added if not name.startswith(arguments.prefix)]
    unrouted = [name for name in added if "+ ROUTED" not in final[name]]

    rows = [
        ("Nets at the start", len(start)),
        ("Nets after", len(final)),
        ("Start nets with other text", len(changed)),
        ("Start nets missing", len(missing)),
        (f"Nets added, {arguments.prefix}*", len(added) - len(strangers)),
        ("Nets added, other names", len(strangers)),
        ("Added nets without wiring", len(unrouted)),
    ]
    report = [f"{label:<34} {value}" for label, value in rows]
    for label, names in (("Changed", changed), ("Missing", missing), ("Other added", strangers),
                         ("Unrouted", unrouted)):
        if names:
            report.append(f"{label}: {' '.join(names[:20])}{' ...' if len(names) > 20 else ''}")
    text = "\n".join(report) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    if changed or missing or strangers or unrouted or not added:
        sys.exit(f"def_nets: FAIL: {arguments.final} against {arguments.start}")
    print(f"def_nets: every start net's entry of {arguments.final} is as in {arguments.start}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--placed", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--prefix", default="spare_")
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--prefix", default="spare_")
    command.add_argument("--report")
    arguments = parser.parse_args()
    {"splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
