"""Via enclosure on two opposite sides, over the whole die.

The kit's design rules ask that a via be enclosed by the metal below (and, for
V3, the metal above) by a minimum on at least two opposite sides. This check
measures every via of the top cell and its cells against the merged metal, on
all four sides, and fails on each via that has neither its two short edges nor
its two long edges enclosed by the minimum. It reads the whole die, not a
sample of windows.
"""
import argparse
import sys

import klayout.db as db

# GDS LAYERS
# Numbers of the platform's layer map, datatype 0 (drawing).
LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
          "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}

# RULES
# (rule, via, metal, minimum enclosure in nm on two opposite sides), as the
# kit's deck names them. V1.M1.EN.1 is taken at its smaller figure, 2 nm; its
# 5 nm part, which depends on how M1 overlaps the via, is left to the deck.
RULES = [
    ("V1.M1.EN.1", "V1", "M1", 2),
    ("V2.M2.EN.1", "V2", "M2", 5),
    ("V3.M3.EN.1", "V3", "M3", 5),
    ("V3.M4.EN.2", "V3", "M4", 11),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
]

SIDES = ("west", "east", "south", "north")


def region(top, layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def side_enclosure(box, metal, side, limit):
    """Enclosure in dbu beyond one edge of the box, up to limit."""
    low, high = 0, limit
    while low < high:
        step = (low + high + 1) // 2
        if side == "west":
            probe = db.Box(box.left - step, box.bottom, box.left, box.top)
        elif side == "east":
            probe = db.Box(box.right, box.bottom, box.right + step, box.top)
        elif side == "south":
            probe = db.Box(box.left, box.bottom - step, box.right, box.bottom)
        else:
            probe = db.Box(box.left, box.top, box.right, box.top + step)
        if (db.Region(probe) - metal).is_empty():
            low = step
        else:
            high = step - 1
    return low


def main():
    parser = argparse.ArgumentParser(description="Check via enclosure on two opposite sides over a whole GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--show", type=int, default=20, help="faults printed per rule")
    parser.add_argument("--every-layer", action="store_true",
                        help="fail a rule whose via layer holds no via, as in a routed block")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL top: no cell {arguments.top} in {arguments.gds}")
        return 1
    dbu = layout.dbu
    total_vias = 0
    failed_rules = 0
    metals = {}

    for rule, via_name, metal_name, minimum_nm in RULES:
        minimum = round(minimum_nm / 1000 / dbu)
        if abs(minimum * dbu * 1000 - minimum_nm) > 1e-6:
            print(f"FAIL {rule}: {minimum_nm} nm is off the database grid of {dbu} um")
            return 1
        if metal_name not in metals:
            metals[metal_name] = region(top, layout, LAYERS[metal_name])
            metals[metal_name].merge()
        metal = metals[metal_name]
        vias = region(top, layout, LAYERS[via_name])
        vias.merged_semantics = False
        count = vias.count()
        total_vias += count

        # Each via grown by the minimum along x, then along y; a via passes
        # where either grown box lies inside the merged metal.
        boxes = []
        for polygon in vias.each():
            if not polygon.is_box():
                print(f"FAIL {rule}: a {via_name} shape at {polygon.bbox().center().x * dbu:.3f}, "
                      f"{polygon.bbox().center().y * dbu:.3f} um is not a rectangle, and is not measured")
                failed_rules += 1
                continue
            boxes.append(polygon.bbox())
        along_x = db.Region()
        along_y = db.Region()
        along_x.merged_semantics = False
        along_y.merged_semantics = False
        for box in boxes:
            along_x.insert(box.enlarged(minimum, 0))
            along_y.insert(box.enlarged(0, minimum))
        inside_x = {polygon.bbox().center() for polygon in along_x.inside(metal).each()}
        inside_y = {polygon.bbox().center() for polygon in along_y.inside(metal).each()}
        faults = [box for box in boxes if box.center() not in inside_x and box.center() not in inside_y]

        if count == 0 and arguments.every_layer:
            print(f"FAIL {rule}: {arguments.gds} holds no {via_name}")
            failed_rules += 1
            continue
        if not faults:
            print(f"pass {rule}: {count} {via_name} enclosed by {metal_name} by at least {minimum_nm} nm "
                  f"on two opposite sides")
            continue
        failed_rules += 1
        print(f"FAIL {rule}: {len(faults)} of {count} {via_name} lack {minimum_nm} nm of {metal_name} "
              f"on two opposite sides")
        for box in faults[:arguments.show]:
            sizes = {side: side_enclosure(box, metal, side, minimum) for side in SIDES}
            measured = ", ".join(f"{side} {sizes[side] * dbu * 1000:.2f}"
                                 + ("+" if sizes[side] >= minimum else "") for side in SIDES)
            print(f"  at {box.center().x * dbu:.3f}, {box.center().y * dbu:.3f} um, "
                  f"{box.width() * dbu * 1000:.0f} x {box.height() * dbu * 1000:.0f} nm: {measured} nm")
        if len(faults) > arguments.show:
            print(f"  and {len(faults) - arguments.show} more")

    if total_vias == 0:
        print(f"FAIL vias: {arguments.gds} holds no via on V1 to V6")
        return 1
    return 1 if failed_rules else 0


if __name__ == "__main__":
    sys.exit(main())
