#!/usr/bin/env python3
# ==============================================================================
# bumps.py   Bump feed points on the top's M9 straps
# ==============================================================================
"""Write the supply sources of the top as seen from the chip's bumps.

Each rail has its bumps on a square pitch, VSS offset by half a pitch in x
and y from VDD. A bump is a square pad, and it feeds the M9 straps of its
net that run under the pad, at points spaced along each strap. The straps
are read from the DEF, so the points lie on metal that exists.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0              # um, for each rail
PAD_SIZE = 16.0                # um
POINT_STEP = 4.0               # um, along a strap under a pad
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    """Die box and the M9 straps of each supply net, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in die.groups()]

    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"bumps: no SPECIALNETS in {path}")
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*-\s+", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        segment = re.compile(r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                             r"\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\*|\d+)\s+(\*|\d+)\s*\)")
        for width, x1, y1, x2, y2 in segment.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps[net].append((int(x1) / units, min(int(y1), int(y2)) / units,
                                max(int(y1), int(y2)) / units, int(width) / units))
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bumps: no {LAYER} straps of {net} in {path}")
    return die, straps


def bump_centres(die, shift):
    x_low, y_low, x_high, y_high = die
    half = PAD_SIZE / 2
    x_middle = (x_low + x_high) / 2
    y_middle = (y_low + y_high) / 2

    def axis(low, high, middle):
        start = middle + shift - BUMP_PITCH * int((middle + shift - low - half) // BUMP_PITCH)
        values = []
        value = start
        while value <= high - half:
            values.append(value)
            value += BUMP_PITCH
        return values

    return [(x, y) for x in axis(x_low, x_high, x_middle) for y in axis(y_low, y_high, y_middle)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the supply grid")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_path)
    shifts = {"VDD": -BUMP_PITCH / 4, "VSS": BUMP_PITCH / 4}
    half = PAD_SIZE / 2
    sources = {}
    for net in NETS:
        points = []
        bumps = bump_centres(die, shifts[net])
        for bump_x, bump_y in bumps:
            fed = 0
            for x, y_low, y_high, width in straps[net]:
                if abs(x - bump_x) > half - width / 2:
                    continue
                y = bump_y - half + POINT_STEP / 2
                while y < bump_y + half:
                    if y_low <= y <= y_high:
                        points.append((round(x, 3), round(y, 3)))
                        fed += 1
                    y += POINT_STEP
            if not fed:
                sys.exit(f"bumps: the {net} bump at {bump_x:.1f} {bump_y:.1f} covers no {net} strap")
        sources[net] = points
        print(f"bumps: {net} {len(bumps)} bumps, {len(points)} points on {LAYER}")

    with open(args.output, "w") as handle:
        handle.write("# Written by flow/top/bumps.py from the placed top's supply grid\n")
        handle.write(f"# {BUMP_PITCH:g} um bump pitch a rail, {PAD_SIZE:g} um pads\n")
        handle.write("[power]\n")
        for net in NETS:
            rows = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [{rows}]\n")


if __name__ == "__main__":
    main()
