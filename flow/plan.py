#!/usr/bin/env python3
"""Floorplan geometry of handan_trm for a given lane count, in micrometres.

Used by flow/config.mk (die and core), by the floorplan hooks (through --tcl),
by the bump map and by scripts/check_floorplan.py, so that every one of them
draws the same plan.
"""
import argparse
import math
import os
import re
import sys

ROW = 0.270
SITE = 0.054

# outline: standard cells and macros fill 54% of a core 1.5 times as wide as it is tall;
# the cell area is the one placed at RTL freeze
UTILIZATION = 0.54
ASPECT = 1.5
CELL_AREA = 6938.5
CORE_MARGIN = 1.08

# bands; the channel between a lane's macros takes what the width leaves
WEST_BAND = 27.0
EAST_BAND = 5.4
SOUTH_BAND = 16.2

# keep-outs around the macros: rows are cut this far from every edge
HALO_X = 1.08
HALO_Y = 2.16

# supply bumps
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0

# platform mesh on M5 and M6: width, spacing, pitch and offset from the core edge
MESH = {"M5": (0.12, 0.072, 5.4, 0.300), "M6": (0.288, 0.096, 5.4, 0.513)}

MACRO = "fakeram7_2048x39"


def macro_size(flow_home=None):
    flow_home = flow_home or os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef = os.path.join(flow_home, "platforms", "asap7", "lef", MACRO + ".lef")
    with open(lef) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        sys.exit(f"plan: no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid) * grid, 4)


def plan(lanes, flow_home=None):
    if not 4 <= lanes <= 6:
        sys.exit(f"plan: LANES={lanes} is outside 4..6")
    macro_w, macro_h = macro_size(flow_home)
    core_area = (CELL_AREA + 2 * lanes * macro_w * macro_h) / UTILIZATION
    core_w = math.sqrt(core_area * ASPECT)
    width = snap(core_w + 2 * CORE_MARGIN, SITE)
    height = snap(core_area / core_w + 2 * CORE_MARGIN, ROW)
    channel = snap_down((width - WEST_BAND - EAST_BAND - 2 * lanes * macro_w) / lanes, 2 * SITE)
    if channel < 4 * HALO_X:
        sys.exit(f"plan: LANES={lanes} leaves a channel of {channel:g} um")
    slice_w = 2 * macro_w + channel
    east_band = round(width - WEST_BAND - lanes * slice_w, 4)
    north_band = round(height - SOUTH_BAND - macro_h, 4)
    row_y = SOUTH_BAND
    lanes_out = []
    for lane in range(lanes):
        west = WEST_BAND + lane * slice_w
        lanes_out.append({
            "dictionary": (round(west, 4), row_y, "MY"),
            "transition": (round(west + macro_w + channel, 4), row_y, "MX"),
            "channel": (round(west + macro_w, 4), round(west + macro_w + channel, 4)),
            "slice": (round(west, 4), round(west + slice_w, 4)),
        })
    columns = int((width - BUMP_OFFSET) // BUMP_PITCH) + 1
    rows = int((height - BUMP_OFFSET) // BUMP_PITCH) + 1
    bumps = []
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if i % 2 == 0 else "VSS"
            bumps.append((net, BUMP_OFFSET + BUMP_PITCH * i, BUMP_OFFSET + BUMP_PITCH * j))
    return {
        "lanes": lanes,
        "die": (0.0, 0.0, width, height),
        "core": (CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 4), round(height - CORE_MARGIN, 4)),
        "macro": (macro_w, macro_h),
        "slice": round(slice_w, 4),
        "row": (row_y, round(row_y + macro_h, 4)),
        "west_band": WEST_BAND,
        "east_band": east_band,
        "north_band": north_band,
        "south_band": SOUTH_BAND,
        "channel": channel,
        "halo": (HALO_X, HALO_Y),
        "lane": lanes_out,
        "mesh": MESH,
        "bump_pitch": BUMP_PITCH,
        "bump_offset": BUMP_OFFSET,
        "bumps": bumps,
    }


def tcl(geometry):
    words = []

    def put(key, value):
        if isinstance(value, (tuple, list)):
            value = "{" + " ".join(str(v) for v in value) + "}"
        words.append(f"{key} {value}")

    for key in ("lanes", "die", "core", "macro", "slice", "row", "west_band", "east_band",
                "north_band", "south_band", "channel", "halo", "bump_pitch", "bump_offset"):
        put(key, geometry[key])
    for layer, values in geometry["mesh"].items():
        put(f"mesh,{layer}", values)
    for lane, entry in enumerate(geometry["lane"]):
        for key, value in entry.items():
            put(f"{key},{lane}", value)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "6")))
    parser.add_argument("what", choices=["die", "core", "tcl", "summary"])
    args = parser.parse_args()
    geometry = plan(args.lanes)
    if args.what == "die":
        print(" ".join(f"{v:g}" for v in geometry["die"]))
    elif args.what == "core":
        print(" ".join(f"{v:g}" for v in geometry["core"]))
    elif args.what == "tcl":
        print(tcl(geometry))
    else:
        x0, y0, x1, y1 = geometry["die"]
        macro_w, macro_h = geometry["macro"]
        core = geometry["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"lanes {args.lanes}: die {x1:g} x {y1:g} um ({x1 * y1:.0f} um2, {x1 / y1:.3f}:1), "
              f"slice {geometry['slice']:g} um, channel {geometry['channel']:g} um, "
              f"west {geometry['west_band']:g} um, east {geometry['east_band']:g} um, "
              f"north {geometry['north_band']:g} um, macros {2 * args.lanes * macro_w * macro_h:.0f} um2 "
              f"and cells {CELL_AREA:g} um2 of a {core_area:.0f} um2 core "
              f"({100 * (2 * args.lanes * macro_w * macro_h + CELL_AREA) / core_area:.1f}%)")


if __name__ == "__main__":
    main()
