#!/usr/bin/env python3
SUPPLY = 0.63                   # V at SS
BUDGET = 0.03 * SUPPLY          # V a rail
DESIGN_LIMIT = 0.015            # V, leaves the rest for macro pins and uneven load
LOGIC_POWER = 20e-3             # W, standard cells, allowance until the workload gives activity

# DIE AND REGIONS (um), as the floorplan places them
WIDTH = 80 * 1.728
HEIGHT = 819 * 0.27
MARGIN = 1.08
WEST = 10.0
SOUTH = 55.0
NORTH = 155.0
EAST = 92.0

# name, area, share of the cells, macro power (W)
REGIONS = [
    ("west strip", WEST * HEIGHT, (3000 + 750) / 49000, 0.0),
    ("conflict table", (EAST - WEST) * (NORTH - SOUTH), 17000 / 49000, 0.0),
    ("waiter store", (EAST - WEST) * (HEIGHT - NORTH), 8000 / 49000, 2 * 3e-3),
    ("link band", (WIDTH - EAST) * (HEIGHT - 2 * MARGIN) / 4, 15000 / 4 / 49000, 2 * 2e-3),
    ("south strip", (EAST - WEST) * SOUTH, (4500 + 750) / 49000, 0.0),
]

# WIRES (ohm/um at minimum width) AND VIAS (ohm a cut)
OHM_PER_UM = {"M1": 70.42, "M2": 46.23, "M5": 19.30, "M6": 11.86, "M7": 12.53}
MIN_WIDTH = {"M1": 0.018, "M2": 0.018, "M5": 0.024, "M6": 0.032, "M7": 0.032}
VIA_OHM = {"V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
V5_CUTS = 4                     # 0.120 x 0.288 crossing
V6_CUTS = 1                     # a minimum-width M7 strap takes one cut

# GRID: strap width and the pitch of one net's straps (um)
ROW = 0.27
STRAPS = {
    "M5": (0.120, 5.376),
    "M6": (0.288, 5.376),
    "M7": (0.032, 5.376),
}


def ohm_per_um(layer, width):
    return OHM_PER_UM[layer] * MIN_WIDTH[layer] / width


def line_drop(density, strip, resistance, span):
    # uniformly loaded line fed at both ends
    return density * strip * resistance * span * span / 8


def drops(density, feed_x, feed_y):
    # Feeds sit on every feed_x / pitch M7 strap, over every feed_y / pitch M6
    # strap. A fed M7 strap carries the whole strip between fed straps, and the
    # M6 straps carry it across from the fed straps.
    m5_width, m5_pitch = STRAPS["M5"]
    m6_width, m6_pitch = STRAPS["M6"]
    m7_width, m7_pitch = STRAPS["M7"]
    rail = 1 / (1 / ohm_per_um("M1", 0.018) + 1 / ohm_per_um("M2", 0.018))
    return {
        "rails": line_drop(density, ROW, rail, m5_pitch),
        "M5": line_drop(density, m5_pitch, ohm_per_um("M5", m5_width), m6_pitch),
        "M6": line_drop(density, m6_pitch, ohm_per_um("M6", m6_width), feed_x),
        "M7": line_drop(density, feed_x, ohm_per_um("M7", m7_width), feed_y),
        "vias": density * (
            ROW * m5_pitch * (VIA_OHM["V2"] + VIA_OHM["V3"] + VIA_OHM["V4"])
            + m5_pitch * m6_pitch * VIA_OHM["V5"] / V5_CUTS
            + m7_pitch * m6_pitch * VIA_OHM["V6"] / V6_CUTS
        ),
    }


def largest_feed_y(density, feed_x):
    pitch = STRAPS["M6"][1]
    feed_y = pitch
    while sum(drops(density, feed_x, feed_y + pitch).values()) <= DESIGN_LIMIT:
        feed_y += pitch
    return feed_y


def main():
    print(f"die {WIDTH:.3f} x {HEIGHT:.3f} um, budget {BUDGET * 1e3:.1f} mV a rail")

    print("\nregion | area um2 | power mW | uW/um2")
    densest = 0.0
    total = 0.0
    for name, area, share, macro_power in REGIONS:
        power = macro_power + LOGIC_POWER * share
        total += power * (4 if name == "link band" else 1)
        densest = max(densest, power / area)
        print(f"{name} | {area:.0f} | {power * 1e3:.2f} | {power / area * 1e6:.2f}")
    print(f"total {total * 1e3:.1f} mW, {total / SUPPLY * 1e3:.1f} mA")
    density = densest / SUPPLY

    pitch = STRAPS["M7"][1]
    print("\nfed M7 straps every | largest feed pitch along them (um)")
    for straps in (1, 2, 4):
        print(f"{straps * pitch:.3f} | {largest_feed_y(density, straps * pitch):.3f}")

    feed = 2 * pitch
    print(f"\nfeeds {feed:.3f} x {feed:.3f} um in the densest region")
    print("part | mV")
    parts = drops(density, feed, feed)
    for name, value in parts.items():
        print(f"{name} | {value * 1e3:.2f}")
    print(f"total | {sum(parts.values()) * 1e3:.2f}")
    print(f"current a feed point {density * feed * feed * 1e6:.0f} uA")

    midway = density * feed * feed / 2 * ohm_per_um("M7", 0.032) * STRAPS["M6"][1] / 2
    print(f"a feed midway between M6 straps adds {midway * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
