#!/usr/bin/env python3
# ==============================================================================
# cell_mix.py   Standard cells of a netlist by threshold voltage
# ==============================================================================
"""Count the standard cells of a Verilog netlist by Vt flavour.

Fails when the share of SLVT cells is above the limit.
"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def read_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = "CORE"
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    masters[macro] = " ".join(words[1:]).rstrip(" ;")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = {}
    kinds = {"flip-flops": 0, "clock gates": 0}
    with open(args.netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if not found or found.group(1) not in masters:
                continue
            master = found.group(1)
            if masters[master] != "CORE":
                continue
            flavour = FLAVOURS.get(master.rsplit("_", 1)[-1], "other")
            counts[flavour] = counts.get(flavour, 0) + 1
            if master.startswith(("DFF", "SDF")):
                kinds["flip-flops"] += 1
            elif master.startswith("ICG"):
                kinds["clock gates"] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("cell_mix: no standard cell found")
    for flavour in sorted(counts):
        print(f"{flavour:12s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f} %")
    print(f"{'cells':12s} {total:8d}")
    for kind, count in kinds.items():
        print(f"{kind:12s} {count:8d}")
    share = 100.0 * counts.get("SLVT", 0) / total
    if share > args.slvt_limit:
        print(f"FAIL SLVT share {share:.1f} % is above {args.slvt_limit} %")
        sys.exit(1)
    print(f"SLVT share {share:.1f} % within {args.slvt_limit} %")


if __name__ == "__main__":
    main()
