#!/usr/bin/env python3
# ==============================================================================
# cut_inputs.py   Netlist copy with chosen pins fed from new inputs
# ==============================================================================
"""Write a copy of a flat netlist in which a pin of every matching instance
is fed from an input port of its own.

Instances are given as NAME_PATTERN/PIN (a regular expression on the
instance name). The ports are numbered in the order of the instance names,
so two netlists with the same instances get the same ports. The old net
keeps its driver and its other loads.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);",
                      re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", action="append", required=True, metavar="NAME_PATTERN/PIN",
                        help="instances and the pin to feed from a new input")
    parser.add_argument("--prefix", default="cut_input_")
    parser.add_argument("--count", type=int, action="append", required=True,
                        help="instances that each --cut must match")
    args = parser.parse_args()
    if len(args.count) != len(args.cut):
        sys.exit("cut_inputs: give one --count for each --cut")

    with open(args.netlist) as handle:
        text = handle.read()
    rules = []
    for cut in args.cut:
        pattern, _, pin = cut.rpartition("/")
        rules.append((re.compile(pattern), pin))

    # Instances and the pin that each loses, in name order
    chosen = {}
    matched = [0] * len(rules)
    for match in INSTANCE.finditer(text):
        if match.group(2) in KEYWORDS:
            continue
        name = match.group(3).strip().lstrip("\\")
        for index, (pattern, pin) in enumerate(rules):
            if pattern.fullmatch(name):
                if name in chosen:
                    sys.exit(f"cut_inputs: {name} matches two rules")
                chosen[name] = pin
                matched[index] += 1
    for cut, expected, found in zip(args.cut, args.count, matched):
        if found != expected:
            sys.exit(f"cut_inputs: {cut} matches {found} instances, expected {expected}")
    ports = {name: f"{args.prefix}{number}" for number, name in enumerate(sorted(chosen))}

    def rewrite(match):
        name = match.group(3).strip().lstrip("\\")
        if match.group(2) in KEYWORDS or name not in ports:
            return match.group(0)
        pin = chosen[name]
        body, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), f".{pin}({ports[name]})",
                              match.group(4))
        if count != 1:
            sys.exit(f"cut_inputs: {name} has no pin {pin}")
        return match.group(0).replace(match.group(4), body)

    text = INSTANCE.sub(rewrite, text)

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("cut_inputs: no module header")
    names = list(ports.values())
    declarations = "".join(f"\n input {name};" for name in names)
    text = (text[:header.end(1)] + ",\n    " + ",\n    ".join(names) + ");" + declarations
            + text[header.end():])

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"cut_inputs: {len(ports)} pins fed from new inputs in {args.output}")


if __name__ == "__main__":
    main()
