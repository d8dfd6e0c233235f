import argparse
import bisect
import csv
import re
import sys

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_POSITION = {"west": "y", "east": "y", "south": "x"}


# Every length is held in integer nanometres, the LEF's manufacturing grid.
def nanometres(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:.3f}"


def box_text(box):
    return " ".join(microns(value) for value in box)


# LAYOUT SETTINGS
# Read as scripts/check_gds.py reads them, one plain 'set' a value.
def read_settings(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+(?:\(\w+\))?)\s+([\w.]+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    wanted = ["reserved_layer", "reserved_first", "reserved_pitch", "reserved_half_width",
              "core_margin", "strap_width(M7)", "strap_pitch(M7)", "pin_layer(west)", "pin_layer(east)",
              "pin_layer(south)"]
    missing = [name for name in wanted if name not in values]
    if missing:
        raise SystemExit(f"FAIL settings: {path} does not set {', '.join(missing)}")
    return values


# REDUCED TECHNOLOGY
# The layers that the stack keeps, and the reserved layer's spacing by width:
# the plain SPACING rule, and the rows of its SPACINGTABLE, where the longest
# parallel run counts because the reserved wire runs the die's height.
def read_technology(path, reserved_layer):
    layers = []
    rules = []
    layer = None
    text = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                layers.append(layer)
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer == reserved_layer:
                text += line
    for statement in text.split(";"):
        words = statement.split()
        if len(words) == 2 and words[0] == "SPACING":
            rules.append((0, nanometres(words[1])))
        elif words and words[0] == "SPACINGTABLE" and "WIDTH" in words:
            rows = " ".join(words).split("WIDTH")[1:]
            for row in rows:
                values = [nanometres(value) for value in row.split()]
                rules.append((values[0], max(values[1:])))
    if not rules:
        raise SystemExit(f"FAIL technology: {path} has no SPACING rule on {reserved_layer}")
    return layers, sorted(set(rules))


def spacing_for(rules, width):
    return max(spacing for least, spacing in rules if least <= width)


def read_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return tuple(round(int(value) * 1000 / units) for value in match.groups())
    raise SystemExit(f"FAIL die: no UNITS and DIEAREA in {path}")


# NETLIST PORTS
# Bus ports are expanded to the bit names that the abstract's pins carry.
def read_ports(path, top):
    ports = []
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0]
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);",
                             statement, re.S)
            statement = ""
            if not match:
                continue
            names = [name.strip() for name in match.group(5).split(",") if name.strip()]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                else:
                    ports.append(name)
    if not inside:
        raise SystemExit(f"FAIL netlist: no module {top} in {path}")
    return ports


# ABSTRACT
# Pins and obstructions of the one macro, each shape as (layer, box), and an
# obstruction with its DESIGNRULEWIDTH or None. A
# statement runs to its semicolon; END closes a port or the obstructions
# alone, and a pin or the macro with its name.
def read_abstract(path, top):
    macro = {"size": None, "pins": {}, "uses": {}, "obstructions": []}
    with open(path) as stream:
        tokens = re.sub(r"#[^\n]*", "", stream.read()).replace(";", " ; ").split()
    section = None
    pin = None
    layer = None
    rule_width = None
    index = 0

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        token = tokens[index]
        if section is None:
            if token == "MACRO" and tokens[index + 1] == top:
                section = "macro"
                index += 2
            else:
                index += 1
        elif token == "END" and section in ("port", "obs"):
            section = "pin" if section == "port" else "macro"
            index += 1
        elif token == "END":
            if section == "pin":
                section = "macro"
            else:
                break
            index += 2
        elif token == "PIN":
            pin = tokens[index + 1]
            macro["pins"].setdefault(pin, [])
            section = "pin"
            index += 2
        elif token == "PORT":
            section = "port"
            index += 1
        elif token == "OBS":
            section = "obs"
            index += 1
        else:
            words = statement()
            if words[0] == "SIZE" and section == "macro":
                macro["size"] = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "USE" and section == "pin":
                macro["uses"][pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                rule_width = None
                if "DESIGNRULEWIDTH" in words:
                    rule_width = nanometres(words[words.index("DESIGNRULEWIDTH") + 1])
            elif words[0] in ("RECT", "POLYGON") and section in ("port", "obs"):
                values = [nanometres(word) for word in words[1:] if re.match(r"-?[0-9.]+$", word)]
                xs, ys = values[0::2], values[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if section == "port":
                    macro["pins"][pin].append((layer, box))
                else:
                    macro["obstructions"].append((layer, box, rule_width))
    if macro["size"] is None:
        raise SystemExit(f"FAIL abstract: no macro {top} with a SIZE in {path}")
    return macro


def read_pin_order(path):
    with open(path) as stream:
        return [(row["edge"], row["group"], row["pin"]) for row in csv.DictReader(stream)]


# Indices of the pins that keep their listed order: a longest run that rises
# along the edge. The rest are out of order.
def in_order(positions):
    tails = []
    tail_index = []
    previous = [None] * len(positions)
    for index, position in enumerate(positions):
        place = bisect.bisect_left(tails, position)
        if place == len(tails):
            tails.append(position)
            tail_index.append(index)
        else:
            tails[place] = position
            tail_index[place] = index
        previous[index] = tail_index[place - 1] if place else None
    kept = set()
    index = tail_index[-1] if tail_index else None
    while index is not None:
        kept.add(index)
        index = previous[index]
    return kept


def main():
    parser = argparse.ArgumentParser(description="Check the LEF abstract against the die, the netlist, "
                                     "the pin order, the reserved M7 tracks and the supply straps.")
    parser.add_argument("lef")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die area")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the reduced stack")
    parser.add_argument("--limit", type=int, default=20, help="failure lines printed a rule")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    reserved_layer = settings["reserved_layer"]
    layers, rules = read_technology(arguments.tech_lef, reserved_layer)
    die = read_die(arguments.def_file)
    ports = read_ports(arguments.netlist, arguments.top)
    pin_order = read_pin_order(arguments.pin_order)
    macro = read_abstract(arguments.lef, arguments.top)
    width, height = die[2] - die[0], die[3] - die[1]
    failures = {}

    def fail(rule, text):
        failures.setdefault(rule, []).append(f"FAIL {rule}: {text}")

    # SIZE
    if macro["size"] != (width, height):
        fail("size", f"SIZE {microns(macro['size'][0])} BY {microns(macro['size'][1])}, "
                     f"the die is {microns(width)} BY {microns(height)}")
    print(f"die {microns(width)} x {microns(height)} um, {len(ports)} ports, "
          f"{len(macro['pins'])} pins, {len(macro['obstructions'])} obstructions")

    # LAYERS OUTSIDE THE STACK
    shapes = [(f"PIN {name}", layer, box, None) for name, pin_shapes in macro["pins"].items()
              for layer, box in pin_shapes]
    shapes += [("OBS", layer, box, rule_width) for layer, box, rule_width in macro["obstructions"]]
    for owner, layer, box, _ in shapes:
        if layer not in layers:
            fail("layer", f"{owner} shape on {layer}, which the reduced stack does not have, "
                          f"at {box_text(box)}")
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            fail("outside", f"{owner} {layer} shape {box_text(box)} reaches outside the die")

    # RESERVED M7 TRACKS
    # The abstract counts from the die's lower-left corner. A shape must keep
    # the spacing for its width, or for its DESIGNRULEWIDTH, from the reserved
    # wire over the die's height.
    first = nanometres(settings["reserved_first"])
    pitch = nanometres(settings["reserved_pitch"])
    half_width = nanometres(settings["reserved_half_width"])
    track_count = len(range(first, width, pitch))
    for owner, layer, box, rule_width in shapes:
        if layer != reserved_layer:
            continue
        left, right = box[0], box[2]
        spacing = spacing_for(rules, rule_width if rule_width is not None else
                              min(right - left, box[3] - box[1]))
        reach = half_width + spacing
        start = max(0, -(-(left - reach - first + 1) // pitch))
        for track in range(start, track_count):
            centre = first + track * pitch
            if centre - reach >= right:
                break
            if left < centre + reach and right > centre - reach:
                fail("reserved_track", f"{owner} {layer} shape {box_text(box)} within "
                                       f"{microns(spacing)} um of the reserved track at x {microns(centre)}")

    # SIGNAL PINS
    listed = {pin: (edge, group) for edge, group, pin in pin_order}
    port_set = set(ports)
    for port in ports:
        if port not in macro["pins"]:
            fail("pin_missing", f"netlist port {port} has no PIN")
        elif not macro["pins"][port]:
            fail("pin_missing", f"PIN {port} has no shape")
        elif port not in listed:
            fail("pin_unlisted", f"PIN {port} is not in the pin order")
    for name in macro["pins"]:
        if name not in port_set and name not in SUPPLY_PINS:
            fail("pin_extra", f"PIN {name} is no port of the netlist")

    by_edge = {}
    for edge, group, pin in pin_order:
        if pin not in port_set or not macro["pins"].get(pin):
            continue
        layer_name = settings[f"pin_layer({edge})"]
        touching = []
        for layer, box in macro["pins"][pin]:
            on_edge = {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0}[edge]
            if layer == layer_name and on_edge:
                touching.append(box)
        if not touching:
            layer, box = macro["pins"][pin][0]
            fail("pin_edge", f"PIN {pin} ({group}) is {layer} at {box_text(box)}, "
                             f"not on the {edge} edge on {layer_name}")
            continue
        box = touching[0]
        centre = (box[1] + box[3]) // 2 if EDGE_POSITION[edge] == "y" else (box[0] + box[2]) // 2
        by_edge.setdefault(edge, []).append((pin, group, centre))

    # Listed order runs from the north on the west and east edges, from the
    # west on the south edge.
    for edge, pins in by_edge.items():
        sign = -1 if EDGE_POSITION[edge] == "y" else 1
        kept = in_order([sign * centre for _, _, centre in pins])
        for index, (pin, group, centre) in enumerate(pins):
            if index in kept:
                continue
            before = next((pins[other] for other in range(index - 1, -1, -1) if other in kept), None)
            after = next((pins[other] for other in range(index + 1, len(pins)) if other in kept), None)
            axis = EDGE_POSITION[edge]
            neighbours = " and ".join(f"{other[0]} ({axis} {microns(other[2])})"
                                      for other in (before, after) if other)
            fail("pin_order", f"PIN {pin} ({edge} {group}) at {axis} {microns(centre)} is out of order, "
                              f"listed between {neighbours}")

    # SUPPLY STRAPS
    # Single minimum-width M7 wires on free tracks over the core's height, each
    # net's at the strap pitch, VSS half a pitch from VDD, from edge to edge.
    strap_width = nanometres(settings["strap_width(M7)"])
    strap_pitch = nanometres(settings["strap_pitch(M7)"])
    core_margin = nanometres(settings["core_margin"])
    track_pitch = pitch // 3
    centres = {}
    for net, use in SUPPLY_PINS.items():
        if net not in macro["pins"] or not macro["pins"][net]:
            fail("supply", f"no PIN {net} with shapes")
            continue
        if macro["uses"].get(net) != use:
            fail("supply", f"PIN {net} has USE {macro['uses'].get(net)}, not {use}")
        extents = set()
        for layer, box in macro["pins"][net]:
            left, bottom, right, top = box
            centre = (left + right) // 2
            if layer != reserved_layer or right - left != strap_width or top - bottom <= right - left:
                fail("supply", f"PIN {net} shape {layer} {box_text(box)} is no {microns(strap_width)} um "
                               f"upright {reserved_layer} strap")
                continue
            if (centre - first) % track_pitch or (centre - first) // track_pitch % 3 == 0:
                fail("supply", f"PIN {net} strap at x {microns(centre)} is not on a free "
                               f"{reserved_layer} track")
            extents.add((bottom, top))
            centres.setdefault(net, []).append(centre)
        if len(extents) > 1:
            fail("supply", f"PIN {net} straps end at {len(extents)} different heights")
        for bottom, top in extents:
            if bottom > core_margin or top < height - core_margin:
                fail("supply", f"PIN {net} straps run from y {microns(bottom)} to {microns(top)}, "
                               f"short of the core rows")
        positions = sorted(centres.get(net, []))
        for low, high in zip(positions, positions[1:]):
            if high - low != strap_pitch:
                fail("supply", f"PIN {net} straps at x {microns(low)} and {microns(high)} are "
                               f"{microns(high - low)} um apart, not {microns(strap_pitch)}")
        if positions and (positions[0] > strap_pitch or width - positions[-1] > strap_pitch):
            fail("supply", f"PIN {net} straps span x {microns(positions[0])} to {microns(positions[-1])}, "
                           f"more than a pitch from an edge")
    if "VDD" in centres and "VSS" in centres:
        power = set(centres["VDD"])
        for centre in sorted(centres["VSS"]):
            if centre - strap_pitch // 2 not in power and centre + strap_pitch // 2 not in power:
                fail("supply", f"PIN VSS strap at x {microns(centre)} is not half a pitch from a VDD strap")

    # RESULT
    rule_names = ["size", "layer", "outside", "reserved_track", "pin_missing", "pin_unlisted", "pin_extra",
             "pin_edge", "pin_order", "supply"]
    for rule in rule_names:
        lines = failures.get(rule, [])
        for line in lines[:arguments.limit]:
            print(line)
        if len(lines) > arguments.limit:
            print(f"FAIL {rule}: {len(lines) - arguments.limit} more")
        if not lines:
            print(f"pass {rule}")
    widths = ", ".join(f"{microns(spacing)} um from {microns(least)} um wide"
                       for least, spacing in rules if least)
    print(f"reserved {reserved_layer} tracks: {track_count}, spacing {microns(spacing_for(rules, 0))} um"
          + (f", {widths}" if widths else ""))
    count = sum(len(lines) for lines in failures.values())
    if count:
        print(f"{count} faults in {arguments.lef}")
        return 1
    print(f"{arguments.lef} matches the die, the netlist's ports, the pin order and the supply straps, "
          f"and keeps off the reserved tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
