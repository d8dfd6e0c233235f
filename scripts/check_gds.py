import argparse
import re
import sys

import klayout.db as db

# GDS LAYERS
# Numbers of the platform's layer map; every datatype of a layer counts.
FORBIDDEN_LAYERS = {"M8": 80, "V7": 75, "M9": 90, "V8": 85, "V9": 95}
M7_LAYER = 70
DIE_OUTLINE = (235, 0)


# The reserved tracks' place, pitch and width come from the layout settings,
# where the floorplan and the grid read them too.
def reserved_tracks(settings):
    values = {}
    with open(settings) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+reserved_(first|pitch|half_width)\s+([0-9.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = {"first", "pitch", "half_width"} - set(values)
    if missing:
        raise SystemExit(f"FAIL settings: {settings} does not set reserved_{', reserved_'.join(sorted(missing))}")
    return values["first"], values["pitch"], values["half_width"]


def main():
    parser = argparse.ArgumentParser(description="Check that a GDS keeps off M8, M9 and the reserved M7 tracks.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the reserved M7 tracks")
    arguments = parser.parse_args()
    reserved_first, reserved_pitch, reserved_half_width = reserved_tracks(arguments.settings)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL top: no cell {arguments.top} in {arguments.gds}")
        return 1
    dbu = layout.dbu
    faults = 0

    # DIE
    outline_index = layout.find_layer(*DIE_OUTLINE)
    outline = db.Region()
    if outline_index is not None:
        outline = db.Region(top.begin_shapes_rec(outline_index))
    if outline.is_empty():
        print(f"FAIL die: no die outline on {DIE_OUTLINE[0]}/{DIE_OUTLINE[1]}")
        return 1
    die = outline.bbox()
    print(f"die {die.left * dbu:.3f} {die.bottom * dbu:.3f} {die.right * dbu:.3f} {die.top * dbu:.3f} um")

    # LAYERS ABOVE M7
    for name, number in FORBIDDEN_LAYERS.items():
        count = 0
        for info in layout.layer_infos():
            if info.layer != number:
                continue
            iterator = top.begin_shapes_rec(layout.layer(info))
            while not iterator.at_end():
                if count == 0:
                    box = iterator.shape().bbox().transformed(iterator.trans())
                    where = f"{box.left * dbu:.3f} {box.bottom * dbu:.3f}"
                count += 1
                iterator.next()
        if count:
            print(f"FAIL {name}: {count} shapes, the first at {where} um")
            faults += 1
        else:
            print(f"pass {name}: no shape")

    # RESERVED M7 TRACKS
    # Each reserved wire's footprint, over the die's height, must hold no M7
    # shape, label or pin.
    reserved = db.Region()
    first = round(reserved_first / dbu)
    pitch = round(reserved_pitch / dbu)
    half_width = round(reserved_half_width / dbu)
    track_count = 0
    centre = die.left + first
    while centre - half_width < die.right:
        reserved.insert(db.Box(centre - half_width, die.bottom, centre + half_width, die.top))
        track_count += 1
        centre += pitch
    m7 = db.Region()
    labels = db.Region()
    for info in layout.layer_infos():
        if info.layer != M7_LAYER:
            continue
        index = layout.layer(info)
        m7.insert(db.Region(top.begin_shapes_rec(index)))
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                labels.insert(shape.bbox().transformed(iterator.trans()).enlarged(1, 1))
            iterator.next()
    overlaps = (m7 & reserved).merged()
    labelled = labels.interacting(reserved)
    print(f"reserved M7 tracks: {track_count}, M7 shapes: {m7.count()}")
    if not overlaps.is_empty():
        box = overlaps.bbox()
        print(f"FAIL M7_reserved: {overlaps.count()} pieces of M7 on reserved tracks, within "
              f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} um")
        faults += 1
    elif not labelled.is_empty():
        print(f"FAIL M7_reserved: {labelled.count()} M7 labels on reserved tracks")
        faults += 1
    else:
        print("pass M7_reserved: no M7 shape on a reserved track")

    if faults:
        print(f"{faults} faults in {arguments.gds}")
        return 1
    print(f"{arguments.gds} keeps off M8, M9 and the reserved M7 tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
