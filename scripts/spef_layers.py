#!/usr/bin/env python3
"""Net capacitance of two extractions of one layout, by routing layer."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DOMINANT_SHARE = 0.9


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def net_lengths(def_path):
    """Routed length of each net on each layer, in um."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = defaultdict(float)
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None:
                    lengths[net][layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
    if units is None:
        fail(f"no distance units in {def_path}")
    if not lengths:
        fail(f"no routed nets in {def_path}")
    for net in lengths:
        for layer in lengths[net]:
            lengths[net][layer] /= units
    return lengths


def net_capacitance(spef_path):
    """Total capacitance of each net in fF, names resolved through the name map."""
    names = {}
    capacitance = {}
    scale = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                capacitance[names.get(name, name)] = float(total)
            elif line.startswith("*") and not capacitance and re.match(r"^\*\d+\s", line):
                index, name = line.split()[:2]
                names[index] = name
    if scale is None:
        fail(f"no capacitance unit in {spef_path}")
    if not capacitance:
        fail(f"no nets in {spef_path}")
    return {name.replace("\\", ""): value * scale for name, value in capacitance.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    arguments = parser.parse_args()
    if len(arguments.spef) != 2:
        fail("give exactly two extractions")

    lengths = net_lengths(arguments.def_path)
    labels = [label for label, _ in arguments.spef]
    extractions = [net_capacitance(path) for _, path in arguments.spef]
    plain = {net.replace("\\", ""): layers for net, layers in lengths.items()}
    for label, extraction in zip(labels, extractions):
        missing = [net for net in plain if sum(plain[net].values()) > 0 and net not in extraction]
        if missing:
            fail(f"{len(missing)} routed nets missing from {label}, such as {missing[0]}")

    totals = [sum(extraction.values()) for extraction in extractions]
    print(f"total net capacitance: {labels[0]} {totals[0] / 1000:.1f} pF, "
          f"{labels[1]} {totals[1] / 1000:.1f} pF, "
          f"{labels[1]} against {labels[0]} {100 * (totals[1] / totals[0] - 1):+.1f}%")

    # Nets with nine tenths of their length on one layer
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, layers in plain.items():
        total_length = sum(layers.values())
        if total_length <= 0:
            continue
        layer, length = max(layers.items(), key=lambda item: item[1])
        if length < DOMINANT_SHARE * total_length:
            continue
        group = groups[layer]
        group[0] += 1
        group[1] += total_length
        group[2] += extractions[0][net]
        group[3] += extractions[1][net]
    print(f"{'layer':6} {'nets':>6} {'length um':>10} {labels[0] + ' fF/um':>14} "
          f"{labels[1] + ' fF/um':>14} {'difference':>10}")
    for layer in LAYERS:
        if layer not in groups:
            continue
        count, length, first, second = groups[layer]
        print(f"{layer:6} {count:6d} {length:10.0f} {first / length:14.4f} {second / length:14.4f} "
              f"{100 * (second / first - 1):+9.1f}%")


if __name__ == "__main__":
    main()
