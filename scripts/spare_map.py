#!/usr/bin/env python3
# ============================================================================
# spare_map.py: spare map, distances and supplies of a spare layout
# ============================================================================

import argparse
import re
import sys

import spare_layout as layout


def spare_pins(def_path, prefix):
    """Each spare pin on a net, and each net's spare pins, from NETS."""
    pins = {}
    inside = False
    entry = ""
    with open(def_path) as handle:
        for line in handle:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                entry = line
            else:
                entry += line
            if not line.rstrip().endswith(";"):
                continue
            name = entry.split()[1]
            head = entry.split("+")[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance.startswith(prefix):
                    pins.setdefault(instance, {})[pin] = name
            entry = ""
    return pins


def supplies(def_path, instances, power, ground):
    """Spares on the named supply nets in SPECIALNETS, by wildcard or by name."""
    nets = {}
    inside = False
    entry = ""
    with open(def_path) as handle:
        for line in handle:
            if re.match(r"^SPECIALNETS \d+ ;", line):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                entry = line
            else:
                entry += line
            if line.rstrip().endswith(";"):
                head = entry.split("+ ROUTED")[0].split("+ USE")[0]
                nets[entry.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
                entry = ""
    found = {}
    for net, wanted_pin in ((power, "VDD"), (ground, "VSS")):
        if net not in nets:
            sys.exit(f"spare_map: {def_path} has no special net {net}")
        pairs = nets[net]
        wildcard = ("*", wanted_pin) in pairs
        named = {instance for instance, pin in pairs if pin == wanted_pin}
        found[net] = [name for name in instances if wildcard or name in named]
    # A spare named on another supply net is on the wrong one
    wrong = sorted({instance for net, pairs in nets.items() if net not in (power, ground)
                    for instance, _ in pairs if instance in instances})
    return found, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cluster-size", type=int, required=True)
    parser.add_argument("--share", type=float, default=0.01)
    parser.add_argument("--max-distance", type=float, required=True, help="um, register to nearest cluster")
    parser.add_argument("--near", nargs="*", default=[],
                        help="instance prefixes whose registers, or port:PREFIX whose cells, want clusters near them")
    parser.add_argument("--near-count", type=int, default=2)
    parser.add_argument("--near-distance", type=float, default=25.0)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--tie-pin", default="L")
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--revision", action="store_true",
                        help="a metal revision's DEF: spares on other nets than their tie net are listed as used")
    arguments = parser.parse_args()

    sizes, classes = layout.read_sizes(arguments.lef)
    cells = layout.read_cells(arguments.def_file, sizes, classes)
    spares = [cell for cell in cells if cell.name.startswith(arguments.prefix)]
    logic = [cell for cell in cells if cell.kind == "core" and not cell.name.startswith(arguments.prefix)]
    registers = [cell for cell in logic if layout.is_register(cell)]
    clusters = layout.clusters_of(spares, arguments.prefix)
    centres = {name: layout.cluster_centre(members) for name, members in clusters.items()}
    pins = spare_pins(arguments.def_file, arguments.prefix)
    faults = []

    # Map
    with open(arguments.map, "w") as handle:
        handle.write("# Written by scripts/spare_map.py from the spare layout's DEF\n")
        handle.write("instance\tcell\tx_um\ty_um\torient\ttied_pins\n")
        for cell in sorted(spares, key=lambda cell: cell.name):
            connections = pins.get(cell.name, {})
            handle.write(f"{cell.name}\t{cell.master}\t{cell.x:.3f}\t{cell.y:.3f}\t"
                         f"{cell.orient}\t{' '.join(f'{pin}={net}' for pin, net in sorted(connections.items()))}\n")

    # Ties: every connected spare pin sits on its own cluster's tie net. In
    # a metal revision a spare with any pin on another net is in use.
    used = {}
    tied = 0
    for cell in spares:
        cluster = cell.name[len(arguments.prefix):].split("_")[0]
        for pin, net in pins.get(cell.name, {}).items():
            if net == f"{arguments.prefix}{cluster}_lo":
                tied += 1
            elif arguments.revision:
                used.setdefault(cell.name, []).append(f"{pin}={net}")
            else:
                faults.append(f"{cell.name}/{pin} on {net}, not on its cluster's tie net")

    # Distances
    worst = (0.0, None, None)
    for register in registers:
        cluster, reach = min(((name, layout.distance(register.centre, centre)) for name, centre in centres.items()),
                             key=lambda item: item[1])
        if reach > worst[0]:
            worst = (reach, register.name, cluster)
    if worst[0] > arguments.max_distance:
        faults.append(f"register {worst[1]} lies {worst[0]:.1f} um from the nearest cluster, over {arguments.max_distance}")

    # Spread: the farthest a spare stands from its own cluster's centre
    spread = max(((layout.distance(cell.centre, centres[name]), cell.name)
                  for name, members in clusters.items() for cell in members), default=(0.0, "-"))

    near_lines = []
    for target in arguments.near:
        near = layout.near_points(target, logic, arguments.def_file)
        label = f"cells on the ports {target[5:]}*" if target.startswith("port:") else f"registers of {target}"
        if not near:
            faults.append(f"no cell for {target}")
            continue
        middle = layout.median_point(near)
        reaches = sorted((layout.distance(middle, centre), name) for name, centre in centres.items())
        within = [item for item in reaches if item[0] <= arguments.near_distance]
        near_lines.append(f"{'Median point of the ' + str(len(near)) + ' ' + label + ', um':<56} "
                          f"({middle[0]:.1f}, {middle[1]:.1f})")
        near_lines.append(f"{'Clusters within ' + format(arguments.near_distance, 'g') + ' um of it':<56} {len(within)}")
        for reach, name in reaches[:max(arguments.near_count, 3)]:
            reaches_um = sorted(layout.distance(point, centres[name]) for point in near)
            covered = sum(1 for value in reaches_um if value <= arguments.near_distance)
            near_lines.append(f"  {name:<8} {reach:5.1f} um from it, {reaches_um[0]:5.1f} to {reaches_um[-1]:5.1f} um "
                              f"from the {len(near)} cells, {covered} within {arguments.near_distance:g} um")
        if len(within) < arguments.near_count:
            faults.append(f"{len(within)} clusters within {arguments.near_distance} um of {target}")

    found, wrong = supplies(arguments.def_file, {cell.name for cell in spares}, arguments.power, arguments.ground)
    for net in (arguments.power, arguments.ground):
        if len(found[net]) != len(spares):
            faults.append(f"{len(spares) - len(found[net])} spares off {net}")
    if wrong:
        faults.append(f"spares on other supply nets: {' '.join(wrong[:10])}")

    wanted = layout.ceil_share(len(logic), arguments.share, 1)
    if len(spares) < wanted:
        faults.append(f"{len(spares)} spares, fewer than {arguments.share:.0%} of {len(logic)} logic cells")
    sizes_seen = {len(members) for members in clusters.values()}
    if sizes_seen != {arguments.cluster_size}:
        faults.append(f"clusters of {sorted(sizes_seen)} cells, not {arguments.cluster_size}")

    lines = [
        f"{'Logic cells of the start':<56} {len(logic)}",
        f"{'Registers':<56} {len(registers)}",
        f"{'Clusters':<56} {len(clusters)}",
        f"{'Spare cells':<56} {len(spares)} ({100.0 * len(spares) / len(logic):.2f}% of logic cells)",
        f"{'Spare pins tied to their cluster':<56} {tied}",
        f"{'Largest register-to-cluster distance, um':<56} {worst[0]:.1f} ({layout.unescape(worst[1] or '-')} to {worst[2]})",
        f"{'Largest spare-to-cluster-centre distance, um':<56} {spread[0]:.1f} ({spread[1]})",
    ] + near_lines + [
        f"{'Spares on ' + arguments.power:<56} {len(found[arguments.power])} of {len(spares)}",
        f"{'Spares on ' + arguments.ground:<56} {len(found[arguments.ground])} of {len(spares)}",
    ]
    if arguments.revision:
        lines.append(f"{'Spares in use':<56} {len(used)}")
        lines += [f"  {name:<28} {' '.join(nets)}" for name, nets in sorted(used.items())]
    lines.append("Distances are Manhattan, from a register's centre to the mean of its cluster's cell centres.")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for fault in faults:
            handle.write(f"FAIL: {fault}\n")
    print("\n".join(lines))
    if faults:
        for fault in faults:
            print(f"spare_map: FAIL: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
