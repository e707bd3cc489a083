#!/usr/bin/env python3
# ==============================================================================
# vt_share.py   SLVT share of the cells of a level
# ==============================================================================
"""Count the cells of a final netlist or DEF by threshold voltage."""

import argparse
import os
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("SPACER", "WELLTAP")


class Failed(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"missing input {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    classes[master] = ""
                elif master and len(words) >= 2 and words[0] == "CLASS" and not classes[master]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
    return classes


def instances(path):
    """Master of every instance, from a Verilog netlist or a DEF."""
    if not os.path.isfile(path):
        raise Failed(f"missing input {path}")
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise Failed(f"no COMPONENTS in {path}")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            raise Failed(f"{path}: {len(masters)} components read of {section.group(1)}")
        return masters
    modules = re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise Failed(f"{path} holds {len(modules)} modules, not one")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", modules[0][1], re.M)


def count(path, classes, blocks, level):
    """Standard cells by flavour, a block's cells counted in each instance."""
    counts = {}
    for master in instances(path):
        if master in blocks:
            for flavour, number in blocks[master].items():
                counts[flavour] = counts.get(flavour, 0) + number
            continue
        if master not in classes:
            raise Failed(f"{level}: master {master} is in no LEF and no block")
        if not classes[master].startswith("CORE") or classes[master].split()[-1] in PHYSICAL:
            continue
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1])
        if flavour is None:
            raise Failed(f"{level}: no threshold flavour in {master}")
        counts[flavour] = counts.get(flavour, 0) + 1
    if not counts:
        raise Failed(f"{level}: no standard cell found in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final netlist (.v) or DEF (.def) of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist or DEF of a hardened block, counted in each instance")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        blocks = {}
        for block in args.block:
            module, path = block.split("=", 1)
            blocks[module] = count(path, classes, {}, module)
            total = sum(blocks[module].values())
            print(f"{module:12s} {total:8d} cells, SLVT {100.0 * blocks[module].get('SLVT', 0) / total:5.1f} %"
                  " in each instance")
        counts = count(args.design, classes, blocks, args.design)
    except Failed as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    total = sum(counts.values())
    for flavour in sorted(counts):
        print(f"{flavour:12s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f} %")
    share = 100.0 * counts.get("SLVT", 0) / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f} % of {total} cells, limit {args.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
