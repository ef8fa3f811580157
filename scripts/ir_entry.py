#!/usr/bin/env python3
# ==============================================================================
# ir_entry.py              Drop of the top grid with current at pin middles
# ==============================================================================
"""Static drop of the top's grid from M6 to M9 with each partition's current
entering at the middle of its M6 supply pins, as the sign-off analysis joins a
hardened block, and the split of the worst entry's drop by layer along its
path to the bumps. A diagnosis, not a check: it passes or fails nothing.

Usage: ir_entry.py --def TOP.def --lef PARTITION.lef --instances POWER.tsv
                   --partition-report REPORT.json --sources CONFIG.toml
                   --report OUT.rpt [--volts 0.7]
"""

import argparse
import json
import os
import sys
from collections import defaultdict

import numpy as np
from scipy.spatial import cKDTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_flat  # noqa: E402

VIA_NAMES = {("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}


class TracedNetwork(ir_flat.Network):
    """Network that keeps every resistor for the path walk."""

    def __init__(self):
        super().__init__()
        self.resistors = []

    def resistor(self, first, second, ohms):
        if first != second:
            self.resistors.append((first, second, max(ohms, 1e-6)))
        super().resistor(first, second, ohms)


def pin_middles(pin_shapes):
    middles = defaultdict(list)
    for owner, (x0, y0, x1, y1) in pin_shapes:
        middles[owner].append(((x0 + x1) / 2, (y0 + y1) / 2))
    return middles


def analyse(arguments):
    components, straps, vias = ir_flat.read_def(arguments.def_file)
    pins = ir_flat.read_pins(arguments.lef)
    sources = ir_flat.read_sources(arguments.sources)
    partition_mw = json.load(open(arguments.partition_report))["figures"]["power_mw"]
    watts = {}
    for line in open(arguments.instances).read().splitlines()[1:]:
        fields = line.split("\t")
        watts[fields[0].replace("\\", "")] = float(fields[5])
    partitions = sorted(name for name, value in components.items() if value[0] == arguments.partition)

    ir_flat.Network = TracedNetwork
    lines = []
    for rail in ir_flat.RAILS:
        pin_shapes = []
        for name in partitions:
            master, origin_x, origin_y, orient = components[name]
            for x0, y0, x1, y1 in pins[rail]:
                pin_shapes.append((name, (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)))
        network, fixed, pin_nodes, top_nodes = ir_flat.build_rail(rail, straps[rail], vias[rail], pin_shapes, sources[rail])
        layer_of = {index: key[0] for key, index in network.nodes.items()}
        strap_of = {index: key[1] for key, index in network.nodes.items()}
        top_m6 = sum(1 for layer, *_ in straps[rail] if layer == "M6")

        # Each partition's node joins the stop nearest each pin middle.
        entries = {}
        for name, middles in pin_middles(pin_shapes).items():
            node = network.node(("block", name, 0, 0), *middles[0])
            layer_of[node] = "block"
            stops = [stop for stop, _ in pin_nodes[name]]
            tree = cKDTree([network.where[stop] for stop in stops])
            entries[name] = (node, [])
            for middle in middles:
                _, nearest = tree.query(middle)
                network.resistor(node, stops[nearest], 1e-3)
                entries[name][1].append(stops[nearest])

        load = np.zeros(len(network.nodes))
        for name in partitions:
            load[entries[name][0]] += partition_mw / 1000 / arguments.volts
        tree = cKDTree([network.where[node] for node in top_nodes])
        for name, (master, x, y, orient) in components.items():
            if master == arguments.partition or watts.get(name, 0.0) <= 0.0:
                continue
            _, nearest = tree.query((x, y))
            load[top_nodes[nearest]] += watts[name] / arguments.volts

        drop = ir_flat.solve(network, fixed, load) * 1000
        lines.append(f"{rail}: {partition_mw:.2f} mW a partition, current entering at the pin middles")
        for name in partitions:
            lines.append(f"{rail}: {name:<10} {drop[entries[name][0]]:7.2f} mV at its node")
        worst = max(partitions, key=lambda name: drop[entries[name][0]])

        # Currents through every resistor, and the walk from the worst node
        # along the largest current towards the bumps.
        outgoing = defaultdict(list)
        for first, second, ohms in network.resistors:
            amps = (drop[first] - drop[second]) / ohms / 1000
            outgoing[first].append((amps, second, ohms))
            outgoing[second].append((-amps, first, ohms))

        def kind(first, second):
            a, b = layer_of[first], layer_of[second]
            if "block" in (a, b):
                return "partition node to pin middle"
            if a == b:
                if a == "M6":
                    return "M6 pin piece" if strap_of[first] >= top_m6 and strap_of[second] >= top_m6 else "M6 top strap"
                return f"{a} strap"
            return VIA_NAMES[tuple(sorted((a, b)))]

        fixed_set = set(fixed)
        node = entries[worst][0]
        parts = defaultdict(float)
        order = []
        steps = 0
        while node not in fixed_set and steps < 10000:
            amps, after, ohms = max(outgoing[node])
            if amps <= 0:
                break
            label = kind(node, after)
            if label not in parts:
                order.append(label)
            parts[label] += drop[node] - drop[after]
            node = after
            steps += 1
        lines.append(f"{rail}: worst {worst}, {drop[entries[worst][0]]:.2f} mV, split along its largest current:")
        for label in order:
            lines.append(f"{rail}:   {label:<30} {parts[label]:6.2f} mV")

        # Middle crossings of the worst partition
        v6 = []
        for stop in entries[worst][1]:
            for amps, after, ohms in outgoing[stop]:
                if layer_of[after] == "M7":
                    v6.append((amps * 1000, ohms))
        v6.sort(reverse=True)
        total = sum(amps for amps, _ in v6)
        lines.append(f"{rail}: V6 at the {len(entries[worst][1])} middle crossings of {worst}: {total:.1f} mA in all, "
                     f"largest {v6[0][0]:.3f} mA through {v6[0][1]:.2f} ohm ({8.2 / v6[0][1]:.0f} cuts)")
    return lines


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
    arguments = parser.parse_args()
    lines = analyse(arguments)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
