#!/usr/bin/env python3
# ==============================================================================
# ir_flat.py               Static drop of both levels, partition current spread
# ==============================================================================
"""Static drop of the top's grid from M6 to M9, with each partition's current
spread along its M6 supply pins and its own drop added.

Usage: ir_flat.py --def TOP.def --lef PARTITION.lef --instances POWER.tsv
                  --partition-report REPORT.json --sources CONFIG.toml
                  --report OUT.rpt [--volts 0.7] [--limit 2.0]
"""

import argparse
import bisect
import json
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve
from scipy.spatial import cKDTree

# ------------------------------------------------------------------------------
# Kit resistances
# ------------------------------------------------------------------------------
# Sheet resistance in ohm per square, and via resistance in ohm per cut.
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"VIA67": ("M6", "M7", 8.2), "VIA78": ("M7", "M8", 8.2), "VIA89": ("M8", "M9", 6.3)}
HORIZONTAL = {"M6", "M8"}
RAILS = ("VDD", "VSS")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    straps = {rail: [] for rail in RAILS}
    vias = {rail: [] for rail in RAILS}
    block = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for chunk in re.split(r"\n\s*-\s+", block)[1:]:
        rail = chunk.split()[0]
        if rail not in straps:
            continue
        for line in chunk.splitlines():
            wire = re.search(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if wire and wire.group(1) in SHEET:
                layer, width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps[rail].append((layer, int(width) / scale, int(x0) / scale, int(y0) / scale,
                                     int(x1) / scale, int(y1) / scale))
                continue
            via = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)\s+(VIA\d\d)\b", line)
            if via and via.group(3) in CUT:
                vias[rail].append((via.group(3), int(via.group(1)) / scale, int(via.group(2)) / scale))
    return components, straps, vias


def read_pins(path):
    """M6 rectangles of each supply pin of the partition, in its own frame."""
    pins = {rail: [] for rail in RAILS}
    text = open(path).read()
    for rail in RAILS:
        body = re.search(r"PIN %s\b(.*?)END %s\b" % (rail, rail), text, re.S)
        if not body:
            raise ValueError(f"{path}: no pin {rail}")
        layer = None
        for line in body.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                pins[rail].append(tuple(float(value) for value in words[1:5]))
    return pins


def read_sources(path):
    config = tomllib.load(open(path, "rb"))
    sources = config["power"]["sources"]
    return {rail: [(point[1], point[2]) for point in sources[rail] if point[0] == "M9"] for rail in RAILS}


# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------
class Shapes:
    """Straps of one layer, found by the point that a via stands on."""

    def __init__(self, layer):
        self.layer = layer
        self.horizontal = layer in HORIZONTAL
        self.items = []

    def add(self, centre, low, high, width):
        self.items.append((centre, low, high, width))
        return len(self.items) - 1

    def index(self):
        self.order = sorted(range(len(self.items)), key=lambda item: self.items[item][0])
        self.centres = [self.items[item][0] for item in self.order]
        self.reach = max((item[3] for item in self.items), default=0) / 2

    def find(self, x, y):
        across, along = (y, x) if self.horizontal else (x, y)
        first = bisect.bisect_left(self.centres, across - self.reach - 1e-6)
        for position in range(first, len(self.order)):
            centre, low, high, width = self.items[self.order[position]]
            if centre > across + self.reach + 1e-6:
                break
            if abs(across - centre) <= width / 2 + 1e-6 and low - 1e-6 <= along <= high + 1e-6:
                return self.order[position]
        return None


class Network:
    def __init__(self):
        self.nodes = {}
        self.rows, self.columns, self.values = [], [], []
        self.where = []

    def node(self, key, x, y):
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
            self.where.append((x, y))
        return self.nodes[key]

    def resistor(self, first, second, ohms):
        if first == second:
            return
        conductance = 1.0 / max(ohms, 1e-6)
        self.rows += [first, second, first, second]
        self.columns += [first, second, second, first]
        self.values += [conductance, conductance, -conductance, -conductance]


def build_rail(rail, straps, vias, pin_shapes, sources):
    layers = {layer: Shapes(layer) for layer in SHEET}
    kinds = {layer: [] for layer in SHEET}
    for layer, width, x0, y0, x1, y1 in straps:
        shapes = layers[layer]
        if shapes.horizontal:
            kinds[layer].append(shapes.add(y0, min(x0, x1), max(x0, x1), width))
        else:
            kinds[layer].append(shapes.add(x0, min(y0, y1), max(y0, y1), width))
    top_m6 = len(layers["M6"].items)
    pin_owner = {}
    for owner, (x0, y0, x1, y1) in pin_shapes:
        pin_owner[layers["M6"].add((y0 + y1) / 2, x0, x1, y1 - y0)] = owner
    for shapes in layers.values():
        shapes.index()

    # Vias of one crossing act as one resistor.
    crossings = defaultdict(lambda: [0, 0.0, 0.0])
    for name, x, y in vias:
        lower, upper, _ = CUT[name]
        below = layers[lower].find(x, y)
        above = layers[upper].find(x, y)
        if below is None or above is None:
            continue
        entry = crossings[(name, below, above)]
        entry[0] += 1
        entry[1] += x
        entry[2] += y

    network = Network()
    stops = defaultdict(list)
    for (name, below, above), (count, sum_x, sum_y) in crossings.items():
        lower, upper, ohms = CUT[name]
        x, y = sum_x / count, sum_y / count
        first = network.node((lower, below, round(x, 4), round(y, 4)), x, y)
        second = network.node((upper, above, round(x, 4), round(y, 4)), x, y)
        network.resistor(first, second, ohms / count)
        stops[(lower, below)].append((x, y, first))
        stops[(upper, above)].append((x, y, second))

    fixed = []
    shapes_m9 = layers["M9"]
    for x, y in sources:
        strap = shapes_m9.find(x, y)
        if strap is None:
            raise ValueError(f"{rail}: source ({x}, {y}) lies on no M9 strap")
        point = network.node(("M9", strap, round(x, 4), round(y, 4)), x, y)
        stops[("M9", strap)].append((x, y, point))
        fixed.append(point)

    # Strap pieces between neighbouring stops.
    for (layer, strap), points in stops.items():
        shapes = layers[layer]
        centre, low, high, width = shapes.items[strap]
        axis = 0 if shapes.horizontal else 1
        points.sort(key=lambda point: point[axis])
        for before, after in zip(points, points[1:]):
            length = after[axis] - before[axis]
            network.resistor(before[2], after[2], SHEET[layer] * max(length, 1e-4) / width)

    pin_nodes = defaultdict(list)
    for strap, owner in pin_owner.items():
        centre, low, high, width = layers["M6"].items[strap]
        points = sorted(stops.get(("M6", strap), []))
        if not points:
            raise ValueError(f"{rail}: a pin of {owner} at y {centre:.3f} has no via")
        # Each stop takes the pin's length out to the midpoints of its neighbours.
        edges = [low] + [(a[0] + b[0]) / 2 for a, b in zip(points, points[1:])] + [high]
        for point, left, right in zip(points, edges, edges[1:]):
            pin_nodes[owner].append((point[2], right - left))

    top_nodes = [node for (layer, strap), points in stops.items() if layer == "M6" and strap < top_m6
                 for _, _, node in points]
    return network, fixed, pin_nodes, top_nodes


def solve(network, fixed, load):
    size = len(network.nodes)
    matrix = coo_matrix((network.values, (network.rows, network.columns)), shape=(size, size)).tocsr()
    count, label = connected_components(matrix, directed=False)
    fed = set(label[fixed])
    cut_off = [node for node in range(size) if label[node] not in fed and load[node] > 0]
    if cut_off:
        x, y = network.where[cut_off[0]]
        raise ValueError(f"{len(cut_off)} loaded nodes are cut off from the bumps, first at ({x:.3f}, {y:.3f})")
    free = np.array([node for node in range(size) if label[node] in fed and node not in set(fixed)])
    drop = np.zeros(size)
    reduced = matrix[free][:, free].tocsc()
    drop[free] = spsolve(reduced, load[free])
    return drop


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(arguments):
    components, straps, vias = read_def(arguments.def_file)
    pins = read_pins(arguments.lef)
    sources = read_sources(arguments.sources)
    partition_report = json.load(open(arguments.partition_report))
    partition_mw = partition_report["figures"]["power_mw"]
    partition_drop = {}
    for item in partition_report["checks"]["ir"]["items"]:
        rail = item["name"].split("/")[-1]
        partition_drop[rail] = float(item["text"].split("%")[0])

    watts = {}
    for line in open(arguments.instances).read().splitlines()[1:]:
        fields = line.split("\t")
        watts[fields[0].replace("\\", "")] = float(fields[5])
    partitions = sorted(name for name, value in components.items() if value[0] == arguments.partition)
    if not partitions:
        raise ValueError(f"no instance of {arguments.partition}")

    lines = []
    verdicts = []
    limit_mv = arguments.limit / 100 * arguments.volts * 1000
    for rail in RAILS:
        pin_shapes = []
        for name in partitions:
            master, origin_x, origin_y, orient = components[name]
            if orient != "N":
                raise ValueError(f"{name} is not in R0")
            for x0, y0, x1, y1 in pins[rail]:
                pin_shapes.append((name, (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)))
        network, fixed, pin_nodes, top_nodes = build_rail(rail, straps[rail], vias[rail], pin_shapes, sources[rail])
        load = np.zeros(len(network.nodes))

        # Partition current spread along its pins by length.
        for name in partitions:
            amps = partition_mw / 1000 / arguments.volts
            total = sum(length for _, length in pin_nodes[name])
            for node, length in pin_nodes[name]:
                load[node] += amps * length / total

        # Top cells at the nearest joint of a top M6 strap.
        if not top_nodes:
            raise ValueError(f"{rail}: no top M6 strap joins M7")
        tree = cKDTree([network.where[node] for node in top_nodes])
        top_amps = 0.0
        for name, (master, x, y, orient) in components.items():
            if master == arguments.partition or watts.get(name, 0.0) <= 0.0:
                continue
            _, nearest = tree.query((x, y))
            load[top_nodes[nearest]] += watts[name] / arguments.volts
            top_amps += watts[name] / arguments.volts

        drop = solve(network, fixed, load) * 1000
        worst_top = max(top_nodes, key=lambda node: drop[node])
        lines.append(f"{rail}: {len(network.nodes)} nodes, {len(fixed)} source points, "
                     f"{len(partitions) * partition_mw / arguments.volts:.1f} mA in partitions, {top_amps * 1000:.1f} mA in top cells")
        x, y = network.where[worst_top]
        lines.append(f"{rail}: top cells           {drop[worst_top]:7.2f} mV at ({x:.3f}, {y:.3f}), below M6 not counted")
        worst = None
        for name in partitions:
            nodes = [node for node, _ in pin_nodes[name]]
            node = max(nodes, key=lambda node: drop[node])
            x, y = network.where[node]
            mean = sum(drop[node] * length for node, length in pin_nodes[name]) / sum(length for _, length in pin_nodes[name])
            lines.append(f"{rail}: {name:<19} {drop[node]:7.2f} mV worst pin point at ({x:.3f}, {y:.3f}), {mean:.2f} mV mean over pins")
            if worst is None or drop[node] > worst[0]:
                worst = (drop[node], name, x, y)
        own_mv = partition_drop[rail] / 100 * arguments.volts * 1000
        total_mv = worst[0] + own_mv
        lines.append(f"{rail}: partition's own     {own_mv:7.2f} mV ({partition_drop[rail]:.3f} %, its sign-off run)")
        verdict = "PASS" if total_mv <= limit_mv and drop[worst_top] <= limit_mv else "FAIL"
        verdicts.append(f"{verdict} drop/{rail} {total_mv / arguments.volts / 10:.3f} % (at most {arguments.limit}), "
                        f"{total_mv:.2f} mV at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f}): "
                        f"{worst[0]:.2f} mV top grid and {own_mv:.2f} mV partition")
    return lines, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--partition", default="cwr_packer")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0)
    arguments = parser.parse_args()

    try:
        lines, verdicts = check(arguments)
    except Exception as error:
        lines, verdicts = [], [f"FAIL ir-flat could not run: {error}"]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + verdicts) + "\n")
    print("\n".join(verdicts))
    return 0 if all(line.startswith("PASS") for line in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
