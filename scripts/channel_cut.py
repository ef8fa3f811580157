#!/usr/bin/env python3
"""Count the signal nets whose routed wires cross a vertical cut of a channel.

    channel_cut.py ROUTED.def --x X --low LOW --high HIGH

Counts the nets with a horizontal wire across x = X um between y = LOW and
y = HIGH um, in all and by layer. Supply nets (SPECIALNETS) are not read.
Exits 1 if the DEF holds no routed signal net or the cut crosses none.
"""
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)")


def crossing_layers(lines, cut, low, high):
    layers = set()
    for line in lines:
        match = SEGMENT.search(line)
        if not match:
            continue
        layer, rest = match.groups()
        previous = None
        for px, py in POINT.findall(rest):
            x = previous[0] if px == "*" else int(px)
            y = previous[1] if py == "*" else int(py)
            if previous is not None:
                (x0, y0), (x1, y1) = previous, (x, y)
                if y0 == y1 and low <= y0 <= high and min(x0, x1) < cut < max(x0, x1):
                    layers.add(layer)
            previous = (x, y)
    return layers


def main():
    parser = argparse.ArgumentParser(description="Nets across a vertical cut of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--x", type=float, required=True)
    parser.add_argument("--low", type=float, required=True)
    parser.add_argument("--high", type=float, required=True)
    args = parser.parse_args()

    units = None
    in_nets = False
    nets = []
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    nets.append([])
                elif nets:
                    nets[-1].append(stripped)
    if units is None:
        print("no UNITS line in the DEF", file=sys.stderr)
        return 1

    cut, low, high = (round(value * units) for value in (args.x, args.low, args.high))
    routed = 0
    crossing = 0
    by_layer = Counter()
    for lines in nets:
        if any("ROUTED" in line for line in lines):
            routed += 1
        layers = crossing_layers(lines, cut, low, high)
        if layers:
            crossing += 1
            by_layer.update(layers)
    if routed == 0:
        print("no routed signal net in the DEF", file=sys.stderr)
        return 1
    print(f"cut x = {args.x} um, y = {args.low} to {args.high} um: {crossing} of {routed} routed nets cross")
    for layer in sorted(by_layer):
        print(f"  {layer:4s} {by_layer[layer]:5d}")
    if crossing == 0:
        print("the cut crosses no routed net", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
