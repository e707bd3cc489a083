#!/usr/bin/env python3
"""Check that a threshold-swap ECO changed cells' thresholds and nothing else.

Reads the routed DEF before the ECO and the DEF after it. Passes only when
both hold the same instances at the same places and orientations, every
instance that changed its cell took the same cell at another threshold
(suffix _L, _R or _SL of the ASAP7 cell names), and every section after the
components (pins, special nets, nets with their wires) is equal line for
line. Prints PASS or FAIL with the first differences, and exits 1 on FAIL.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*)$")
THRESHOLD = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")


def read_def(path):
    """Return the header lines, the components and the lines after them."""
    header = []
    components = {}
    tail = []
    part = "header"
    current = None
    with open(path) as handle:
        for line in handle:
            if part == "header":
                if line.startswith("COMPONENTS"):
                    part = "components"
                    continue
                header.append(line)
            elif part == "components":
                if line.startswith("END COMPONENTS"):
                    part = "tail"
                    tail.append(line)
                    continue
                match = COMPONENT.match(line)
                if match:
                    current = match.group(1)
                    if current in components:
                        raise ValueError(f"{path}: component {current} twice")
                    components[current] = [match.group(2), match.group(3).strip()]
                elif current is not None and line.strip():
                    components[current][1] += " " + line.strip()
            else:
                tail.append(line)
    if part != "tail":
        raise ValueError(f"{path}: no COMPONENTS section")
    return header, components, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    args = parser.parse_args()

    try:
        base_header, base, base_tail = read_def(args.base)
        eco_header, eco, eco_tail = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL threshold swap: {error}")
        return 1

    faults = []
    if set(base) != set(eco):
        gone = sorted(set(base) - set(eco))[:3]
        new = sorted(set(eco) - set(base))[:3]
        faults.append(f"instances differ: removed {gone}, added {new}")
    swapped = 0
    for name in sorted(set(base) & set(eco)):
        (base_cell, base_place), (eco_cell, eco_place) = base[name], eco[name]
        if base_place != eco_place:
            faults.append(f"{name} moved: '{base_place}' to '{eco_place}'")
        if base_cell != eco_cell:
            base_match = THRESHOLD.match(base_cell)
            eco_match = THRESHOLD.match(eco_cell)
            if not base_match or not eco_match or base_match.group(1) != eco_match.group(1):
                faults.append(f"{name} changed cell {base_cell} to {eco_cell}, not a threshold twin")
            else:
                swapped += 1
    header_lines = [line for line in base_header if not line.startswith("#")]
    eco_header_lines = [line for line in eco_header if not line.startswith("#")]
    if header_lines != eco_header_lines:
        faults.append("the lines before the components differ")
    if base_tail != eco_tail:
        for number, (left, right) in enumerate(zip(base_tail, eco_tail)):
            if left != right:
                faults.append(f"after the components, line {number + 1} differs: "
                              f"'{left.strip()[:80]}' against '{right.strip()[:80]}'")
                break
        else:
            faults.append(f"after the components, {len(base_tail)} lines against {len(eco_tail)}")

    if faults:
        print(f"FAIL threshold swap: {len(faults)} differences beyond threshold swaps")
        for fault in faults[:10]:
            print(f"  {fault}")
        return 1
    print(f"PASS threshold swap: {swapped} of {len(base)} instances changed threshold; "
          "places, pins and wires equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
