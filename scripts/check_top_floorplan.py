#!/usr/bin/env python3
# ==============================================================================
# check_top_floorplan.py   Placed or routed top against its floorplan
# ==============================================================================
"""Check a placed or routed top DEF against its floorplan record and targets."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import Failed, read_lef  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAINS_PER_LEVEL = 4
SOUTH_PORTS = {"clk", "rst_n", "ctrl_phase", "test_mode", "scan_en"}
# Floorplan record orientation to DEF orientation
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
EPSILON = 0.0005


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_settings(path, settings=None, seen=None):
    """Flow settings, with included files read in place.

    Only includes below the repository (CKB_ROOT) are followed. A later
    assignment overrides an earlier one, as in make.
    """
    settings = {} if settings is None else settings
    seen = set() if seen is None else seen
    path = os.path.abspath(path)
    if path in seen:
        raise Failed(f"{path} includes itself")
    seen.add(path)
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        included = re.fullmatch(r"-?include\s+\$\(CKB_ROOT\)/(\S+)", line)
        if included:
            read_settings(os.path.join(ROOT, included.group(1)), settings, seen)
            continue
        found = re.fullmatch(r"(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def read_pin_order(path):
    """Edge to pin names, west to east."""
    edges = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or words[0] not in ("north", "south", "east", "west"):
                raise Failed(f"{path} line {number}: expected edge, anchor and pin")
            edges.setdefault(words[0], []).append(words[2])
    return edges


def transform(box, orient):
    """A pin shape turned by its DEF orientation about the pin's origin."""
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise Failed(f"unknown orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_def(path):
    """Die, rows, components, signal pins and the layers that signal nets use.

    Read line by line, since a routed top's DEF runs to millions of lines.
    """
    design = {"die": None, "rows": [], "components": {}, "pins": {}, "wired_layers": {}}
    scale = None
    section = None
    statement = []

    def component(text):
        found = re.match(r"-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not found:
            raise Failed(f"unparsed component: {text[:80]}")
        design["components"][found.group(1)] = {
            "master": found.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "",
        }

    def pin(text):
        found = re.match(r"-\s+(\S+)", text)
        if not found:
            raise Failed(f"unparsed pin: {text[:80]}")
        if re.search(r"\+\s+SPECIAL\b|\+\s+USE\s+(POWER|GROUND)\b", text):
            return
        layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        record = {"layer": None, "box": None}
        if layer and place:
            shape = transform([int(value) for value in layer.groups()[1:]], place.group(4))
            x, y = int(place.group(2)), int(place.group(3))
            record["layer"] = layer.group(1)
            record["box"] = tuple(value / scale for value in
                                  (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
        design["pins"][found.group(1)] = record

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(value / scale for value in numbers[:4])
                elif words[0] == "ROW":
                    found = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+)", line)
                    if not found:
                        raise Failed(f"unparsed row: {line.strip()[:80]}")
                    design["rows"].append({
                        "name": found.group(1), "site": found.group(2),
                        "x": int(found.group(3)) / scale, "y": int(found.group(4)) / scale,
                        "count": int(found.group(5)), "step": int(found.group(7)) / scale})
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if scale is None:
                        raise Failed("no UNITS ahead of the DEF's sections")
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", line):
                    design["wired_layers"][layer] = design["wired_layers"].get(layer, 0) + 1
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    component(text)
                else:
                    pin(text)
    if scale is None or design["die"] is None:
        raise Failed("no UNITS or DIEAREA in the DEF")
    if section is not None:
        raise Failed(f"the DEF ends inside its {section} section")
    return design


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def wanted_edge(name):
    """Scratchpad ports north; AXI4-Lite, clock, resets, test and scan south."""
    if name.startswith("sp_"):
        return "north"
    if name.startswith("axi_") or name in SOUTH_PORTS or re.fullmatch(r"scan_(in|out)\[\d+\]", name):
        return "south"
    return None


def edge_of(box, die):
    if abs(box[3] - die[3]) < EPSILON:
        return "north"
    if abs(box[1] - die[1]) < EPSILON:
        return "south"
    if abs(box[0] - die[0]) < EPSILON:
        return "west"
    if abs(box[2] - die[2]) < EPSILON:
        return "east"
    return None


def check_pin_edges(design, order, lanes):
    faults = []
    ordered = [pin for pins in order.values() for pin in pins]
    listed = set(ordered)
    if len(listed) != len(ordered):
        faults.append(f"{len(ordered) - len(listed)} pins are listed twice in the pin order")
    for name in sorted(set(design["pins"]) - listed):
        faults.append(f"{name} is in the DEF and not in the pin order")
    for name in sorted(listed - set(design["pins"])):
        faults.append(f"{name} is in the pin order and not in the DEF")
    for edge, pins in order.items():
        for name in pins:
            if wanted_edge(name) != edge:
                faults.append(f"the pin order puts {name} on the {edge} edge")
    counts = {"north": 0, "south": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["box"] is None:
            faults.append(f"{name} is not placed")
            continue
        edge = edge_of(pin["box"], design["die"])
        wanted = wanted_edge(name)
        if wanted is None:
            faults.append(f"{name} has no edge rule")
        elif edge != wanted:
            faults.append(f"{name} is on the {edge or 'inside of the'} edge, not the {wanted}")
        else:
            counts[edge] += 1
    scan_ports = CHAINS_PER_LEVEL * (lanes + 1)
    for port in ("scan_in", "scan_out"):
        found = sorted(int(re.search(r"\d+", name).group()) for name in design["pins"]
                       if re.fullmatch(port + r"\[\d+\]", name))
        if found != list(range(scan_ports)):
            faults.append(f"{len(found)} {port} ports, not {scan_ports}")
    detail = (f"{counts['north']} pins on the north edge, {counts['south']} on the south, "
              f"{scan_ports} scan ports each way")
    return not faults, faults[:12] + ([f"and {len(faults) - 12} more"] if len(faults) > 12 else []) or [detail]


def check_pin_order(design, order):
    faults = []
    placed = {name: pin for name, pin in design["pins"].items() if pin["box"] is not None}
    for edge, pins in order.items():
        on_edge = [name for name in placed if edge_of(placed[name]["box"], design["die"]) == edge]
        by_place = sorted(on_edge, key=lambda name: (placed[name]["box"][0] + placed[name]["box"][2]) / 2)
        present = set(on_edge)
        listed = [name for name in pins if name in present]
        places = [(placed[name]["box"][0] + placed[name]["box"][2]) / 2 for name in by_place]
        shared = sum(1 for first, second in zip(places, places[1:]) if second - first < EPSILON)
        if shared:
            faults.append(f"{shared} pins on the {edge} edge share a place with their neighbour")
        wrong = [index for index, (found, wanted) in enumerate(zip(by_place, listed)) if found != wanted]
        if wrong:
            first = wrong[0]
            faults.append(f"{len(wrong)} of {len(listed)} {edge} pins out of order, first at place {first}: "
                          f"{by_place[first]} where the order has {listed[first]}")
    counts = ", ".join(f"{len(pins)} {edge}" for edge, pins in order.items())
    return not faults, faults or [f"west to east as the pin order ({counts})"]


def check_pin_layer(design, record, layer):
    faults = [f"{name} is on {pin['layer']}" for name, pin in sorted(design["pins"].items())
              if pin["box"] is not None and pin["layer"] != layer]
    if record.get("pin_layer") != layer:
        faults.insert(0, f"the floorplan record places pins on {record.get('pin_layer')}")
    return not faults, faults[:10] or [f"{len(design['pins'])} pins on {layer}"]


# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
def lane_instances(design, master):
    lanes = {}
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        index = re.search(r"gen_lane\\?\[(\d+)\\?\]", name)
        lanes[int(index.group(1)) if index else name] = dict(component, name=name)
    return lanes


def check_lane_places(design, record, master, count):
    faults = []
    lanes = lane_instances(design, master)
    if len(lanes) != count:
        faults.append(f"{len(lanes)} instances of {master}, not {count}")
    if len(record["lanes"]) != count:
        faults.append(f"the floorplan record holds {len(record['lanes'])} lanes, not {count}")
    for place in record["lanes"]:
        lane = place["lane"]
        north = lane % 2 == 0
        if place["column"] != lane // 2 or place["orient"] != ("MX" if north else "R0"):
            faults.append(f"the record puts lane {lane} in column {place['column']} {place['orient']}")
        found = lanes.get(lane)
        if found is None:
            faults.append(f"no instance of lane {lane}")
            continue
        if not found["placed"]:
            faults.append(f"{found['name']} is not placed")
            continue
        if abs(found["x"] - place["x"]) > EPSILON or abs(found["y"] - place["y"]) > EPSILON:
            faults.append(f"lane {lane} is at {found['x']:.3f} {found['y']:.3f}, "
                          f"not {place['x']:.3f} {place['y']:.3f}")
        if found["orient"] != ORIENT.get(place["orient"]):
            faults.append(f"lane {lane} is {found['orient']}, not {ORIENT.get(place['orient'])} ({place['orient']})")
    # The rule itself: lanes 2c and 2c+1 share column c, the north one mirrored
    for lane in range(0, count, 2):
        north, south = lanes.get(lane), lanes.get(lane + 1)
        if north is None or south is None or not north["placed"] or not south["placed"]:
            continue
        if abs(north["x"] - south["x"]) > EPSILON or north["y"] <= south["y"]:
            faults.append(f"lanes {lane} and {lane + 1} do not stand north and south in one column")
        if north["orient"] != "FS" or south["orient"] != "N":
            faults.append(f"lanes {lane} and {lane + 1} are {north['orient']} and {south['orient']}, not FS and N")
    columns = [lanes[lane]["x"] for lane in range(0, count, 2) if lane in lanes]
    if columns != sorted(columns):
        faults.append("the columns do not run west to east")
    return not faults, faults[:10] or [f"{count} lanes of {master} at their places, north row FS (MX), south row N (R0)"]


def check_channels(design, masters, master, limit):
    faults = []
    width, _ = masters[master]["size"]
    lanes = lane_instances(design, master)
    rows = {}
    for lane, component in lanes.items():
        if isinstance(lane, int) and component["placed"]:
            rows.setdefault("north" if lane % 2 == 0 else "south", []).append(component)
    widest = 0.0
    for row, members in sorted(rows.items()):
        members.sort(key=lambda component: component["x"])
        for west, east in zip(members, members[1:]):
            gap = east["x"] - (west["x"] + width)
            widest = max(widest, gap)
            if gap < -EPSILON:
                faults.append(f"{west['name']} and {east['name']} overlap by {-gap:.3f} um")
            elif gap > limit + EPSILON:
                faults.append(f"{gap:.3f} um between {west['name']} and {east['name']} in the {row} row")
    if not rows:
        faults.append("no placed lanes")
    return not faults, faults or [f"widest channel {widest:.3f} um, at most {limit:g} um"]


# ------------------------------------------------------------------------------
# Die, spine and layers
# ------------------------------------------------------------------------------
def check_die(design, record, bound):
    die = design["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    faults = []
    if any(abs(found - wanted) > EPSILON for found, wanted in zip(die, record["die"])):
        faults.append(f"die {die} differs from the floorplan record's {tuple(record['die'])}")
    detail = f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {area:.1f} um2"
    if bound is None:
        return (False if faults else None), faults or [detail + ", no bound given"]
    if area > bound + EPSILON:
        faults.append(f"{detail}, over {bound:g} um2")
    return not faults, faults or [f"{detail}, at most {bound:g} um2"]


def check_spine_density(design, masters, sites, record, band):
    """Cells in the spine rows band over the band's area across the core.

    The band's area is the one that the floorplan generator sizes the spine
    by. The rows that the DEF holds in the band leave out the cuts at the
    lanes' halos, and their density is given beside it.
    """
    low, high = record["spine_rows"]
    band_area = (high - low) * (record["core"][2] - record["core"][0])
    row_area = 0.0
    rows_outside = 0
    for row in design["rows"]:
        width, height = sites[row["site"]]
        if row["y"] >= low - EPSILON and row["y"] + height <= high + EPSILON:
            row_area += ((row["count"] - 1) * row["step"] + width) * height
        else:
            rows_outside += 1
    cell_area = 0.0
    cells = 0
    outside = 0
    for component in design["components"].values():
        kind = masters[component["master"]]["class"]
        if not kind.startswith("CORE") or kind.split()[-1] == "SPACER":
            continue
        width, height = masters[component["master"]]["size"]
        if component["placed"] and component["y"] >= low - EPSILON and component["y"] + height <= high + EPSILON:
            cell_area += width * height
            cells += 1
        else:
            outside += 1
    if band_area <= 0 or row_area <= 0:
        return False, [f"no rows in the spine band {low:.3f} to {high:.3f} um"]
    density = 100.0 * cell_area / band_area
    detail = (f"{density:.1f} % ({cells} cells of {cell_area:.1f} um2 in the band from {low:.3f} to "
              f"{high:.3f} um, {band_area:.1f} um2; {100.0 * cell_area / row_area:.1f} % of its "
              f"{row_area:.1f} um2 of rows)")
    faults = []
    if outside:
        faults.append(f"{outside} cells outside the spine rows band")
    if rows_outside:
        faults.append(f"{rows_outside} rows outside the spine rows band")
    if band is None:
        return (False if faults else None), [detail + ", no band given"] + faults
    if not band[0] <= density <= band[1]:
        faults.insert(0, f"{detail}, outside {band[0]:g} to {band[1]:g} %")
    return not faults, faults or [f"{detail}, within {band[0]:g} to {band[1]:g} %"]


def check_layers(design, settings, top):
    faults = []
    highest = LAYERS.index(top)
    if settings.get("MAX_ROUTING_LAYER") != top:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    used = sorted((layer for layer in design["wired_layers"] if layer in LAYERS), key=LAYERS.index)
    for layer in used:
        if LAYERS.index(layer) > highest:
            faults.append(f"signal wiring on {layer} ({design['wired_layers'][layer]} segments)")
    for name, pin in sorted(design["pins"].items()):
        if pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > highest:
            faults.append(f"pin {name} on {pin['layer']}")
    if used:
        detail = f"signal wiring on {' '.join(used)}, MAX_ROUTING_LAYER {top}"
    else:
        detail = f"no signal wiring yet, MAX_ROUTING_LAYER {top}"
    return not faults, faults[:10] or [detail]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--pins", required=True, help="the top's pin order")
    parser.add_argument("--config", required=True, help="the top flow's settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs with their site, and the lane's")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--max-die-area", type=float, help="um2")
    parser.add_argument("--spine-density", type=float, nargs=2, metavar=("LOW", "HIGH"), help="percent")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    parser.add_argument("--pin-layer", default="M7")
    parser.add_argument("--top-layer", default="M7", help="highest signal routing layer")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        master = settings.get("LANE_MASTER", "ckb_lane")
        masters, sites = read_lef(args.lef)
        with open(args.floorplan) as handle:
            record = json.load(handle)
        order = read_pin_order(args.pins)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Failed(f"masters missing from the LEF files: {sorted(unknown)[:5]}")
        if master not in masters:
            raise Failed(f"no LEF for the lane master {master}")
        unknown = {row["site"] for row in design["rows"]} - set(sites)
        if unknown:
            raise Failed(f"row sites missing from the LEF files: {sorted(unknown)}")
    except (OSError, KeyError, ValueError, Failed) as error:
        print(f"FAIL input: {error}")
        return 1

    checks = [
        ("pin_edge", lambda: check_pin_edges(design, order, args.lanes)),
        ("pin_order", lambda: check_pin_order(design, order)),
        ("pin_layer", lambda: check_pin_layer(design, record, args.pin_layer)),
        ("lane_place", lambda: check_lane_places(design, record, master, args.lanes)),
        ("channel", lambda: check_channels(design, masters, master, args.max_channel)),
        ("die_area", lambda: check_die(design, record, args.max_die_area)),
        ("spine_density", lambda: check_spine_density(design, masters, sites, record, args.spine_density)),
        ("routing_layer", lambda: check_layers(design, settings, args.top_layer)),
    ]
    failures = 0
    judged = 0
    for name, check in checks:
        try:
            passed, details = check()
        except (KeyError, ValueError, TypeError, ZeroDivisionError) as error:
            passed, details = False, [f"could not be judged: {error!r}"]
        verdict = "NOTE" if passed is None else "PASS" if passed else "FAIL"
        print(f"{verdict} {name}: {details[0]}")
        for detail in details[1:]:
            print(f"     {name}: {detail}")
        judged += passed is not None
        failures += passed is False
    unbounded = len(checks) - judged
    print(f"{judged - failures} of {judged} checks passed" +
          (f", {unbounded} measured without a bound" if unbounded else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
