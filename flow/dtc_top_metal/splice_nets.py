#!/usr/bin/env python3
# ============================================================================
# splice_nets.py: routed nets of a scratch DEF into the patched DEF
# ============================================================================

import argparse
import sys


def net_entries(lines):
    """Start and end line of each net of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            if start is not None:
                raise ValueError(f"net {name} has no end before END NETS")
            return entries
        if start is None:
            if words[:1] != ["-"] or len(words) < 2:
                raise ValueError(f"line {number + 1} starts no net: {line.strip()}")
            name = words[1]
            start = number
        if line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        sys.exit("splice_nets: no net to splice")
    with open(args.patched) as file:
        patched = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()
    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)

    # Replace from the last entry up, so that earlier line numbers hold
    replaced = []
    for name in names:
        if name not in patched_nets:
            sys.exit(f"splice_nets: {name} is not a net of {args.patched}")
        if name not in routed_nets:
            sys.exit(f"splice_nets: {name} is not a routed net of {args.routed}")
        first, last = routed_nets[name]
        text = routed[first:last]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"splice_nets: {name} has no wiring in {args.routed}")
        replaced.append((patched_nets[name], text))
    for (first, last), text in sorted(replaced, key=lambda item: item[0][0], reverse=True):
        patched[first:last] = text

    with open(args.out, "w") as file:
        file.writelines(patched)
    print(f"splice_nets: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
