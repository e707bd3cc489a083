#!/usr/bin/env python3
# ==============================================================================
# remove_port.py   Copy of a netlist with one port made internal
# ==============================================================================
"""Write a copy of a flat Verilog netlist in which PORT is a plain wire.

The net keeps its drivers and loads, only the port goes.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_port: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is not a port")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
