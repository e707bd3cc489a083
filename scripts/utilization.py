#!/usr/bin/env python3
# ==============================================================================
# utilization.py   Standard-cell utilization of a routed partition
# ==============================================================================
"""Cell area over the core area less the macros, from a DEF and its LEFs."""

import argparse
import os
import re
import sys


class Failed(Exception):
    pass


def read_lef(paths):
    """Sizes and classes of macros, and sizes of sites."""
    masters, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"missing input {path}")
        kind, name = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif words[0] == "END" and words[1] == name:
                    kind, name = None, None
                elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and kind is not None:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


def read_def(path, masters, sites):
    if not os.path.isfile(path):
        raise Failed(f"missing input {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failed(f"no UNITS in {path}")
    scale = float(units.group(1))

    # Rows
    boxes = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        if row.group(1) not in sites:
            raise Failed(f"row site {row.group(1)} is in no LEF")
        site_width, site_height = sites[row.group(1)]
        x, y = int(row.group(2)) / scale, int(row.group(3)) / scale
        columns, rows = int(row.group(4)), int(row.group(5))
        step_x, step_y = int(row.group(6)) / scale, int(row.group(7)) / scale
        width = (columns - 1) * step_x + site_width
        height = (rows - 1) * step_y + site_height
        boxes.append((x, y, x + width, y + height))
    rows_written = len(re.findall(r"^ROW\s", text, re.M))
    if not boxes or len(boxes) != rows_written:
        raise Failed(f"{len(boxes)} rows read of {rows_written}")

    # Components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failed(f"no COMPONENTS in {path}")
    statements = [s for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        raise Failed(f"{len(statements)} components read of {section.group(1)}")
    cell_area, macro_area, macros = 0.0, 0.0, 0
    for statement in statements:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not found:
            raise Failed(f"unplaced or unparsed component: {' '.join(statement.split())[:80]}")
        name, master, orient = found.group(1), found.group(2), found.group(5)
        if master not in masters or masters[master]["size"] is None:
            raise Failed(f"{name}: master {master} has no size in the LEFs")
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
            boxes.append((x, y, x + width, y + height))
            macro_area += width * height
            macros += 1
        elif kind.startswith("CORE"):
            # Fill and decap are spacers; taps, ties and every logic cell count
            if kind.split()[-1] != "SPACER":
                cell_area += width * height
        else:
            raise Failed(f"{name}: master {master} of class {kind} is neither a cell nor a macro")

    # The core is the extent of the rows and the macros beside them
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cell_area, macro_area, macros, core, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="points either side")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        cell_area, macro_area, macros, core, core_area = read_def(args.def_file, masters, sites)
        free_area = core_area - macro_area
        if free_area <= 0:
            raise Failed(f"the macros cover the core ({macro_area:.1f} of {core_area:.1f} um2)")
    except Failed as error:
        print(f"FAIL utilization: {error}")
        return 1

    utilization = 100.0 * cell_area / free_area
    low, high = args.target - args.tolerance, args.target + args.tolerance
    print(f"core          {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {core_area:.1f} um2")
    print(f"macros        {macros} of {macro_area:.1f} um2")
    print(f"cells         {cell_area:.1f} um2 (taps, tree and repair buffers in, fill and decap out)")
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict} utilization {utilization:.1f} % of {free_area:.1f} um2, band {low:g} to {high:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
