#!/usr/bin/env python3
# ==============================================================================
# crossings.py   Signals across the lane column boundaries
# ==============================================================================
"""Signals that cross each boundary between lane columns, from the RTL and a placed DEF."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from itertools import combinations


class Failed(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise Failed(f"missing {what}: {path}")
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failed(f"unreadable {what} {path}: {error}")


# ==============================================================================
# Package and RTL
# ==============================================================================

PACKAGE_NAMES = ("NUM_LANES", "GROUP_BITS", "BEAT_BITS", "GROUPS_PER_BEAT",
                 "TAG_BITS", "SLOT_BITS", "LEN_BITS")


def read_package(path):
    text = read_text(path, "package")
    declared = set(re.findall(r"localparam\s+int\s+(\w+)\s*=", text))
    for name in PACKAGE_NAMES:
        if name not in declared:
            raise Failed(f"package {path} sets no {name}")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        tokens = re.findall(r"[A-Za-z_]\w*|\d+|[-+*/()]|\S", expression)
        words = []
        for token in tokens:
            if re.fullmatch(r"[A-Za-z_]\w*", token):
                if token not in values:
                    raise Failed(f"package: {name} uses {token} before it is set")
                words.append(str(values[token]))
            elif re.fullmatch(r"\d+|[-+*()]", token):
                words.append(token)
            elif token == "/":
                words.append("//")
            else:
                raise Failed(f"package: cannot read {name} = {expression.strip()}")
        values[name] = int(eval(" ".join(words), {"__builtins__": {}}, {}))
    lanes, groups = values["NUM_LANES"], values["GROUPS_PER_BEAT"]
    if not 1 < lanes <= groups:
        raise Failed(f"package: NUM_LANES {lanes} outside 2 to {groups}")
    if values["BEAT_BITS"] != values["GROUP_BITS"] * groups:
        raise Failed("package: BEAT_BITS is not GROUP_BITS times GROUPS_PER_BEAT")
    values["LANE_BITS"] = max(1, math.ceil(math.log2(lanes)))
    values["EXTRA_GROUPS"] = groups - lanes
    return values


def squeeze(text):
    return re.sub(r"\s+", " ", re.sub(r"//[^\n]*", "", text))


def require(text, pattern, where):
    if squeeze(pattern) not in text:
        raise Failed(f"{where}: select not in the form counted here: {pattern}")


def check_rtl(folder, package):
    """The selects that the count models, as the RTL writes them."""
    ingress = squeeze(read_text(os.path.join(folder, "ckb_spill_ingress.sv"), "RTL"))
    aligner = squeeze(read_text(os.path.join(folder, "ckb_return_aligner.sv"), "RTL"))
    skid = re.search(r"localparam int SKID_DEPTH = (\d+);", ingress)
    if not skid:
        raise Failed("ckb_spill_ingress.sv: no SKID_DEPTH")
    for pattern in ("assign head_data = head_from_skid ? skid_data[skid_read_index] : in_data;",
                    "ckb_clock_gate u_gate ( .clk (clk), .enable (skid_enable),"):
        require(ingress, pattern, "ckb_spill_ingress.sv")
    for pattern in ("assign beat_load = beat_ready & reset_n;",
                    "ckb_clock_gate u_gate ( .clk (clk), .enable (data_load),",
                    "output_data <= beat_load ? groups_data[g*GROUP_BITS +: GROUP_BITS] : '0;"):
        require(aligner, pattern, "ckb_return_aligner.sv")
    package["SKID_DEPTH"] = int(skid.group(1))
    if package["EXTRA_GROUPS"] == 0:
        require(ingress, "lane_data <= head_data[l*GROUP_BITS +: GROUP_BITS];", "ckb_spill_ingress.sv")
        return
    spill = squeeze(read_text(os.path.join(folder, "ckb_spill_rotator.sv"), "RTL"))
    back = squeeze(read_text(os.path.join(folder, "ckb_return_rotator.sv"), "RTL"))
    for pattern in ("for (int k = 0; k < NUM_LANES; k++) begin if (offset == LANE_BITS'(k)) begin "
                    "first_data = head_data[k*GROUP_BITS +: GROUP_BITS];",
                    "for (int k = 0; k < EXTRA_GROUPS; k++) begin if (offset == LANE_BITS'(k)) begin "
                    "second_data = head_data[(k+NUM_LANES)*GROUP_BITS +: GROUP_BITS];",
                    "pointer <= '0;",
                    "pointer - LANE_BITS'(NUM_LANES - EXTRA_GROUPS) : pointer + LANE_BITS'(EXTRA_GROUPS);",
                    "assign lane_room[l] =", "assign lane_idle[l] =",
                    "assign stream_ready = &lane_room;"):
        require(spill, pattern, "ckb_spill_rotator.sv")
    for pattern in ("assign position_sum = {1'b0, phase} + (LANE_BITS+1)'(k % NUM_LANES);",
                    "position_data = (k < NUM_LANES) ? lane_first_data[l] : lane_second_data[l];",
                    "phase - LANE_BITS'(NUM_LANES - EXTRA_GROUPS) : phase + LANE_BITS'(EXTRA_GROUPS);",
                    "assign lane_ready[l] =", "assign lane_second_last[l] =",
                    "assign groups_ready = &lane_ready;"):
        require(back, pattern, "ckb_return_rotator.sv")


# ==============================================================================
# Floorplan
# ==============================================================================

def read_floorplan(folder):
    path = os.path.join(folder, "floorplan.json")
    try:
        record = json.loads(read_text(path, "floorplan"))
    except json.JSONDecodeError as error:
        raise Failed(f"floorplan {path} is not whole JSON: {error}")
    for key in ("die", "core", "spine", "spine_rows", "lanes", "lane_width", "lane_height", "middle_x", "grid"):
        if key not in record:
            raise Failed(f"floorplan {path} has no {key}")
    if "M7" not in record["grid"]:
        raise Failed(f"floorplan {path} has no M7 grid")

    settings = read_text(os.path.join(folder, "floorplan.tcl"), "floorplan settings")
    found = re.search(r"set ::floorplan_spine_m6 \{([\d.]+) (\d+)\}", settings)
    if not found:
        raise Failed("floorplan.tcl sets no ::floorplan_spine_m6")
    record["spine_m6"] = (float(found.group(1)), int(found.group(2)))

    pins = {}
    for name, x, y in re.findall(r"place_pin -pin_name \{([^}]+)\} -layer \S+ -location \{([\d.]+) ([\d.]+)\}",
                                 read_text(os.path.join(folder, "pins.tcl"), "pin places")):
        pins[name] = (float(x), float(y))
    if not pins:
        raise Failed("pins.tcl places no pin")

    columns = sorted({lane["column"] for lane in record["lanes"]})
    spans = []
    for column in columns:
        xs = [lane["x"] for lane in record["lanes"] if lane["column"] == column]
        spans.append((min(xs), max(xs) + record["lane_width"]))
    record["boundaries"] = [(spans[c][1] + spans[c + 1][0]) / 2 for c in range(len(spans) - 1)]
    record["pins"] = pins
    return record


def lane_x(floorplan, lane):
    for entry in floorplan["lanes"]:
        if entry["lane"] == lane:
            return entry["x"] + floorplan["lane_width"] / 2
    raise Failed(f"floorplan places no lane {lane}")


def bit_places(floorplan, port, width):
    places = []
    for bit in range(width):
        name = f"{port}[{bit}]"
        if name not in floorplan["pins"]:
            raise Failed(f"pins.tcl places no {name}")
        places.append(floorplan["pins"][name][0])
    return places


# ==============================================================================
# Count from the RTL's selects
# ==============================================================================

def start_lanes(package):
    """Start lanes that the pointer can hold: 0 after reset, then steps of the extra groups."""
    lanes, extra = package["NUM_LANES"], package["EXTRA_GROUPS"]
    reached, lane = set(), 0
    while lane not in reached:
        reached.add(lane)
        lane = (lane + extra) % lanes
    return sorted(reached)


def spill_selects(package, starts, lane):
    """Groups that lane's first and second entries select from."""
    lanes, extra = package["NUM_LANES"], package["EXTRA_GROUPS"]
    offsets = {(lane - start) % lanes for start in starts}
    return sorted(offsets), sorted(lanes + offset for offset in offsets if offset < extra)


def return_selects(package, starts, position):
    lanes = package["NUM_LANES"]
    return sorted({(start + position % lanes) % lanes for start in starts})


class Graph:
    """One bit of every group: sources and the selects that read them."""

    def __init__(self):
        self.sources = []      # (name, x, kind)
        self.selects = []      # (name, x, kind, source names)
        self.used = {}         # start lane -> {select name: source name}


def spill_graph(package, floorplan, places, bit, starts):
    graph = Graph()
    lanes, group_bits = package["NUM_LANES"], package["GROUP_BITS"]
    for group in range(package["GROUPS_PER_BEAT"]):
        kind = "first" if group < lanes else "second"
        graph.sources.append((("group", group), places[group * group_bits + bit], kind))
    for lane in range(lanes):
        first, second = spill_selects(package, starts, lane)
        x = lane_x(floorplan, lane)
        graph.selects.append((("first", lane), x, "first", [("group", g) for g in first]))
        if second:
            graph.selects.append((("second", lane), x, "second", [("group", g) for g in second]))
    for start in start_lanes(package):
        used = {}
        for lane in range(lanes):
            offset = (lane - start) % lanes
            used[("first", lane)] = ("group", offset)
            if offset < package["EXTRA_GROUPS"]:
                used[("second", lane)] = ("group", lanes + offset)
        graph.used[start] = used
    return graph


def return_graph(package, floorplan, places, bit, starts):
    graph = Graph()
    lanes, group_bits = package["NUM_LANES"], package["GROUP_BITS"]
    for lane in range(lanes):
        x = lane_x(floorplan, lane)
        graph.sources.append((("first", lane), x, "first"))
        if package["EXTRA_GROUPS"]:
            graph.sources.append((("second", lane), x, "second"))
    for position in range(package["GROUPS_PER_BEAT"]):
        kind = "first" if position < lanes else "second"
        candidates = [(kind, lane) for lane in return_selects(package, starts, position)]
        graph.selects.append((("position", position), places[position * group_bits + bit], kind, candidates))
    for start in start_lanes(package):
        used = {}
        for position in range(package["GROUPS_PER_BEAT"]):
            kind = "first" if position < lanes else "second"
            used[("position", position)] = (kind, (start + position % lanes) % lanes)
        graph.used[start] = used
    return graph


def side(x, boundary, direction):
    """True where x lies on the source side of a crossing in that direction."""
    return (x < boundary) if direction == "east" else (x > boundary)


def cut(graph, boundary, direction, early_kinds):
    """Wires across one boundary, by kind.

    Sources on the near side are sent across once each. A select of a kind
    in early_kinds may instead be split: its part over the near-side
    sources is taken before the boundary and sent as one wire. The split
    that sends the fewest wires is taken.
    """
    near = {name: kind for name, x, kind in graph.sources if side(x, boundary, direction)}
    far = [(name, kind, [c for c in candidates if c in near])
           for name, x, kind, candidates in graph.selects if not side(x, boundary, direction)]
    far = [select for select in far if select[2]]
    splittable = [index for index, select in enumerate(far) if select[1] in early_kinds]
    best = None
    for count in range(len(splittable) + 1):
        for split in combinations(splittable, count):
            sent = set()
            for index, (_, _, candidates) in enumerate(far):
                if index not in split:
                    sent.update(candidates)
            wires = Counter(near[name] for name in sent)
            for index in split:
                wires[far[index][1]] += 1
            if best is None or sum(wires.values()) < sum(best.values()):
                best = wires
    return best


def floor_cut(graph, boundary, direction):
    """Fewest wires when only the groups in use in one beat cross."""
    near = {name for name, x, _ in graph.sources if side(x, boundary, direction)}
    far = {name for name, x, _, _ in graph.selects if not side(x, boundary, direction)}
    most = 0
    for used in graph.used.values():
        most = max(most, len({source for select, source in used.items() if select in far and source in near}))
    return most


CHOICES = [
    ("at", "Selects at their destinations (RTL as written)", "all", ()),
    ("second", "Second entries selected before the boundary", "all", ("second",)),
    ("first", "First entries selected before the boundary", "all", ("first",)),
    ("both", "First and second entries selected before the boundary", "all", ("first", "second")),
    ("narrow", "Selects narrowed to the reachable start lanes", "reachable", ()),
    ("narrow_both", "Narrowed, and selected before the boundary", "reachable", ("first", "second")),
    ("floor", "Only the groups in use in one beat cross", "reachable", None),
]


def count_data(package, floorplan):
    spill_places = bit_places(floorplan, "sp_spill_data", package["BEAT_BITS"])
    return_places = bit_places(floorplan, "sp_ret_data", package["BEAT_BITS"])
    every = list(range(package["NUM_LANES"]))
    reachable = start_lanes(package)
    results = {}
    for key, _, starts_name, early in CHOICES:
        starts = every if starts_name == "all" else reachable
        for path, build, places in (("spill", spill_graph, spill_places),
                                    ("return", return_graph, return_places)):
            for index, boundary in enumerate(floorplan["boundaries"]):
                for direction in ("east", "west"):
                    wires = Counter()
                    for bit in range(package["GROUP_BITS"]):
                        graph = build(package, floorplan, places, bit, starts)
                        if early is None:
                            wires["any"] += floor_cut(graph, boundary, direction)
                        else:
                            wires.update(cut(graph, boundary, direction, early))
                    results[(key, path, index, direction)] = wires
    return results


def control_nets(package, floorplan):
    """Control and tag nets of the striping and the return path, with their ends."""
    lanes = package["NUM_LANES"]
    middle = floorplan["middle_x"]
    lane_places = [lane_x(floorplan, lane) for lane in range(lanes)]
    group_bits = package["GROUP_BITS"]
    spill_places = bit_places(floorplan, "sp_spill_data", package["BEAT_BITS"])
    return_places = bit_places(floorplan, "sp_ret_data", package["BEAT_BITS"])
    spill_columns = [sum(spill_places[g * group_bits:(g + 1) * group_bits]) / group_bits
                     for g in range(package["GROUPS_PER_BEAT"])]
    return_columns = [sum(return_places[g * group_bits:(g + 1) * group_bits]) / group_bits
                      for g in range(package["GROUPS_PER_BEAT"])]
    lane_bits = package["LANE_BITS"]
    rotated = package["EXTRA_GROUPS"] > 0

    nets = []       # (path, name, width, source x, sink xs)
    if rotated:
        for name, width in (("beat_issue", 1), ("beat_store", 1), ("head_first", 1), ("head_last", 1),
                            ("head_tag", package["TAG_BITS"]), ("op_issue", 1), ("op_code", 2),
                            ("op_slot", package["SLOT_BITS"]), ("pointer", lane_bits)):
            nets.append(("spill", name, width, middle, lane_places))
        for lane in range(lanes):
            for name in ("lane_room", "lane_idle"):
                nets.append(("spill", f"{name}[{lane}]", 1, lane_places[lane], [middle]))
    for name, width in (("head_from_skid", 1), ("skid_read_index", 1), ("skid_enable", package["SKID_DEPTH"])):
        nets.append(("spill", name, width, middle, spill_places if name != "skid_enable" else spill_columns))
    if rotated:
        nets.append(("return", "phase", lane_bits, middle, lane_places + return_places))
        for name in ("select_hit", "groups_pop"):
            nets.append(("return", name, 1, middle, lane_places))
        for lane in range(lanes):
            for name in ("lane_ready", "lane_second_last"):
                nets.append(("return", f"{name}[{lane}]", 1, lane_places[lane], [middle]))
    nets.append(("return", "beat_load", 1, middle, return_places))
    nets.append(("return", "data_load", 1, middle, return_columns))
    for lane in range(lanes):
        nets.append(("lane", f"rd_valid[{lane}]", 1, middle, [lane_places[lane]]))
        nets.append(("lane", f"rd_slot[{lane}]", package["SLOT_BITS"], middle, [lane_places[lane]]))
        for name in ("rd_credit", "done_valid", "done_nospace"):
            nets.append(("lane", f"{name}[{lane}]", 1, lane_places[lane], [middle]))
        nets.append(("lane", f"free_words[{lane}]", package["LEN_BITS"], lane_places[lane], [middle]))
    return nets


def count_control(nets, boundaries):
    results = defaultdict(int)
    for path, _, width, source, sinks in nets:
        for index, boundary in enumerate(boundaries):
            for direction in ("east", "west"):
                if side(source, boundary, direction) and any(not side(x, boundary, direction) for x in sinks):
                    results[(path, index, direction)] += width
    return results


# ==============================================================================
# Tracks
# ==============================================================================

def read_tracks(path):
    tracks = {}
    for layer, x_offset, x_pitch, y_offset, y_pitch in re.findall(
            r"make_tracks\s+(M\d)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)\s+-y_offset\s+([\d.]+)"
            r"\s+-y_pitch\s+([\d.]+)", read_text(path, "track settings")):
        tracks.setdefault(layer, {"x": (float(x_offset), float(x_pitch)), "y": (float(y_offset), float(y_pitch))})
    for layer in ("M4", "M6", "M7"):
        if layer not in tracks:
            raise Failed(f"{path} makes no {layer} tracks")
    return tracks


def read_rules(path):
    """Wire width and the spacing to a wide strap, of each routing layer."""
    text = read_text(path, "technology LEF")
    rules = {}
    for layer in ("M4", "M6", "M7"):
        block = re.search(r"^LAYER\s+" + layer + r"\b(.*?)^END\s+" + layer, text, re.M | re.S)
        if not block:
            raise Failed(f"{path} has no layer {layer}")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
        table = re.findall(r"^\s*WIDTH\s+([\d.]+)\s+([\d.]+)", block.group(1), re.M)
        if not width or not table:
            raise Failed(f"{path}: no width or spacing table for {layer}")
        rules[layer] = {"width": float(width.group(1)),
                        "wide": [(float(w), float(s)) for w, s in table]}
    return rules


def keep_out(rules, layer, strap_width):
    spacing = max(s for w, s in rules[layer]["wide"] if strap_width >= w)
    return strap_width / 2 + spacing + rules[layer]["width"] / 2


def tracks_in(offset, pitch, low, high, margin=0.0):
    first = math.ceil(round((low + margin - offset) / pitch, 6))
    last = math.floor(round((high - margin - offset) / pitch, 6))
    return list(range(first, last + 1))


def blocked(offset, pitch, indices, centres, reach):
    return {i for i in indices for centre in centres if abs(offset + i * pitch - centre) < reach}


def read_grid(path):
    """The spine's M6 straps, and whether the rails reach M5 through M3 and M4."""
    text = read_text(path, "power grid script")
    found = re.search(r"add_pdn_stripe\s+-grid\s+\S+\s+-layer\s+M6\s+-width\s+([\d.]+)\s+-spacing\s+([\d.]+)"
                      r"\s+-pitch\s+([\d.]+)", text)
    if not found:
        raise Failed(f"{path} adds no M6 strap with width, spacing and pitch")
    stacked = re.search(r"add_pdn_connect\s+-grid\s+\S+\s+-layers\s+\{M[12]\s+M5\}", text) is not None
    return tuple(float(value) for value in found.groups()), stacked


def read_site_height(folder):
    heights = []
    for name in sorted(os.listdir(folder)):
        if name.endswith(".lef"):
            text = read_text(os.path.join(folder, name), "LEF")
            sites = re.findall(r"^SITE\s+\S+\s+CLASS\s+CORE\s*;.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.M | re.S)
            heights += [float(height) for height in sites]
    if not heights:
        raise Failed(f"no core site in the LEFs of {folder}")
    return min(heights)


def read_lane_m6(path, macro="ckb_lane"):
    text = read_text(path, "lane abstract")
    block = re.search(r"^MACRO\s+" + macro + r"\b(.*?)^END\s+" + macro, text, re.M | re.S)
    if not block:
        raise Failed(f"{path} has no MACRO {macro}")
    shapes = []
    for kind, body in re.findall(r"^\s*(PIN\s+\S+|OBS)\b(.*?)^\s*END\b", block.group(1), re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                shapes.append((kind.split()[-1], *(float(v) for v in words[1:5])))
    if not shapes:
        raise Failed(f"{path}: no M6 shapes in {macro}")
    return shapes


def count_tracks(floorplan, tracks, rules, pdn_path, lane_lef, site_height):
    result = {}
    spine_low, spine_high = floorplan["spine"][1], floorplan["spine"][3]
    core_low = floorplan["core"][1]
    (width, spacing, pitch), stacked = read_grid(pdn_path)

    # Spine: M4 clear of the lanes' M4 blockage, M6 less the spine's straps
    m4_offset, m4_pitch = tracks["M4"]["y"]
    m4_spacing = min(s for _, s in rules["M4"]["wide"])
    m4 = tracks_in(m4_offset, m4_pitch, spine_low, spine_high, rules["M4"]["width"] / 2 + m4_spacing)

    # Every rail meets an M5 strap each 5.4 um through a via stack, whose M4
    # pad leaves the tracks beside the rail no straight run along the spine.
    rows_low, rows_high = floorplan["spine_rows"]
    rails = [rows_low + index * site_height for index in range(round((rows_high - rows_low) / site_height) + 1)]
    m4_vias = blocked(m4_offset, m4_pitch, m4, rails, rules["M4"]["width"] + m4_spacing) if stacked else set()

    m6_offset, m6_pitch = tracks["M6"]["y"]
    m6 = tracks_in(m6_offset, m6_pitch, spine_low, spine_high - 1e-6)
    offset, count = floorplan["spine_m6"]
    centres = []
    for index in range(count):
        centre = core_low + offset + index * pitch
        centres += [centre, centre + width + spacing]
    m6_blocked = blocked(m6_offset, m6_pitch, m6, centres, keep_out(rules, "M6", width))
    result["spine"] = {"height": spine_high - spine_low, "M4": len(m4), "M6": len(m6),
                       "M6 straps": len(centres), "M6 blocked": len(m6_blocked),
                       "rails": len(rails), "M4 blocked": len(m4_vias)}
    result["spine_m6_centres"] = centres

    # Lane rows: M6 between the lanes' own M6 shapes
    shapes = read_lane_m6(lane_lef)
    height = floorplan["lane_height"]
    rows = {}
    for lane in floorplan["lanes"]:
        row = "north" if lane["orient"] in ("MX", "FS") else "south"
        low = lane["y"]
        spans = []
        for _, _, y1, _, y2 in shapes:
            if row == "north":
                y1, y2 = low + height - y2, low + height - y1
            else:
                y1, y2 = low + y1, low + y2
            spans.append((y1, y2))
        entry = rows.setdefault(row, {"low": low, "high": low + height, "spans": set()})
        entry["spans"].update(spans)
    for row, entry in rows.items():
        indices = tracks_in(m6_offset, m6_pitch, entry["low"], entry["high"] - 1e-6)
        taken = set()
        for y1, y2 in entry["spans"]:
            reach = keep_out(rules, "M6", y2 - y1)
            taken |= blocked(m6_offset, m6_pitch, indices, [(y1 + y2) / 2], reach)
        result[row] = {"M6": len(indices), "M6 straps": len(entry["spans"]), "M6 blocked": len(taken)}

    # M7 in each column, less the top's straps and the pins that drop through the rows
    grid = floorplan["grid"]["M7"]
    m7_offset, m7_pitch = tracks["M7"]["x"]
    core_left = floorplan["core"][0]
    die_right = floorplan["die"][2]
    centres7 = []
    centre = core_left + grid["offset"]
    while centre < die_right:
        centres7.append(centre)
        centre += grid["pitch"] / 2
    reach7 = keep_out(rules, "M7", grid["width"])
    edges = [0.0] + floorplan["boundaries"] + [die_right]
    die_top = floorplan["die"][3]
    columns = []
    for column in range(len(edges) - 1):
        indices = tracks_in(m7_offset, m7_pitch, edges[column], edges[column + 1] - 1e-6)
        taken = blocked(m7_offset, m7_pitch, indices, centres7, reach7)
        inside = [y for x, y in floorplan["pins"].values() if edges[column] <= x < edges[column + 1]]
        north = sum(1 for y in inside if y >= die_top)
        south = sum(1 for y in inside if y <= 0.0)
        columns.append({"span": (edges[column], edges[column + 1]), "M7": len(indices), "blocked": len(taken),
                        "north pins": north, "south pins": south})
    result["columns"] = columns
    result["M7 straps"] = len(centres7)
    return result


# ==============================================================================
# Placed design
# ==============================================================================

REPEATER = re.compile(r"(BUF|INV|HB)")

UNITS = [
    ("u_spill_ingress.gen_rotated.u_rotator.", "spill rotator"),
    ("u_spill_ingress.", "spill ingress"),
    ("u_return_aligner.gen_rotated.u_rotator.", "return rotator"),
    ("u_return_aligner.", "return aligner"),
    ("u_tile_allocator.", "tile allocator"),
    ("u_ctrl_regs.", "control registers"),
    ("u_clock_reset.", "clocks and resets"),
    ("gen_lane[", "lanes"),
]


def unit_of(instance):
    name = instance.replace("\\", "")
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_cells(paths):
    """Size and pins (direction, use, centre) of every macro in the LEFs."""
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Failed(f"{path}: no SIZE for {name}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                if rects:
                    centre = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                              (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
                else:
                    centre = None
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", centre)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                             "class": kind.group(1) if kind else "CORE"}
    return masters


def place(point, origin, size, orient):
    x, y = point
    width, height = size
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    if orient == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orient == "FN":
        return origin[0] + width - x, origin[1] + y
    raise Failed(f"orientation {orient} is not handled")


def read_def(path, masters):
    text = read_text(path, "placed DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failed(f"no UNITS in {path}")
    scale = float(units.group(1))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failed(f"no COMPONENTS in {path}")
    cells = {}
    for statement in section.group(2).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not found:
            if statement.strip():
                raise Failed(f"unplaced or unparsed component: {' '.join(statement.split())[:80]}")
            continue
        name, master = found.group(1), found.group(2)
        if master not in masters:
            raise Failed(f"{name}: master {master} is in no LEF")
        cells[name] = (master, (int(found.group(3)) / scale, int(found.group(4)) / scale), found.group(5))
    if len(cells) != int(section.group(1)):
        raise Failed(f"{len(cells)} components read of {section.group(1)}")

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not section:
        raise Failed(f"no PINS in {path}")
    ports = {}
    for statement in section.group(2).split(";"):
        found = re.match(r"\s*-\s+(\S+).*?DIRECTION\s+(\w+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement, re.S)
        if found:
            ports[found.group(1)] = (found.group(2), (int(found.group(3)) / scale, int(found.group(4)) / scale))

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not section:
        raise Failed(f"no NETS in {path}")
    nets = {}
    for statement in section.group(2).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", found.group(2))
        nets[found.group(1)] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)),
                                use.group(1) if use else "SIGNAL")
    if len(nets) != int(section.group(1)):
        raise Failed(f"{len(nets)} nets read of {section.group(1)}")

    stripes = sorted({int(y) / scale for y in
                      re.findall(r"M6\s+288\s+\+\s+SHAPE\s+STRIPE\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+\(\s*\S+\s+\S+\s*\)",
                                 text)})
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Failed(f"no DIEAREA in {path}")
    return cells, ports, nets, stripes, [int(v) / scale for v in die.groups()]


def count_placed(path, masters, floorplan):
    boundaries = floorplan["boundaries"]
    cells, ports, nets, stripes, die = read_def(path, masters)

    # The DEF must be a placement of this floorplan
    if any(abs(a - b) > 0.001 for a, b in zip(die, floorplan["die"])):
        raise Failed(f"{path} has the die {die}, the floorplan {floorplan['die']}")
    for lane in floorplan["lanes"]:
        found = [origin for master, origin, _ in cells.values() if masters[master]["class"] == "BLOCK"
                 and abs(origin[0] - lane["x"]) < 0.001 and abs(origin[1] - lane["y"]) < 0.001]
        if not found:
            raise Failed(f"{path} has no lane at {lane['x']} {lane['y']}, "
                         f"where the floorplan puts lane {lane['lane']}")

    def point(instance, pin):
        if instance == "PIN":
            if pin not in ports:
                raise Failed(f"port {pin} is not placed")
            return ports[pin][1]
        master, origin, orient = cells[instance]
        size = masters[master]["size"]
        centre = masters[master]["pins"].get(pin, (None, None, None))[2]
        return place(centre if centre else (size[0] / 2, size[1] / 2), origin, size, orient)

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if ports[pin][0] == "INPUT" else "INPUT"
        return masters[cells[instance][0]]["pins"].get(pin, ("INPUT",))[0]

    def use(instance, pin):
        if instance == "PIN":
            return "SIGNAL"
        return masters[cells[instance][0]]["pins"].get(pin, (None, "SIGNAL"))[1]

    # Driver of every net, and the nets at each cell's inputs
    driver_of, inputs_of = {}, defaultdict(list)
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in cells:
                raise Failed(f"net {net} names an unplaced instance {instance}")
            if direction(instance, pin) == "OUTPUT":
                driver_of[net] = (instance, pin)
            elif instance != "PIN":
                inputs_of[instance].append(net)

    def own_label(instance, pin):
        if instance == "PIN":
            return "port " + pin.split("[")[0]
        unit = unit_of(instance)
        if unit == "lanes":
            return "lane " + pin.split("[")[0]
        return unit

    named = {}

    def label(instance, pin):
        """Unit of a driver, or of the nearest named drivers behind an unnamed cell."""
        own = own_label(instance, pin)
        if own:
            return own
        if instance in named:
            return named[instance]
        level, seen = [instance], {instance}
        votes = Counter()
        while level and not votes:
            behind = []
            for cell in level:
                for net in inputs_of[cell]:
                    source = driver_of.get(net)
                    if not source or source[0] in seen:
                        continue
                    found = own_label(*source)
                    if found:
                        votes[found] += 1
                    else:
                        seen.add(source[0])
                        behind.append(source[0])
            level = behind
        named[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes \
            else "unattributed"
        return named[instance]

    def root(net):
        """The net behind a chain of buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            source = driver_of.get(net)
            if not source or source[0] == "PIN" or not REPEATER.match(cells[source[0]][0]):
                break
            if len(inputs_of[source[0]]) != 1:
                break
            net = inputs_of[source[0]][0]
        return net

    def kind(instance, pin):
        if instance == "PIN":
            return "port"
        master = cells[instance][0]
        if masters[master]["class"] == "BLOCK":
            return "lane pin"
        if any(use == "CLOCK" for _, use, _ in masters[master]["pins"].values()):
            return "register or clock gate"
        return "logic cell"

    counts = defaultdict(Counter)
    signals = defaultdict(lambda: defaultdict(set))
    kinds = defaultdict(lambda: defaultdict(set))
    scan_only = defaultdict(int)
    clocks = defaultdict(int)
    for net, (pins, net_use) in nets.items():
        if net_use in ("POWER", "GROUND") or net not in driver_of:
            continue
        source = driver_of[net]
        loads = [(i, p) for i, p in pins if (i, p) != source]
        clock = net_use == "CLOCK" or any(use(i, p) == "CLOCK" for i, p in loads) or source[1] == "GCLK"
        origin = point(*source)
        for index, boundary in enumerate(boundaries):
            for heading in ("east", "west"):
                if not side(origin[0], boundary, heading):
                    continue
                crosses = [not side(point(i, p)[0], boundary, heading) for i, p in loads]
                if not any(crosses):
                    continue
                if clock:
                    clocks[(index, heading)] += 1
                elif not any(c for c, (i, p) in zip(crosses, loads) if p != "SI"):
                    scan_only[(index, heading)] += 1
                else:
                    behind = root(net)
                    unit = label(*driver_of[behind])
                    counts[(index, heading)][unit] += 1
                    signals[(index, heading)][unit].add(behind)
                    kinds[(index, heading)][kind(*driver_of[behind])].add(behind)
    return counts, signals, kinds, scan_only, clocks, stripes


# ==============================================================================
# Report
# ==============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default="build/lanes6/rtl/ckb_pkg.sv")
    parser.add_argument("--rtl", default="build/lanes6/rtl", help="folder of the RTL whose selects are counted")
    parser.add_argument("--floorplan", default="build/lanes6/top/floorplan",
                        help="folder of floorplan.json, floorplan.tcl and pins.tcl")
    parser.add_argument("--pdn", default="flow/top/pdn.tcl")
    parser.add_argument("--lane-lef", default="build/eco/lane/views/ckb_lane.lef")
    parser.add_argument("--platform", default="build/lanes6/platform",
                        help="kit folder with lef/ and openRoad/make_tracks.tcl")
    parser.add_argument("--def", dest="def_file", metavar="PLACED_DEF", help="placed DEF to measure")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    try:
        package = read_package(args.package)
        check_rtl(args.rtl, package)
        floorplan = read_floorplan(args.floorplan)
        if len(floorplan["boundaries"]) < 1:
            raise Failed("the floorplan has one column, so nothing crosses")
        lef_folder = os.path.join(args.platform, "lef")
        technology = [os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
                      if "tech" in name] if os.path.isdir(lef_folder) else []
        if len(technology) != 1:
            raise Failed(f"no single technology LEF in {lef_folder}")
        tracks = read_tracks(os.path.join(args.platform, "openRoad", "make_tracks.tcl"))
        rules = read_rules(technology[0])
        data = count_data(package, floorplan)
        control = count_control(control_nets(package, floorplan), floorplan["boundaries"])
        capacity = count_tracks(floorplan, tracks, rules, args.pdn, args.lane_lef, read_site_height(lef_folder))
        placed = None
        if args.def_file:
            cell_lefs = [os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
                         if name.startswith("asap7sc7p5t") and name.endswith(".lef")]
            masters = read_cells(cell_lefs + [args.lane_lef])
            placed = count_placed(args.def_file, masters, floorplan)
    except Failed as error:
        print(f"FAIL crossings: {error}")
        return 1

    boundaries = floorplan["boundaries"]
    names = [f"{c}|{c + 1}" for c in range(len(boundaries))]
    ways = [(index, heading) for index in range(len(boundaries)) for heading in ("east", "west")]
    way_names = [f"{names[index]} {heading}" for index, heading in ways]
    out = []

    def section(title, intro):
        out.append("")
        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out.append(intro)
        out.append("")

    # Group places
    places = {port: bit_places(floorplan, port, package["BEAT_BITS"]) for port in ("sp_spill_data", "sp_ret_data")}
    group_bits = package["GROUP_BITS"]
    rows = []
    for group in range(package["GROUPS_PER_BEAT"]):
        xs = places["sp_spill_data"][group * group_bits:(group + 1) * group_bits] + \
             places["sp_ret_data"][group * group_bits:(group + 1) * group_bits]
        shares = []
        for index, boundary in enumerate(boundaries):
            west = [sum(1 for x in places[port][group * group_bits:(group + 1) * group_bits] if x < boundary)
                    for port in ("sp_spill_data", "sp_ret_data")]
            if 0 < sum(west) < 2 * group_bits:
                shares.append(f"{west[0]} and {west[1]} west of {names[index]}")
        rows.append([group, f"{min(xs):.2f}", f"{max(xs):.2f}", ", ".join(shares) or "-"])
    section("Group pin spans",
            f"Each group's spill and return pins span the north edge as below. The column boundaries "
            f"lie at x = {', '.join(f'{b:.2f}' for b in boundaries)} um, the middle of each channel, "
            f"and the control units stand at x = {floorplan['middle_x']:.2f} um.")
    out += table(["Group", "From (um)", "To (um)", "Spill and return bits split off"], rows)

    # RTL count, selects at their destinations
    starts = start_lanes(package)
    rows = []
    totals = Counter()
    for path in ("spill", "return"):
        for kind in ("first", "second"):
            if kind == "second" and not package["EXTRA_GROUPS"]:
                continue
            row = [f"{path.capitalize()} data, {kind} entries"]
            for way in ways:
                value = data[("at", path) + way][kind]
                totals[way] += value
                row.append(value)
            rows.append(row)
        row = [f"{path.capitalize()} control and tag"]
        for way in ways:
            totals[way] += control[(path,) + way]
            row.append(control[(path,) + way])
        rows.append(row)
    row = ["Lane requests and status"]
    for way in ways:
        totals[way] += control[("lane",) + way]
        row.append(control[("lane",) + way])
    rows.append(row)
    rows.append(["Total"] + [totals[way] for way in ways])
    rows.append(["Total, both ways"] + [totals[(i, "east")] + totals[(i, "west")] if h == "east" else ""
                                        for i, h in ways])
    section("Crossings from the RTL's selects",
            f"With {package['NUM_LANES']} lanes of {package['GROUP_BITS']} bits, the spill rotator's selects "
            f"at the lane queues under their lanes and the return rotator's at the output registers under "
            f"the pins, each boundary carries the signals below. Clocks, resets, test_mode, scan_en and "
            f"scan chains are left out.")
    out += table(["Signals"] + way_names, rows)

    # Choices
    rows = []
    base = {}
    for key, text, _, _ in CHOICES:
        for path in ("spill", "return"):
            values = [sum(data[(key, path) + way].values()) for way in ways]
            base.setdefault(path, values)
            removed = [sum(base[path][2 * i:2 * i + 2]) - sum(values[2 * i:2 * i + 2])
                       for i in range(len(boundaries))]
            rows.append([text, path] + values + removed)
    section("Data crossings for each choice of select",
            f"The data signals change with where the selects stand, as below. The pointer starts at lane 0 "
            f"after a reset or a clear and steps by {package['EXTRA_GROUPS']} lanes a beat, so the start "
            f"lane is always one of {', '.join(str(s) for s in starts)}, and the narrowed rows and the last "
            f"row rest on that. The removed columns count both ways against the selects at their "
            f"destinations.")
    out += table(["Choice", "Path"] + way_names + [f"Removed at {name}" for name in names], rows)

    fixed = [sum(control[(path,) + way] for path in ("spill", "return", "lane")) for way in ways]
    choice_totals = {}
    for key, text, _, _ in CHOICES:
        values = [sum(sum(data[(key, path) + way].values()) for path in ("spill", "return")) + fixed[n]
                  for n, way in enumerate(ways)]
        choice_totals[key] = (text, [values[2 * i] + values[2 * i + 1] for i in range(len(boundaries))])

    # Tracks
    spine = capacity["spine"]
    rows = [["Spine M4", spine["M4"], 0, spine["M4 blocked"]],
            ["Spine M6", spine["M6"], spine["M6 blocked"], 0]]
    for row_name in ("north", "south"):
        entry = capacity[row_name]
        rows.append([f"M6 over the {row_name} lane row", entry["M6"], entry["M6 blocked"], 0])
    for row in rows:
        row.append(row[1] - row[2] - row[3])
    spine_free = rows[0][4] + rows[1][4]
    spine_open = spine_free + rows[0][3]
    total_free = sum(row[4] for row in rows)
    rows.append(["Total"] + [sum(row[n] for row in rows) for n in range(1, 5)])
    section("Horizontal tracks at each boundary",
            f"The spine is {spine['height']:.2f} um high with {spine['M6 straps']} M6 supply straps, and "
            f"each lane row keeps {capacity['north']['M6 straps']} M6 supply straps of the lanes. A track "
            f"is blocked where a wire on it would come nearer a strap than the kit's wide-metal spacing, "
            f"or nearer the M4 pad of a via stack from one of the spine's {spine['rails']} rails to its "
            f"M5 straps than the M4 spacing. Every boundary sees the same tracks.")
    out += table(["Layer and band", "Tracks", "Under straps", "Beside rail vias", "Free"], rows)

    rows = []
    for key, (text, both) in choice_totals.items():
        row = [text]
        for value in both:
            row += [value, f"{100 * value / spine_free:.0f}", max(0, value - spine_free)]
        rows.append(row)
    header = ["Choice"]
    for name in names:
        header += [f"{name} signals", "Of spine (%)", "Over the lanes"]
    section("Use of the tracks",
            f"Every signal of the first count, both ways together, is set below against the {spine_free} "
            f"free spine tracks ({spine_open} if the M4 tracks beside the rails are counted) and the "
            f"{total_free} free tracks in all. Signals beyond the spine's tracks must take M6 over the "
            f"lanes.")
    out += table(header, rows)

    rows = []
    for column, entry in enumerate(capacity["columns"]):
        free = entry["M7"] - entry["blocked"]
        rows.append([column, f"{entry['span'][0]:.2f} to {entry['span'][1]:.2f}", entry["M7"], entry["blocked"],
                     free, entry["north pins"], free - entry["north pins"], entry["south pins"],
                     free - entry["south pins"]])
    section("M7 access in each column",
            f"An M6 wire over a lane row reaches the spine on M7 at each end. The top has "
            f"{capacity['M7 straps']} M7 straps. Every pin on an edge takes its own M7 track through "
            f"the row beside it.")
    out += table(["Column", "Span (um)", "M7 tracks", "Blocked", "Free", "North pins", "Free, north row",
                  "South pins", "Free, south row"], rows)

    # Placed design
    if placed:
        counts, signals, kinds, scan_only, clocks, stripes = placed
        units = sorted({unit for counter in counts.values() for unit in counter},
                       key=lambda unit: (-sum(counts[way][unit] for way in ways), unit))
        major = [unit for unit in units if sum(counts[way][unit] for way in ways) >= 20]
        minor = [unit for unit in units if unit not in major]

        def cell(way, group):
            nets = sum(counts[way][unit] for unit in group)
            behind = sum(len(signals[way][unit]) for unit in group)
            return f"{nets} / {behind}"

        rows = [[unit] + [cell(way, [unit]) for way in ways] for unit in major]
        if minor:
            rows.append([f"Other ({len(minor)} units and pins)"] + [cell(way, minor) for way in ways])
        rows.append(["Total"] + [cell(way, units) for way in ways])
        both = []
        for index in range(len(boundaries)):
            pair = [(index, "east"), (index, "west")]
            both += [f"{sum(sum(counts[way].values()) for way in pair)} / "
                     f"{sum(sum(len(group) for group in signals[way].values()) for way in pair)}", ""]
        rows.append(["Total, both ways"] + both)
        rows.append(["Scan links only"] + [scan_only[way] for way in ways])
        rows.append(["Clock nets"] + [clocks[way] for way in ways])
        section("Crossings in the placed design",
                f"Nets of {os.path.basename(args.def_file)} whose pins span a boundary, by the unit of "
                f"their driver, and after the slash the signals behind them, traced back through buffers "
                f"and inverters. An unnamed cell takes the unit of the nearest named cells behind it. East "
                f"means a driver west of the boundary. Scan links and clock nets are counted apart.")
        out += table(["Driver unit"] + way_names, rows)

        names_of_kinds = ["register or clock gate", "logic cell", "port", "lane pin"]
        rows = [[name] + [len(kinds[way][name]) for way in ways] for name in names_of_kinds]
        section("Placed crossings by their driver",
                "The same signals by the cell that drives them. A logic cell's output crosses where the "
                "placer has split a select's gates between columns.")
        out += table(["Driver"] + way_names, rows)
        expected = sorted(capacity["spine_m6_centres"])
        found = [y for y in stripes if floorplan["spine"][1] < y < floorplan["spine"][3]]
        same = len(found) == len(expected) and all(abs(a - b) < 0.001 for a, b in zip(found, expected))
        out.append("")
        out.append(f"The DEF holds {len(found)} M6 supply straps in the spine, "
                   + ("at the places that the settings give." if same else
                      f"against {len(expected)} from the settings, so the track count above does not match it."))

    print("\n".join(out[1:]))
    if args.rst:
        try:
            with open(args.rst, "w") as handle:
                handle.write("\n".join(out[1:]) + "\n")
        except OSError as error:
            print(f"FAIL crossings: cannot write {args.rst}: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
