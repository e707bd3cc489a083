#!/usr/bin/env python3
# ==============================================================================
# floorplan.py   Top level floorplan from the lane outline
# ==============================================================================
"""Derive the top's die, lane places, spine band, grid and pin places.

The lane outline comes from the lane's LEF. Two rows of four lanes face a
horizontal spine, and the spine's height makes the die twice as wide as it
is high. The results are printed and written as a make include, Tcl
variables, a JSON record and the pin placement commands.
"""

import argparse
import json
import math
import os
import re
import sys

# ------------------------------------------------------------------------------
# Kit grid (um)
# ------------------------------------------------------------------------------
M7_PITCH = 0.064
M7_OFFSET = 0.016
LANE_X_GRID = 0.432            # sites (0.054) and M5 tracks (0.048) together
LANE_Y_GRID = 2.16             # rows (0.27) and M4 tracks (0.048) together

# ------------------------------------------------------------------------------
# Floorplan choices (um)
# ------------------------------------------------------------------------------
CHANNEL_TARGET = 10.8          # between lanes in a row; the specification allows 12
CHANNEL_LIMIT = 12.0
EDGE_MARGIN = 2.16             # die edge to the outer lanes
CORE_INSET = 1.08              # die edge to the core rows
LANE_HALO = 1.08               # spine rows stop this far from a lane
SPINE_MIN = 30.24              # routing floor for the spine's height
SPINE_DENSITY_MAX = 0.35       # synthesized cells over the spine rows; scan and the flow add half again
ASPECT_TARGET = 2.0
# A spine height given by the crossings between columns may hold more: the
# eight-lane spine grew 1.54 times from synthesis to routing, so 0.42 gives
# the 65% at which the spine rows stop.
SPINE_DENSITY_FIXED = 0.42

# ------------------------------------------------------------------------------
# Pins (um)
# ------------------------------------------------------------------------------
PIN_LAYER = "M7"
PIN_PITCH = {"north": 2 * M7_PITCH, "south": 6 * M7_PITCH}
CLUSTER_GAP = 4 * M7_PITCH

# ------------------------------------------------------------------------------
# Top grid (um): M7 reaches the lanes' M6 straps and the spine's, M8 and M9
# carry the supply over the whole die. M8 and M9 carry no signals, and with
# a strap of each rail every 5 um three M9 straps run under each 16 um bump
# pad: at a 10 um pitch, one strap a pad fed the die and the drop at the
# lanes was 3.9% (VDD) and 4.2% (VSS) against the top's 2.5%. Straps of
# 1.4 um keep the 1.0 um that the kit asks between straps over 1 um wide.
# M7 straps every 5.4 um, as the lanes' M6 pins and the spine's M6 straps,
# halve the way down to them; the project's own estimate of the drop went
# from 1.7% to 1.3% with it, and routing stayed clean.
# ------------------------------------------------------------------------------
SPINE_M6 = {"pitch": 5.4, "offset": 0.513}
GRID = {
    "M7": {"width": 0.544, "pitch": 5.4, "offset": 2.7},
    "M8": {"width": 1.4, "pitch": 5.0, "offset": 1.25},
    "M9": {"width": 1.4, "pitch": 5.0, "offset": 1.25},
}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO\s+" + re.escape(macro) + r"\b(.*?)END\s+" + re.escape(macro), text, re.S)
    if not block:
        sys.exit(f"floorplan: no MACRO {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        sys.exit(f"floorplan: no SIZE for {macro} in {path}")
    return float(size.group(1)), float(size.group(2))


def cell_area(path, macro):
    """Standard cell area of a synthesis cell report, lanes left out."""
    area = 0.0
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and words[2] != macro and "_ASAP7_" in words[2]:
            area += float(words[1])
    return area


def read_pins(path):
    edges = {"north": [], "south": []}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        edge, anchor, pin = line.split()
        clusters = edges[edge]
        if not clusters or clusters[-1][0] != anchor:
            clusters.append((anchor, []))
        clusters[-1][1].append(pin)
    return edges


def blocked_tracks(die_width):
    """M7 tracks under a supply strap or within a spacing of one."""
    width, pitch, offset = (GRID["M7"][key] for key in ("width", "pitch", "offset"))
    keep_out = width / 2 + 2 * M7_PITCH
    blocked = set()
    centre = CORE_INSET + offset
    while centre < die_width:
        low = math.ceil((centre - keep_out - M7_OFFSET) / M7_PITCH)
        high = math.floor((centre + keep_out - M7_OFFSET) / M7_PITCH)
        blocked.update(range(low, high + 1))
        centre += pitch / 2
    return blocked


def spread_edge(pins, blocked, die_width):
    """Pins evenly over the free tracks of the whole edge, in order."""
    low = math.ceil((EDGE_MARGIN - M7_OFFSET) / M7_PITCH)
    high = math.floor((die_width - EDGE_MARGIN - M7_OFFSET) / M7_PITCH)
    free = [track for track in range(low, high + 1) if track not in blocked]
    if len(free) < len(pins):
        sys.exit(f"floorplan: {len(pins)} pins for {len(free)} free tracks along the edge")
    step = len(free) / len(pins)
    return [free[int((index + 0.5) * step)] for index in range(len(pins))]


def lay_out_edge(clusters, centres, pitch, die_width):
    """Start of each cluster, at its anchor, then pushed apart in order."""
    spans = [len(pins) * pitch for _, pins in clusters]
    starts = []
    for index, (anchor, pins) in enumerate(clusters):
        if anchor in centres:
            starts.append(centres[anchor] - spans[index] / 2)
        else:
            starts.append(None)

    # Clusters beside the middle abut it
    names = [anchor for anchor, _ in clusters]
    if "middle" in names:
        middle = names.index("middle")
        for index, anchor in enumerate(names):
            if anchor == "middle_west":
                starts[index] = starts[middle] - CLUSTER_GAP - spans[index]
            elif anchor == "middle_east":
                starts[index] = starts[middle] + spans[middle] + CLUSTER_GAP
    if None in starts:
        sys.exit(f"floorplan: unknown pin anchor among {names}")

    low = EDGE_MARGIN
    for index in range(len(starts)):
        starts[index] = max(starts[index], low)
        low = starts[index] + spans[index] + CLUSTER_GAP
    high = die_width - EDGE_MARGIN
    for index in reversed(range(len(starts))):
        starts[index] = min(starts[index], high - spans[index])
        high = starts[index] - CLUSTER_GAP
    if starts[0] < EDGE_MARGIN:
        sys.exit("floorplan: the pins do not fit along the edge")
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", help="lane abstract")
    parser.add_argument("--lane-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="lane outline in um, for a trial without the abstract")
    parser.add_argument("--macro", default="ckb_lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--spine-height", type=float,
                        help="spine height in um, where the crossings between columns set it")
    parser.add_argument("--pins", default="flow/top/ckb_top.pins")
    parser.add_argument("--cells", help="synthesis cell report, for the area of the top's own logic")
    parser.add_argument("--output", required=True, help="folder for the results")
    args = parser.parse_args()

    if args.lef:
        lane_width, lane_height = lef_size(args.lef, args.macro)
    elif args.lane_size:
        lane_width, lane_height = args.lane_size
    else:
        sys.exit("floorplan: give --lef or --lane-size")
    columns = (args.lanes + 1) // 2
    spine_area = cell_area(args.cells, args.macro) if args.cells else 0.0

    # --------------------------------------------------------------------------
    # Width: lanes at a pitch on the lane grid, channels under the limit
    # --------------------------------------------------------------------------
    lane_pitch = snap_up(lane_width + CHANNEL_TARGET, LANE_X_GRID)
    channel = lane_pitch - lane_width
    if channel > CHANNEL_LIMIT:
        lane_pitch -= LANE_X_GRID
        channel = lane_pitch - lane_width
    die_width = snap_up(2 * EDGE_MARGIN + (columns - 1) * lane_pitch + lane_width, LANE_X_GRID)
    lane_x = [EDGE_MARGIN + column * lane_pitch for column in range(columns)]

    # --------------------------------------------------------------------------
    # Height: the spine takes what the aspect ratio leaves
    # --------------------------------------------------------------------------
    lane_span_y = snap_up(lane_height, LANE_Y_GRID)
    spine_from_aspect = die_width / ASPECT_TARGET - 2 * EDGE_MARGIN - 2 * lane_span_y
    spine_row_width = die_width - 2 * CORE_INSET
    spine_from_area = spine_area / SPINE_DENSITY_MAX / spine_row_width + 2 * LANE_HALO
    spine = snap_near(max(spine_from_aspect, spine_from_area, SPINE_MIN), LANE_Y_GRID)
    if args.spine_height:
        spine = snap_near(args.spine_height, LANE_Y_GRID)
        fixed_density = spine_area / ((spine - 2 * LANE_HALO) * spine_row_width)
        if spine < SPINE_MIN or fixed_density > SPINE_DENSITY_FIXED:
            sys.exit(f"floorplan: a spine of {spine:.2f} um is below its floor "
                     f"(synthesized density {fixed_density:.3f}, routing {SPINE_MIN})")
    die_height = 2 * EDGE_MARGIN + 2 * lane_span_y + spine

    spine_low = EDGE_MARGIN + lane_span_y
    south_y = spine_low - lane_height
    spine_high = spine_low + spine
    north_y = spine_high
    spine_rows_low = spine_low + LANE_HALO
    spine_rows_high = spine_high - LANE_HALO
    spine_row_area = (spine_rows_high - spine_rows_low) * spine_row_width

    # The spine's M6 straps stay in its band, clear of the lanes' M6 pins
    spine_m6_offset = spine_rows_low - CORE_INSET + SPINE_M6["offset"]
    spine_m6_count = int((spine_rows_high - spine_rows_low - SPINE_M6["offset"]) // SPINE_M6["pitch"]) + 1

    # --------------------------------------------------------------------------
    # Lanes: column c holds lane 2c (north, mirrored) and lane 2c+1 (south)
    # --------------------------------------------------------------------------
    lanes = []
    for lane in range(args.lanes):
        column = lane // 2
        north = lane % 2 == 0
        lanes.append({
            "lane": lane, "column": column,
            "x": round(lane_x[column], 4),
            "y": round(north_y if north else south_y, 4),
            "orient": "MX" if north else "R0",
        })

    # The control units' region is centred here; the placement script sizes it
    middle_x = die_width / 2

    # --------------------------------------------------------------------------
    # Pins, on M7 tracks clear of the M7 straps
    # --------------------------------------------------------------------------
    blocked = blocked_tracks(die_width)
    free_share = 1 - len(blocked) / (die_width / M7_PITCH)
    centres = {f"column{column}": lane_x[column] + lane_width / 2 for column in range(columns)}
    centres["middle"] = middle_x
    pin_places = []
    for edge, clusters in read_pins(args.pins).items():
        y = die_height if edge == "north" else 0.0
        if [anchor for anchor, _ in clusters] == ["spread"]:
            tracks = spread_edge(clusters[0][1], blocked, die_width)
            pin_places += [(pin, round(M7_OFFSET + track * M7_PITCH, 4), y)
                           for pin, track in zip(clusters[0][1], tracks)]
            continue
        step = round(PIN_PITCH[edge] / M7_PITCH)
        starts = lay_out_edge(clusters, centres, PIN_PITCH[edge] / free_share, die_width)
        track = 0
        for start, (anchor, pins) in zip(starts, clusters):
            track = max(track, math.ceil((start - M7_OFFSET) / M7_PITCH))
            for pin in pins:
                while track in blocked:
                    track += 1
                pin_places.append((pin, round(M7_OFFSET + track * M7_PITCH, 4), y))
                track += step
            track += round(CLUSTER_GAP / M7_PITCH)
        if pin_places[-1][1] > die_width - EDGE_MARGIN:
            sys.exit(f"floorplan: the {edge} pins run past the die")

    # --------------------------------------------------------------------------
    # Record
    # --------------------------------------------------------------------------
    core = [CORE_INSET, CORE_INSET, die_width - CORE_INSET, die_height - CORE_INSET]
    record = {
        "lane_width": lane_width, "lane_height": lane_height,
        "lane_pitch": round(lane_pitch, 4), "channel": round(channel, 4),
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [round(value, 4) for value in core],
        "spine": [0.0, round(spine_low, 4), round(die_width, 4), round(spine_high, 4)],
        "spine_rows": [round(spine_rows_low, 4), round(spine_rows_high, 4)],
        "lane_halo": LANE_HALO, "lanes": lanes, "middle_x": round(middle_x, 4), "grid": GRID,
        "pin_layer": PIN_LAYER, "pins": len(pin_places),
    }
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "floorplan.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    with open(os.path.join(args.output, "floorplan.mk"), "w") as handle:
        handle.write("# Written by flow/top/floorplan.py\n")
        handle.write("export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in record["die"]) + "\n")
        handle.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in record["core"]) + "\n")

    with open(os.path.join(args.output, "floorplan.tcl"), "w") as handle:
        handle.write("# Written by flow/top/floorplan.py\n")
        handle.write(f"set ::floorplan_spine_rows {{{spine_rows_low:.4f} {spine_rows_high:.4f}}}\n")
        handle.write("set ::floorplan_lanes [dict create]\n")
        for lane in lanes:
            handle.write(f"dict set ::floorplan_lanes {lane['lane']} {{{lane['x']} {lane['y']} {lane['orient']}}}\n")
        handle.write(f"set ::floorplan_middle_x {middle_x:.4f}\n")
        for layer, strap in GRID.items():
            handle.write(f"set ::floorplan_grid_{layer} {{{strap['width']} {strap['pitch']} {strap['offset']}}}\n")
        handle.write(f"set ::floorplan_spine_m6 {{{spine_m6_offset:.4f} {spine_m6_count}}}\n")

    with open(os.path.join(args.output, "pins.tcl"), "w") as handle:
        handle.write("# Written by flow/top/floorplan.py from the pin order\n")
        for pin, x, y in pin_places:
            handle.write(f"place_pin -pin_name {{{pin}}} -layer {PIN_LAYER} -location {{{x} {y}}} -force_to_die_boundary\n")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------
    print(f"lane outline        {lane_width:8.3f} x {lane_height:8.3f} um")
    print(f"lane pitch, channel {lane_pitch:8.3f}   {channel:8.3f} um")
    print(f"die                 {die_width:8.3f} x {die_height:8.3f} um, ratio {die_width / die_height:.2f}")
    print(f"spine               {spine:8.3f} um high (aspect {spine_from_aspect:.2f}, area {spine_from_area:.2f}, floor {SPINE_MIN})")
    print(f"spine rows          {spine_rows_low:8.3f} to {spine_rows_high:8.3f} um, {spine_row_area:.0f} um2")
    if spine_area:
        print(f"spine density       {spine_area / spine_row_area:8.3f} of the rows (synthesized cells)")
    for lane in lanes:
        print(f"lane {lane['lane']}              column {lane['column']} at {lane['x']:8.3f} {lane['y']:8.3f} {lane['orient']}")
    print(f"pins                {len(pin_places)} on {PIN_LAYER}")
    north = sorted(x for _, x, y in pin_places if y == die_height)
    if len(north) > 1:
        gaps = [b - a for a, b in zip(north, north[1:])]
        print(f"north pins          {len(north)}, {north[0]:.3f} to {north[-1]:.3f} um, "
              f"mean pitch {(north[-1] - north[0]) / (len(north) - 1):.3f} um, least {min(gaps):.3f} um")


if __name__ == "__main__":
    main()
