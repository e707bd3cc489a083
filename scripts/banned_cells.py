#!/usr/bin/env python3
# ==============================================================================
# banned_cells.py   Instances of banned cells in a DEF or netlist
# ==============================================================================
"""Count the instances of every banned cell in DEF and Verilog views."""

import argparse
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify"}

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class Failed(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failed(f"missing input {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_banned(path):
    cells = [line.split("#")[0].strip() for line in read(path).splitlines()]
    cells = [cell for cell in cells if cell]
    if not cells:
        raise Failed(f"{path} names no banned cell")
    return set(cells)


def def_masters(path):
    """Master of every component of a DEF."""
    text = read(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failed(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise Failed(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    if not masters:
        raise Failed(f"{path} places no component")
    return [master for _, master in masters]


def verilog_masters(path):
    """Master of every cell instance in the modules of a netlist."""
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+\S+.*?;(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise Failed(f"{path} holds no module")
    masters = []
    for body in modules:
        for statement in body.split(";"):
            match = INSTANCE.match(statement.strip())
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    if not masters:
        raise Failed(f"{path} instantiates no cell")
    return masters


def count(path, banned):
    if path.endswith(".def"):
        masters = def_masters(path)
    elif path.endswith(".v"):
        masters = verilog_masters(path)
    else:
        raise Failed(f"{path} is neither a DEF (.def) nor a netlist (.v)")
    found = {}
    for master in masters:
        if master in banned:
            found[master] = found.get(master, 0) + 1
    return len(masters), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("views", nargs="+", help="DEF or Verilog files")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        results = [(path, *count(path, banned)) for path in args.views]
    except Failed as error:
        print(f"FAIL banned cells: {error}")
        return 1

    total = 0
    for path, instances, found in results:
        print(f"{path}: {instances} instances, {sum(found.values())} banned")
        for cell in sorted(found):
            print(f"  {cell:<28} {found[cell]:>6}")
        total += sum(found.values())
    if total:
        print(f"FAIL banned cells: {total} instances in {len(results)} views")
        return 1
    print(f"PASS banned cells: none in {len(results)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
