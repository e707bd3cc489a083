#!/usr/bin/env python3
# ==============================================================================
# compare_cells.py   Cells added, removed and resized by the ECO
# ==============================================================================
"""Compare the instances of a base netlist and an ECO netlist by name."""

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def read_instances(path, sizes):
    if not os.path.isfile(path):
        sys.exit(f"compare_cells: missing input {path}")
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in sizes:
            sys.exit(f"compare_cells: {name} of {path} has master {master}, which no LEF holds")
        instances[name] = master
    if not instances:
        sys.exit(f"compare_cells: no cell instances in {path}")
    return instances


def area(instances, sizes, blocks):
    return sum(sizes[master] for master in instances.values() if master not in blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters left out of the cell area")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    base = read_instances(args.base, sizes)
    eco = read_instances(args.eco, sizes)
    added = collections.Counter(eco[name] for name in eco.keys() - base.keys())
    removed = collections.Counter(base[name] for name in base.keys() - eco.keys())
    resized = collections.Counter(f"{base[name]} -> {eco[name]}"
                                  for name in base.keys() & eco.keys() if base[name] != eco[name])
    blocks = set(args.blocks)

    print(f"instances     {len(base):8d} base  {len(eco):8d} ECO")
    print(f"cell area     {area(base, sizes, blocks):8.1f} base  {area(eco, sizes, blocks):8.1f} ECO um2"
          " (taps and fill out)")
    for label, counts in (("added", added), ("removed", removed), ("changed", resized)):
        print(f"{label:13s} {sum(counts.values()):8d}")
        for key, count in counts.most_common(8):
            print(f"  {count:6d}  {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
