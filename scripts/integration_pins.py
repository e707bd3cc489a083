#!/usr/bin/env python3
# ==============================================================================
# integration_pins.py   Pin table of the top for the integration notes
# ==============================================================================
"""Write the top's pin order as a compact reStructuredText table.

The input is the committed pin order, one pin a line from west to east along
each edge. Runs of one bus, and buses whose bits alternate, become one row.
With --check the table is compared with an existing file instead.
"""

import argparse
import difflib
import re
import sys

EDGES = ("north", "south", "east", "west")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
LAYER = re.compile(r"\ball on (M\d+)\b")


class Failed(Exception):
    pass


def read_pins(path):
    """Layer from the header, then (edge, anchor, pin) in file order."""
    layer = None
    rows = []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                found = LAYER.search(text)
                if found:
                    layer = found.group(1)
                continue
            words = text.split()
            if len(words) != 3:
                raise Failed(f"{path} line {number}: expected edge, anchor and pin: {text}")
            edge, anchor, pin = words
            if edge not in EDGES:
                raise Failed(f"{path} line {number}: unknown edge {edge}")
            if not (NAME.match(pin) or BIT.match(pin)):
                raise Failed(f"{path} line {number}: not a pin name: {pin}")
            if pin in seen:
                raise Failed(f"{path} line {number}: {pin} is listed twice")
            seen.add(pin)
            rows.append((edge, anchor, pin))
    if layer is None:
        raise Failed(f"{path}: the header names no pin layer ('all on Mn')")
    if not rows:
        raise Failed(f"{path}: no pins")
    return layer, rows


def split_bit(pin):
    found = BIT.match(pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def interleaved(pins, start):
    """Length of a run of two buses alternating bit by bit from start."""
    if start + 3 >= len(pins):
        return 0
    first, bit = split_bit(pins[start])
    second, other = split_bit(pins[start + 1])
    if bit is None or other != bit or first == second:
        return 0
    count = 0
    while start + 2 * count + 1 < len(pins):
        if split_bit(pins[start + 2 * count]) != (first, bit + count):
            break
        if split_bit(pins[start + 2 * count + 1]) != (second, bit + count):
            break
        count += 1
    return 2 * count if count >= 2 else 0


def ascending(pins, start):
    """Length of a run of one bus with rising bits from start."""
    name, bit = split_bit(pins[start])
    if bit is None:
        return 0
    count = 1
    while start + count < len(pins) and split_bit(pins[start + count]) == (name, bit + count):
        count += 1
    return count if count >= 2 else 0


def scalars(pins, start):
    """Length of a run of single pins that belong to no longer run."""
    count = 0
    while start + count < len(pins):
        at = start + count
        if interleaved(pins, at) or ascending(pins, at):
            break
        count += 1
    return count


def bus_text(name, low, high):
    return f"{name}[{low}:{high}]"


def group(pins):
    """Rows (first index, last index, text) that cover the pins in order."""
    rows = []
    at = 0
    while at < len(pins):
        length = interleaved(pins, at)
        if length:
            first, low = split_bit(pins[at])
            second, _ = split_bit(pins[at + 1])
            high = low + length // 2 - 1
            text = f"{bus_text(first, low, high)} and {bus_text(second, low, high)}, alternating"
        else:
            length = ascending(pins, at)
            if length:
                name, low = split_bit(pins[at])
                text = bus_text(name, low, low + length - 1)
            else:
                length = scalars(pins, at)
                text = ", ".join(pins[at:at + length])
        rows.append((at, at + length - 1, text))
        at += length
    return rows


def anchor_text(anchor):
    found = re.match(r"^column(\d+)$", anchor)
    if found:
        return f"lane column {found.group(1)}"
    return anchor.replace("_", " ")


def table(layer, rows, source):
    lines = []
    for edge in EDGES:
        on_edge = [(anchor, pin) for row_edge, anchor, pin in rows if row_edge == edge]
        position = 0
        while position < len(on_edge):
            anchor = on_edge[position][0]
            end = position
            while end < len(on_edge) and on_edge[end][0] == anchor:
                end += 1
            pins = [pin for _, pin in on_edge[position:end]]
            for first, last, text in group(pins):
                order = f"{position + first + 1}-{position + last + 1}" if last > first \
                    else f"{position + first + 1}"
                lines.append((edge, order, anchor_text(anchor), text, layer))
            position = end

    headings = ("Edge", "Order", "Beside", "Pin or bus", "Layer")
    widths = [max(len(heading), *(len(line[column]) for line in lines))
              for column, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)

    def format_row(values):
        return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    output = [
        ".. integration_pins.rst   Pin table of the top level",
        f"   Written by scripts/integration_pins.py from {source}.",
        "   Regenerate it with make integration-pins rather than editing it.",
        "",
        rule,
        format_row(headings),
        rule,
    ]
    output += [format_row(line) for line in lines]
    output.append(rule)
    return "\n".join(output) + "\n", len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default="flow/top/ckb_top.pins")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="file to write")
    target.add_argument("--check", help="file that must equal the table")
    args = parser.parse_args()

    try:
        layer, rows = read_pins(args.pins)
    except (Failed, OSError) as error:
        print(f"FAIL integration pins: {error}")
        return 1
    text, count = table(layer, rows, args.pins)

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"integration pins: {len(rows)} pins in {count} rows, written to {args.output}")
        return 0

    try:
        with open(args.check) as handle:
            existing = handle.read()
    except OSError as error:
        print(f"FAIL integration pins: {error}")
        return 1
    if existing != text:
        sys.stdout.writelines(difflib.unified_diff(
            existing.splitlines(True), text.splitlines(True), args.check, "generated"))
        print(f"FAIL integration pins: {args.check} differs from the pin order")
        return 1
    print(f"PASS integration pins: {args.check} matches {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
