#!/usr/bin/env python3
"""Compare a routed level's extracted net capacitance with the kit's layer estimate.

Usage: rc_fit.py ROUTED.def ROUTED.spef SET_RC.tcl [MIN_LENGTH_UM]

For every signal net routed over MIN_LENGTH_UM (50 by default), the estimate is the net's routed length
on each layer times that layer's capacitance per micron in SET_RC.tcl (the kit's set_layer_rc lines);
the extraction is the net's total capacitance in the SPEF. Nets are grouped by the layer that carries
most of their length, and the median ratio of extraction to estimate of each group is printed. The top's
global-route stage (flow/saar_pbm/route_global.tcl) scales the layer capacitances by these medians.
Exits with status 1 when a file cannot be read or no net qualifies.
"""

import re
import statistics
import sys


def layer_capacitance(path):
    """Capacitance per micron of each routing layer, from set_layer_rc lines."""
    caps = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                caps[match.group(1)] = float(match.group(2))
    if not caps:
        raise SystemExit(f"rc_fit: no set_layer_rc capacitance in {path}")
    return caps


def routed_lengths(path):
    """Routed length in um on each layer of every net in the DEF's NETS section."""
    lengths = {}
    segment = re.compile(
        r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    units = None
    in_nets = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                per_layer = {}
                for match in segment.finditer(" ".join(text)):
                    last_x = last_y = None
                    total = 0
                    for x, y in point.findall(match.group(2)):
                        x = last_x if x == "*" else int(x)
                        y = last_y if y == "*" else int(y)
                        if last_x is not None:
                            total += abs(x - last_x) + abs(y - last_y)
                        last_x, last_y = x, y
                    per_layer[match.group(1)] = per_layer.get(match.group(1), 0) + total
                lengths[name] = per_layer
                name = None
    if units is None or not lengths:
        raise SystemExit(f"rc_fit: no units or no nets in {path}")
    return {net: {layer: value / units for layer, value in per_layer.items()}
            for net, per_layer in lengths.items()}


def extracted_capacitance(path):
    """Total capacitance in fF of every net in the SPEF."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, value = line.split()
                caps[names.get(key, key)] = float(value)
    if scale is None or not caps:
        raise SystemExit(f"rc_fit: no *C_UNIT or no nets in {path}")
    return {net: value * scale for net, value in caps.items()}


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    minimum = float(sys.argv[4]) if len(sys.argv) == 5 else 50.0
    layer_caps = layer_capacitance(sys.argv[3])
    lengths = routed_lengths(sys.argv[1])
    caps = extracted_capacitance(sys.argv[2])
    groups = {}
    for net, per_layer in lengths.items():
        total = sum(per_layer.values())
        if total < minimum or net not in caps:
            continue
        estimate = sum(layer_caps.get(layer, 0.0) * length for layer, length in per_layer.items())
        if estimate <= 0:
            continue
        layer = max(per_layer, key=per_layer.get)
        groups.setdefault(layer, []).append(caps[net] / estimate)
    if not groups:
        raise SystemExit("rc_fit: no routed net over the minimum length is in the SPEF")
    print(f"nets over {minimum:g} um, by the layer that carries most of their length")
    for layer in sorted(groups):
        ratios = groups[layer]
        print(f"{layer} nets {len(ratios)} median {statistics.median(ratios):.2f}")


if __name__ == "__main__":
    main()
