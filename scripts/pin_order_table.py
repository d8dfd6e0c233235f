#!/usr/bin/env python3
import argparse
import csv
import difflib
import re
import sys

# EDGES
# Pins run from the north on the west and east edges and from the west on the
# south edge, as the pin placement counts them.
EDGE_TITLES = {
    "west": "West edge, from the north",
    "east": "East edge, from the north",
    "south": "South edge, from the west",
}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_order(path):
    order = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            order.append((row["edge"], row["group"], row["pin"]))
    if not order:
        sys.exit(f"pin_order_table: {path} lists no pins")
    return order


def read_def_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_order_table: cannot read the layout's DEF: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"pin_order_table: {path} has no units, die area or pin section")
    dbu = int(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    pins = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not (layer and placed):
            sys.exit(f"pin_order_table: pin {name.group(1)} has no placed shape in {path}")
        if placed.group(3) != "N":
            sys.exit(f"pin_order_table: pin {name.group(1)} is placed with orientation {placed.group(3)}, only N is read")
        left, bottom, right, top = (int(value) for value in layer.groups()[1:])
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1),
            "box": [(origin_x + left) / dbu, (origin_y + bottom) / dbu, (origin_x + right) / dbu, (origin_y + top) / dbu],
        }
    return die_box, pins


def edge_of(box, die_box):
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = die_box
    touching = []
    if left <= die_left:
        touching.append("west")
    if right >= die_right:
        touching.append("east")
    if bottom <= die_bottom:
        touching.append("south")
    if top >= die_top:
        touching.append("north")
    return touching


def position(edge, box):
    if edge == "south":
        return (box[0] + box[2]) / 2
    return (box[1] + box[3]) / 2


# PINS ALONG EACH EDGE
# Every pin of the order must sit on its edge, in its order, and every signal
# pin of the layout must be in the order.
def place_order(order, die_box, pins):
    faults = []
    missing = [pin for _, _, pin in order if pin not in pins]
    if missing:
        faults.append(f"{len(missing)} pins of the order are not in the layout, first {missing[0]}")
    extra = sorted(set(pins) - {pin for _, _, pin in order})
    if extra:
        faults.append(f"{len(extra)} pins of the layout are not in the order, first {extra[0]}")
    if faults:
        sys.exit("pin_order_table: " + "; ".join(faults))

    edges = {}
    for edge, group, pin in order:
        if edge not in EDGE_TITLES:
            sys.exit(f"pin_order_table: pin {pin} is on an unknown edge {edge}")
        box = pins[pin]["box"]
        if edge not in edge_of(box, die_box):
            sys.exit(f"pin_order_table: pin {pin} is listed on the {edge} edge but the layout has it elsewhere")
        edges.setdefault(edge, []).append({"group": group, "pin": pin, "layer": pins[pin]["layer"],
                                           "position": position(edge, box)})

    for edge, entries in edges.items():
        step = 1 if edge == "south" else -1
        for before, after in zip(entries, entries[1:]):
            if (after["position"] - before["position"]) * step <= 0:
                sys.exit(f"pin_order_table: {after['pin']} does not follow {before['pin']} along the {edge} edge "
                         f"({before['position']:.3f} then {after['position']:.3f} um)")
    return edges


# RUNS OF ONE BUS
# Neighbouring pins of one group form a run while they are bits of one bus
# whose index rises or falls by one at each step.
def runs_of(entries):
    runs = []
    for index, entry in enumerate(entries):
        bit = BIT.match(entry["pin"])
        base, number = (bit.group(1), int(bit.group(2))) if bit else (entry["pin"], None)
        if runs:
            run = runs[-1]
            last = run["bits"][-1]
            direction = run["bits"][-1] - run["bits"][-2] if len(run["bits"]) > 1 else None
            if (number is not None and last is not None and run["base"] == base and run["group"] == entry["group"]
                    and run["layer"] == entry["layer"] and abs(number - last) == 1
                    and (direction is None or number - last == direction)):
                run["bits"].append(number)
                run["positions"].append(entry["position"])
                continue
        runs.append({"group": entry["group"], "base": base, "bits": [number], "layer": entry["layer"],
                     "first_index": index + 1, "positions": [entry["position"]]})
    return runs


def run_name(run):
    if run["bits"][0] is None:
        return f"``{run['base']}``"
    if len(run["bits"]) == 1:
        return f"``{run['base']}[{run['bits'][0]}]``"
    return f"``{run['base']}[{run['bits'][0]}:{run['bits'][-1]}]``"


def pitch_text(positions):
    if len(positions) < 2:
        return ""
    gaps = [round(abs(b - a), 3) for a, b in zip(positions, positions[1:])]
    if min(gaps) == max(gaps):
        return f"{gaps[0]:.3f}"
    return f"{min(gaps):.3f} to {max(gaps):.3f}"


# TABLE
def render(edges):
    lines = [
        ".. Generated by scripts/pin_order_table.py from flow/pin_order.csv and the final DEF",
        "   with 'make pin-order-table'. Change the pin order file, not this table.",
        "",
    ]
    header = ["Group", "Pins", "Order", "Layer", "First (um)", "Last (um)", "Pitch (um)"]
    for edge in ("west", "east", "south"):
        if edge not in edges:
            continue
        lines += [f".. list-table:: {EDGE_TITLES[edge]}", "   :header-rows: 1", "   :widths: 8 22 10 7 10 10 16", ""]
        rows = [header]
        shown_group = None
        for run in runs_of(edges[edge]):
            count = len(run["positions"])
            last_index = run["first_index"] + count - 1
            order = str(run["first_index"]) if count == 1 else f"{run['first_index']} to {last_index}"
            group = run["group"] if run["group"] != shown_group else ""
            shown_group = run["group"]
            rows.append([group, run_name(run), order, run["layer"], f"{run['positions'][0]:.3f}",
                         f"{run['positions'][-1]:.3f}", pitch_text(run["positions"])])
        for row in rows:
            lines.append(f"   * - {row[0]}".rstrip())
            for cell in row[1:]:
                lines.append(f"     - {cell}".rstrip())
        lines.append("")
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin order table from the pin order file and the layout.")
    parser.add_argument("--csv", required=True, help="pin order file (edge, group, pin)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, from the pin stage on")
    parser.add_argument("--output", required=True, help="reStructuredText table to write or check")
    parser.add_argument("--check", action="store_true", help="fail when the output differs from a fresh table")
    arguments = parser.parse_args()

    die_box, pins = read_def_pins(arguments.def_file)
    table = render(place_order(read_order(arguments.csv), die_box, pins))

    if arguments.check:
        try:
            current = open(arguments.output).read()
        except OSError as error:
            sys.exit(f"pin_order_table: FAIL, cannot read {arguments.output}: {error}")
        if current != table:
            difference = difflib.unified_diff(current.splitlines(), table.splitlines(),
                                              arguments.output, "generated", lineterm="", n=1)
            print("\n".join(list(difference)[:40]))
            sys.exit(f"pin_order_table: FAIL, {arguments.output} differs from the table that the generator writes; "
                     "run 'make pin-order-table'")
        print(f"pin_order_table: PASS, {arguments.output} matches the pin order and the layout")
        return

    with open(arguments.output, "w") as handle:
        handle.write(table)
    print(f"pin_order_table: wrote {arguments.output} ({len(pins)} pins)")


if __name__ == "__main__":
    main()
