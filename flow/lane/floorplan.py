#!/usr/bin/env python3
# ==============================================================================
# floorplan.py   Lane outline from the synthesized cell area
# ==============================================================================
"""Derive the lane's die and core from its synthesized netlist.

The core holds the macros plus the standard cells at the routed utilization
target, with the cell area grown for scan, clock tree and repair buffers.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from settings import read_settings  # noqa: E402

MARGIN = 2.16          # core to die, a multiple of the row and M4 pitches

# Grid steps that keep rows, macro pins and pin tracks aligned
WIDTH_STEP = 0.432     # site width 0.054 and M5 pitch 0.048
HEIGHT_STEP = 2.16     # row height 0.270 and M4 pitch 0.048


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) in masters:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--make", required=True, help="make include to write")
    parser.add_argument("--report", required=True, help="derivation to write")
    args = parser.parse_args()

    settings = read_settings(args.config)
    channel = float(settings["LANE_PIN_CHANNEL"])
    growth = float(settings["LANE_GROWTH"])
    utilization = float(settings["LANE_UTILIZATION"]) / 100.0
    aspect = float(settings["LANE_ASPECT"])
    sizes, classes = read_lef_sizes(args.lef)
    counts = read_instances(args.netlist, sizes)
    if not counts:
        sys.exit("floorplan: no cell of the LEF files found in the netlist")

    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    macro_widths = []
    for master, count in sorted(counts.items()):
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += count * width * height
            macro_widths += [width] * count
        else:
            cell_area += count * width * height
            cell_count += count
    if not macro_widths:
        sys.exit("floorplan: the netlist has no macro")

    # Core area and shape
    grown_area = growth * cell_area
    core_area = macro_area + grown_area / utilization
    width = math.sqrt(core_area * aspect)
    height = width / aspect

    # The macro row needs its own width plus one pin channel a bank pair.
    row_width = sum(macro_widths) + 2 * channel
    widened = width < row_width
    if widened:
        width = row_width
        height = core_area / width

    width = snap_up(width, WIDTH_STEP)
    height = snap_up(height, HEIGHT_STEP)
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN
    free_area = width * height - macro_area

    lines = [
        f"standard cells        {cell_count:10d}",
        f"cell area             {cell_area:10.1f} um2",
        f"macro area            {macro_area:10.1f} um2 ({len(macro_widths)} macros)",
        f"grown cell area       {grown_area:10.1f} um2 ({growth} x cell area)",
        f"core area needed      {core_area:10.1f} um2 (macros + grown cells / {utilization})",
        f"macro row width       {row_width:10.2f} um" + (" (sets the core width)" if widened else ""),
        f"core                  {width:.3f} x {height:.3f} um (ratio {width / height:.3f})",
        f"die                   {die_width:.3f} x {die_height:.3f} um",
        f"planned utilization   {100 * grown_area / free_area:10.1f} %",
        f"synthesized fill      {100 * cell_area / free_area:10.1f} %",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(args.make, "w") as handle:
        handle.write("# Written by flow/lane/floorplan.py from the synthesized netlist.\n")
        handle.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                     f"{MARGIN + width:.3f} {MARGIN + height:.3f}\n")
        handle.write(f"export LANE_SYNTH_CELL_AREA = {cell_area:.3f}\n")


if __name__ == "__main__":
    main()
