#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py   Record of the sign-off DRC draws and their windows
# ==============================================================================
"""Lists which windows each DRC draw of sign-off covered, their union and the
markers each draw found, as a reStructuredText record.

Each draw is a sign-off output folder, with report.json and the window
layouts that its drc check streamed (drc/windowN.gds). A window is placed on
the die's grid of windows from the extent of its clipped shapes.
"""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


class RecordError(Exception):
    pass


def window_count(report):
    for note in report["checks"]["drc"].get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise RecordError("no window count in the drc notes")


def window_cell(path, die, cell_size):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    cell_w, cell_h = cell_size
    vias = kdb.DBox()
    every = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        every = box if every is None else every & box
        if info.layer in VIA_LAYERS and box.width() <= 1.5 * cell_w and box.height() <= 1.5 * cell_h:
            vias += box

    # Vias are clipped to the window and its halo, while wires and cells
    # that cross its edge come whole. A window with no via is found from
    # the overlap of every layer's extent.
    box = vias if not vias.empty() else every
    if box is None or box.empty() or box.width() > 1.5 * cell_w or box.height() > 1.5 * cell_h:
        raise RecordError(f"{path}: window extent not found")
    center = box.center()
    column = int(center.x / cell_w)
    row = int(center.y / cell_h)
    if not (0 <= column < die[0] and 0 <= row < die[1]):
        raise RecordError(f"{path}: window centre {center} outside the die")
    return row * die[0] + column


def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise RecordError(f"{folder}: no report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None:
        raise RecordError(f"{folder}: report has no drc check")
    drawn, total = window_count(report)

    layouts = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                     key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if len(layouts) != drawn:
        raise RecordError(f"{folder}: {len(layouts)} window layouts for {drawn} drawn windows")
    boundary = kdb.Layout()
    boundary.read(layouts[0])
    die_box = boundary.top_cell().dbbox_per_layer(boundary.layer(*BOUNDARY_LAYER))
    columns = math.ceil(die_box.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die_box.height() / WINDOW_UM - 1e-9)
    if columns * rows != total:
        raise RecordError(f"{folder}: a {columns} x {rows} grid does not give {total} windows")
    cell_size = (die_box.width() / columns, die_box.height() / rows)
    windows = [window_cell(path, (columns, rows), cell_size) for path in layouts]
    if len(set(windows)) != len(windows):
        raise RecordError(f"{folder}: a window was placed twice")

    markers = Counter()
    violations = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(violations):
        raise RecordError(f"{folder}: no violations.txt")
    with open(violations) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise RecordError(f"{violations}: unparsed line {line.strip()!r}")
            markers[fields[0]] += 1
    figures = drc.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        raise RecordError(f"{folder}: drc figures missing")
    judged = int(figures["drc_violations"]["value"])
    stock = int(figures["drc_stock_markers"]["value"])
    if judged + stock != sum(markers.values()):
        raise RecordError(f"{folder}: {sum(markers.values())} markers listed, "
                          f"{judged} judged and {stock} stock in the report")
    return {
        "status": drc["status"], "windows": windows, "total": total,
        "grid": (columns, rows), "cell": cell_size, "judged": judged,
        "stock": stock, "rules": markers,
    }


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draw", action="append", default=[], metavar="LEVEL:SEED:FOLDER",
                        help="a draw's sign-off folder, with its level and seed")
    parser.add_argument("--draws", help="folder holding LEVEL_sSEED draw folders")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    entries = []
    for item in args.draw:
        level, seed, folder = item.split(":", 2)
        entries.append((level, seed, folder))
    if args.draws:
        for folder in sorted(glob.glob(os.path.join(args.draws, "*_s*"))):
            match = re.fullmatch(r"(\w+?)_s(\d+)", os.path.basename(folder))
            if match and os.path.isdir(folder):
                entries.append((match.group(1), match.group(2), folder))
    if not entries:
        raise RecordError("no draws given")

    # A draw without a report is still running or stopped: it is named in
    # the record and left out of the union.
    draws = {}
    unfinished = {}
    for level, seed, folder in entries:
        if not os.path.isfile(os.path.join(folder, "report.json")):
            unfinished.setdefault(level, []).append(seed)
            continue
        draws.setdefault(level, []).append((seed, folder, read_draw(folder)))

    title = "DRC draws of the kit-update ECO"
    lines = ["=" * len(title), title, "=" * len(title), "",
             "This record is generated by ``scripts/drc_windows.py`` (``make drc-record``) from",
             "the folders of sign-off's drc runs, the release run's default draw and the",
             "further draws of ``make drc-draws`` (``--only drc --seed N``). Each window is",
             "placed on the die's grid of 10 um windows from the extent of its clipped",
             "vias. Judged markers are sign-off's ``drc_violations``; stock markers lie in",
             "the rules that stock blocks break too, which sign-off does not judge.", ""]
    for level in sorted(draws):
        runs = sorted(draws[level], key=lambda run: (run[0] != "default", int(run[0]) if run[0].isdigit() else -1))
        total = runs[0][2]["total"]
        columns, rows = runs[0][2]["grid"]
        cell_w, cell_h = runs[0][2]["cell"]
        seen = set()
        summary = []
        for seed, _, draw in runs:
            new = set(draw["windows"]) - seen
            seen |= set(draw["windows"])
            summary.append((seed, draw["status"], len(draw["windows"]), len(new), len(seen),
                            f"{100.0 * len(seen) / total:.1f} %", draw["judged"], draw["stock"]))
        title = f"``ckb_{level}_eco``: {total} windows of {cell_w:.3f} x {cell_h:.3f} um ({columns} x {rows})"
        lines += [title, "-" * len(title), ""]
        lines.append("The draws are given in the following table, with the union of the windows "
                     "drawn so far.")
        lines.append("")
        lines += table(summary, ("Seed", "drc", "Windows", "New", "Union", "Share", "Judged",
                                 "Stock markers"))
        lines.append("")
        if level in unfinished:
            lines.append("Draws with no report, left out: seed " + ", ".join(unfinished[level]) + ".")
            lines.append("")
        missing = sorted(set(range(total)) - seen)
        if missing:
            lines.append(f"Windows never drawn ({len(missing)}): " + ", ".join(map(str, missing)) + ".")
        else:
            lines.append("Every window of the die was drawn at least once.")
        lines.append("")
        rules = Counter()
        for _, _, draw in runs:
            rules.update(draw["rules"])
        lines.append("Markers by rule over every draw, counted once a draw:")
        lines.append("")
        lines += table(sorted(rules.items()), ("Rule", "Markers"))
        lines.append("")
        lines.append("Windows of each draw, numbered row by row from the south-west corner "
                     f"(window = row x {columns} + column):")
        lines.append("")
        for seed, _, draw in runs:
            lines.append(f"- seed {seed}: " + ", ".join(map(str, sorted(draw["windows"]))))
        lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"FAIL drc record: {error}")
        sys.exit(1)
