# ============================================================================
# spare_layout.py: cells, registers and spare clusters of a DEF
# ============================================================================

import math
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def read_sizes(lef_paths):
    """Width and height in um of every macro of the LEFs."""
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, classes


class Cell:
    def __init__(self, name, master, x, y, width, height, kind, orient="N"):
        self.name = name
        self.orient = orient
        self.master = master
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.kind = kind

    @property
    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)


def read_cells(def_path, sizes, classes):
    """Every placed component, with its class: block, fill, tap, tie or core."""
    cells = []
    units = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                sys.exit(f"spare_layout: unparsed component in {def_path}: {line.strip()}")
            name, master, _, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"spare_layout: no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            kind_class = classes.get(master, "")
            if kind_class.startswith("BLOCK") or kind_class.startswith("RING"):
                kind = "block"
            elif kind_class == "CORE SPACER":
                kind = "fill"
            elif kind_class == "CORE WELLTAP":
                kind = "tap"
            else:
                kind = "core"
            cells.append(Cell(name, master, int(x) / units, int(y) / units, width, height, kind, orient))
    if units is None or not cells:
        sys.exit(f"spare_layout: no units or no components in {def_path}")
    return cells


def die_area(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) for value in match.groups()]
    sys.exit(f"spare_layout: no DIEAREA in {def_path}")


def is_register(cell):
    return cell.kind == "core" and REGISTER.match(cell.master) is not None


def distance(first, second):
    """Manhattan distance in um, as wires run."""
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clusters_of(cells, prefix="spare_"):
    """Spare cells by cluster name (spare_<cluster>_<kind>_<n>)."""
    clusters = {}
    for cell in cells:
        if cell.name.startswith(prefix):
            cluster = cell.name[len(prefix):].split("_")[0]
            clusters.setdefault(cluster, []).append(cell)
    return clusters


def cluster_centre(members):
    xs = [cell.centre[0] for cell in members]
    ys = [cell.centre[1] for cell in members]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def median_point(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (xs[len(xs) // 2], ys[len(ys) // 2])


def port_cells(def_path, prefix):
    """Cells on the nets of the ports whose names start with prefix."""
    cells = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside and line.startswith("    - "):
                pairs = re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0])
                if any(first == "PIN" and second.startswith(prefix) for first, second in pairs):
                    cells.update(first for first, _ in pairs if first != "PIN")
    return cells


def near_points(target, cells, def_path):
    """Points that a cluster must stand near: the registers of an instance
    prefix, or with 'port:' the cells on those ports' nets."""
    if target.startswith("port:"):
        names = port_cells(def_path, target[len("port:"):])
        return [cell.centre for cell in cells if cell.name in names]
    return [cell.centre for cell in cells if is_register(cell) and unescape(cell.name).startswith(target)]


def unescape(name):
    return name.replace("\\", "")


def ceil_share(count, share, size):
    return math.ceil(count * share / size)
