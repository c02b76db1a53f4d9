#!/usr/bin/env python3
# ============================================================================
# spare_report.py: stage report of a spare cell stage
# ============================================================================

import argparse
import sys


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                sys.exit(f"spare_report: unparsed line in {path}: {line.rstrip()}")
            values[(words[0], words[1])] = words[2]
    if not values:
        sys.exit(f"spare_report: no figures in {path}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--section", nargs=2, action="append", metavar=("HEADING", "FILE"), required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [arguments.title, "=" * len(arguments.title), ""]
    for heading, path in arguments.section:
        lines += [heading, "-" * len(heading)]
        with open(path) as handle:
            lines += handle.read().rstrip("\n").split("\n")
        lines.append("")

    before = figures(arguments.before)
    after = figures(arguments.after)
    if set(before) != set(after):
        sys.exit(f"spare_report: {arguments.before} and {arguments.after} hold other figures")
    heading = "Flow timing on each layout's own extraction, start against spares"
    lines += [heading, "-" * len(heading)]
    lines.append(f"{'Corner':<8} {'Figure':<18} {'Start':>10} {'Spares':>10}")
    for key in before:
        lines.append(f"{key[0]:<8} {key[1]:<18} {before[key]:>10} {after[key]:>10}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
