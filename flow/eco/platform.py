#!/usr/bin/env python3
# ==============================================================================
# platform.py   Kit update platform derived from the installed kit
# ==============================================================================
"""Banned cells, marked Liberty, dont-use list and raised wire capacitance."""

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Logic families banned in every flavour and drive
FAMILIES = ["AOI22", "AOI211", "AOI31", "OAI22", "OAI211", "OAI31"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT = "SL"

CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}
LEVELS = ["lane", "top"]

CAP_SCALE = 1.08
CAP_LAYERS = range(1, 6)

CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(\d*p?\d+)_ASAP7_75t_(L|R|SL)$")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
FF_GROUP = re.compile(r"^\s*ff\s*\(", re.M)


class Failed(Exception):
    pass


def drive(text):
    """Drive strength of a name suffix such as p33, 1p5 or 4."""
    value = text.replace("p", ".")
    return float("0" + value if value.startswith(".") else value)


def split_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    return match.group(1), drive(match.group(2)), match.group(3)


# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------
def read_text(path):
    if not os.path.isfile(path):
        raise Failed(f"missing kit file {path}")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def make_variable(config, name):
    """Value of an 'export NAME = ...' line of a make file, continuations joined."""
    text = read_text(config).replace("\\\n", " ")
    match = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.M)
    if not match:
        raise Failed(f"{config} sets no {name}")
    return match.group(1).split()


def flow_vts():
    """Threshold flavours that the levels' flows load, in their order."""
    vts = []
    for level in LEVELS:
        for vt in make_variable(os.path.join(ROOT, "flow", level, "config.mk"), "ASAP7_USE_VT"):
            if vt not in FLAVOURS.values():
                raise Failed(f"flow/{level}/config.mk names an unknown flavour {vt}")
            if vt not in vts:
                vts.append(vt)
    return vts


def corner_lib_files(kit):
    """Standard-cell Liberty that the flows load, by corner: the platform's
    templates for every threshold flavour of ASAP7_USE_VT."""
    lib_dir = os.path.join(kit, "lib", "NLDM")
    files = {}
    for prefix, corner in CORNERS.items():
        templates = make_variable(os.path.join(kit, "config.mk"), f"{prefix}_NLDM_LIB_FILES_T")
        files[corner] = [template.replace("$(LIB_DIR)", lib_dir).replace("PLACEHOLDER", vt[:-2])
                         for vt in flow_vts() for template in templates]
    return files


def cell_blocks(text):
    """Name and text of every cell group of a Liberty file."""
    starts = list(CELL_START.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.start():end]


def kit_libraries(kit):
    """Every cell of the kit's standard-cell Liberty by file, and the cells
    that hold an ff group."""
    lib_dir = os.path.join(kit, "lib", "NLDM")
    paths = sorted(os.path.join(lib_dir, name) for name in os.listdir(lib_dir)
                   if name.startswith("asap7sc7p5t_") and "_nldm_" in name
                   and re.search(r"_(LVT|RVT|SLVT)_(SS|TT|FF)_", name))
    if not paths:
        raise Failed(f"no standard-cell Liberty in {lib_dir}")

    def scan(path):
        text = read_text(path)
        cells, flops = set(), set()
        for cell, block in cell_blocks(text):
            cells.add(cell)
            if FF_GROUP.search(block):
                flops.add(cell)
        return path, cells, flops

    with ThreadPoolExecutor(max_workers=2) as pool:
        return list(pool.map(scan, paths))


def lef_macros(kit):
    macros = {}
    for flavour in FLAVOURS:
        path = os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        macros[flavour] = set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))
    return macros


# ------------------------------------------------------------------------------
# Banned list
# ------------------------------------------------------------------------------
def banned_cells(libraries, macros, families):
    every_cell = set().union(*(cells for _, cells, _ in libraries))
    slvt_flops = set().union(*(flops for path, _, flops in libraries if "_SLVT_" in path))

    banned = set()
    for family in families:
        members = [cell for cell in every_cell if (split_name(cell) or ("",))[0] == family]
        if not members:
            raise Failed(f"family {family} has no cell in the kit")
        for flavour in FLAVOURS:
            if not any(split_name(cell)[2] == flavour for cell in members):
                raise Failed(f"family {family} has no {FLAVOURS[flavour]} cell in the kit")
        banned.update(members)

    # A flip-flop family is every SLVT cell with an ff group whose name differs
    # only in the drive; the smallest drive of each is banned.
    flop_families = {}
    for cell in slvt_flops:
        parts = split_name(cell)
        if not parts or parts[2] != SLVT:
            raise Failed(f"flip-flop {cell} has no drive in its name")
        flop_families.setdefault(parts[0], []).append((parts[1], cell))
    if not flop_families:
        raise Failed("the kit's SLVT Liberty holds no flip-flop")
    smallest = {family: min(members)[1] for family, members in flop_families.items()}
    banned.update(smallest.values())

    for cell in sorted(banned):
        flavour = split_name(cell)[2]
        if cell not in macros[flavour]:
            raise Failed(f"banned cell {cell} is missing from the kit's {FLAVOURS[flavour]} LEF")
        for corner in CORNERS.values():
            tag = f"_{FLAVOURS[flavour]}_{corner}_"
            if not any(cell in cells for path, cells, _ in libraries if tag in os.path.basename(path)):
                raise Failed(f"banned cell {cell} is missing from the kit's {corner} Liberty")
    if not banned:
        raise Failed("the banned list is empty")
    return sorted(banned), smallest


# ------------------------------------------------------------------------------
# Liberty with the banned cells marked
# ------------------------------------------------------------------------------
# The cells stay in the views and are marked dont_use. The ECO starts from the
# base databases, which hold banned instances, and those must keep their
# timing arcs until they are replaced.
def mark_library(source, target, banned):
    text = read_text(source)
    marked = []

    def mark(match):
        if match.group(1) in banned:
            marked.append(match.group(1))
            return match.group(0) + "\n    dont_use : true ;"
        return match.group(0)

    changed = CELL_START.sub(mark, text)
    if not marked:
        os.symlink(source, target)
        return source, []
    if target.endswith(".gz"):
        with open(target, "wb") as handle:
            handle.write(gzip.compress(changed.encode(), compresslevel=1, mtime=0))
    else:
        with open(target, "w") as handle:
            handle.write(changed)
    return source, marked


def write_libraries(kit, out, banned):
    lib_out = os.path.join(out, "lib")
    os.makedirs(lib_out)
    sources = sorted({path for paths in corner_lib_files(kit).values() for path in paths})
    jobs = [(path, os.path.join(lib_out, os.path.basename(path))) for path in sources]
    with ThreadPoolExecutor(max_workers=2) as pool:
        return list(pool.map(lambda job: mark_library(*job, set(banned)), jobs))


def check_marks(results, libraries, banned):
    """Every banned cell of a loaded file is marked exactly once."""
    cells_of = {path: cells for path, cells, _ in libraries}
    for path, marked in results:
        expected = sorted(cells_of.get(path, set()) & set(banned))
        if sorted(marked) != expected:
            raise Failed(f"{os.path.basename(path)}: marked {len(marked)} cells, "
                         f"holds {len(expected)} banned cells")


# ------------------------------------------------------------------------------
# Dont-use list
# ------------------------------------------------------------------------------
def base_dont_use(path):
    """The base flow's DONT_USE assignment."""
    text = read_text(path).replace("\\\n", " ")
    match = re.search(r"^DONT_USE\s*:?=\s*(.*)$", text, re.M)
    if not match or not match.group(1).split():
        raise Failed(f"{path} sets no DONT_USE")
    return match.group(1).split()


# ------------------------------------------------------------------------------
# Wire capacitance
# ------------------------------------------------------------------------------
def scale_rules(text):
    """Coupling and fringe columns of every M1..M5 table scaled; RESOVER
    tables, resistance and the upper layers kept."""
    lines = text.split("\n")
    layer, table, in_dist = None, None, False
    first = {}
    scaled_rows = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            layer, table = int(words[1]), words[2]
            continue
        if words[:1] == ["DIST"]:
            in_dist = True
            continue
        if words[:2] == ["END", "DIST"]:
            in_dist = False
            continue
        if not in_dist or layer not in CAP_LAYERS or table == "RESOVER":
            continue
        if len(words) != 4:
            raise Failed(f"rules line {index + 1} is not a four-column row: {line!r}")
        values = [float(word) for word in words]
        new = [words[0]] + [f"{value * CAP_SCALE:.6g}" if value else word
                            for value, word in zip(values[1:3], words[1:3])] + [words[3]]
        lines[index] = " ".join(new)
        scaled_rows[layer] = scaled_rows.get(layer, 0) + 1
        if table == "OVER" and layer not in first and values[1] > 0:
            first[layer] = (values[0], values[1], values[2])
    if sorted(scaled_rows) != list(CAP_LAYERS):
        raise Failed(f"rules scaled on metals {sorted(scaled_rows)}, not M1 to M5")
    return "\n".join(lines), scaled_rows, first


def write_rules(kit, out):
    source = os.path.join(kit, "rcx_patterns.rules")
    text = read_text(source)
    scaled, rows, first = scale_rules(text)
    rcx_out = os.path.join(out, "rcx")
    os.makedirs(rcx_out)
    # The kit has one set of rules for every corner, so the three are equal.
    for corner in CORNERS.values():
        with open(os.path.join(rcx_out, f"{corner}.rules"), "w") as handle:
            handle.write(scaled)
    return source, rows, first


def write_layer_rc(kit, out):
    source = os.path.join(kit, "setRC.tcl")
    pattern = re.compile(r"^set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                         re.M)
    layers = {name: (resistance, capacitance) for name, resistance, capacitance
              in pattern.findall(read_text(source))}
    names = [f"M{number}" for number in CAP_LAYERS]
    missing = [name for name in names if name not in layers]
    if missing:
        raise Failed(f"{source} gives no layer RC for {' '.join(missing)}")
    rows = []
    lines = ["# " + "=" * 78,
             "# layer_rc.tcl   Layer RC of the kit update, M1 to M5",
             "# " + "=" * 78, ""]
    for name in names:
        resistance, capacitance = layers[name]
        new = f"{float(capacitance) * CAP_SCALE:.6g}"
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {new}")
        rows.append((name, capacitance, new))
    with open(os.path.join(out, "layer_rc.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return source, rows


# ------------------------------------------------------------------------------
# Make include for the ECO flow
# ------------------------------------------------------------------------------
def write_make(kit, folder, out, dont_use):
    corner_files = corner_lib_files(kit)
    indent = " " * 20
    variables = [("ECO_PLATFORM", out), ("ECO_LIB_DIR", "$(ECO_PLATFORM)/lib")]
    for corner, role in (("SS", "SLOW"), ("TT", "TYPICAL"), ("FF", "FAST")):
        names = [f"$(ECO_LIB_DIR)/{os.path.basename(path)}" for path in corner_files[corner]]
        variables.append((f"ECO_{role}_LIBS", f" \\\n{indent}".join(names)))
    for corner in CORNERS.values():
        variables.append((f"ECO_RCX_{corner}", f"$(ECO_PLATFORM)/rcx/{corner}.rules"))
    variables.append(("ECO_LAYER_RC", "$(ECO_PLATFORM)/layer_rc.tcl"))
    variables.append(("ECO_BANNED", "$(ECO_PLATFORM)/banned.txt"))
    variables.append(("ECO_DONT_USE", f" \\\n{indent}".join(dont_use)))
    lines = ["# " + "=" * 78,
             "# platform.mk   Libraries, dont-use and RC of the kit update",
             "# " + "=" * 78, ""]
    lines += [f"{name:<16} := {value}" for name, value in variables]
    with open(os.path.join(folder, "platform.mk"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def read_families(path):
    if not os.path.isfile(path):
        raise Failed(f"missing family list {path}")
    with open(path) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    names = [name for name in names if name]
    if not names:
        raise Failed(f"{path} names no family")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(FLOW_HOME, "platforms", "asap7"))
    parser.add_argument("--families", help="file of banned logic families, one a line")
    parser.add_argument("--base-config", default=os.path.join(ROOT, "tools", "common.mk"),
                        help="make file whose DONT_USE is the base flow's")
    args = parser.parse_args()

    try:
        out = os.path.abspath(args.out)
        families = read_families(args.families) if args.families else FAMILIES
        libraries = kit_libraries(args.kit)
        banned, smallest = banned_cells(libraries, lef_macros(args.kit), families)
        dont_use = base_dont_use(args.base_config)

        # The platform is written beside the old one and swapped in at the
        # end, so a flow that reads it never sees a half-written folder.
        work = out + ".new"
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)

        with open(os.path.join(work, "banned.txt"), "w") as handle:
            handle.write("\n".join(banned) + "\n")
        results = write_libraries(args.kit, work, banned)
        check_marks(results, libraries, banned)
        eco_dont_use = dont_use + [cell for cell in banned if cell not in dont_use]
        with open(os.path.join(work, "dont_use.txt"), "w") as handle:
            handle.write("\n".join(eco_dont_use) + "\n")
        rules_source, rule_rows, first = write_rules(args.kit, work)
        rc_source, rc_rows = write_layer_rc(args.kit, work)
        write_make(args.kit, work, out, eco_dont_use)

        old = out + ".old"
        shutil.rmtree(old, ignore_errors=True)
        if os.path.isdir(out):
            os.rename(out, old)
        os.rename(work, out)
        shutil.rmtree(old, ignore_errors=True)
    except Failed as error:
        print(f"FAIL platform: {error}")
        return 1

    print(f"banned cells {len(banned)}")
    for cell in banned:
        print(f"  {cell}")
    print("flip-flop families (SLVT), smallest drive banned")
    for family in sorted(smallest):
        print(f"  {family:<10} {smallest[family]}")

    print(f"liberty {len(results)} files in {os.path.join(out, 'lib')}")
    for path, marked in results:
        state = f"{len(marked)} cells dont_use" if marked else "unchanged, linked"
        print(f"  {os.path.basename(path):<46} {state}")
    print(f"dont-use {len(eco_dont_use)} patterns, {len(dont_use)} of the base flow")

    print(f"extraction rules from {rules_source}, capacitance x {CAP_SCALE}")
    print(f"  {'layer':<6} {'rows':>5}  {'spacing':>8} {'coupling old':>13} {'new':>12} "
          f"{'fringe old':>12} {'new':>12}")
    for layer in sorted(rule_rows):
        spacing, coupling, fringe = first[layer]
        print(f"  M{layer:<5} {rule_rows[layer]:>5}  {spacing:>8g} {coupling:>13.6g} "
              f"{coupling * CAP_SCALE:>12.6g} {fringe:>12.6g} {fringe * CAP_SCALE:>12.6g}")
    print("  M6 to M9 and every resistance unchanged")

    print(f"layer RC from {rc_source}, capacitance x {CAP_SCALE}")
    print(f"  {'layer':<6} {'old':>12} {'new':>12}")
    for name, old, new in rc_rows:
        print(f"  {name:<6} {old:>12} {new:>12}")
    print(f"PASS platform: {len(banned)} banned cells, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
