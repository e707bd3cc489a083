#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py   Placed lane against its floorplan and scan targets
# ==============================================================================
"""Check a placed lane DEF against the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from settings import read_settings  # noqa: E402

BANK = "fakeram_256x64"
TABLE = "fakeram7_256x32"
PIN_LAYER = "M5"
CHAIN_COUNT = 4
# West to east: two mirrored bank pairs facing their pin channels, the
# table between them (DEF FN is a mirror about the y axis, MY).
MACRO_ROW = [(BANK, "FN"), (BANK, "N"), (TABLE, "N"), (BANK, "FN"), (BANK, "N")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failed(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    """Master name to size, class and pin directions."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wired_layers": set()}

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failed("no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = int(row.group(3)) / scale, int(row.group(4)) / scale
        count, step = int(row.group(6)), int(row.group(8)) / scale
        design["rows"].append((row.group(1), x, y, x + count * step))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "",
        }

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pin = {"layer": None, "box": None}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
        design["pins"][words[1]] = pin

    for statement in section("NETS").split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        body = statement.split("+", 1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])
        design["nets"][words[1]] = [(owner, pin) for owner, pin in connections
                                     if not re.fullmatch(r"-?\d+|\*", owner)]
        if len(body) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body[1]):
                design["wired_layers"].add(layer)
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_utilization(design, masters, macros, settings, stage):
    target = float(settings["LANE_UTILIZATION"])
    tolerance = float(settings["LANE_UTILIZATION_TOLERANCE"])
    growth = float(settings["LANE_GROWTH"])
    boxes = [(x0, y, x1, y + 0.27) for _, x0, y, x1 in design["rows"]] + list(macros.values())
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and "SPACER" not in master["class"] \
                and not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += master["size"][0] * master["size"][1]
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = 100.0 * cell_area / free_area
    # A placed lane has no clock tree or hold buffers yet: it must lie at or
    # above the synthesized share of the band and below the routed ceiling.
    if stage == "routed":
        low, high = target - tolerance, target + tolerance
    else:
        low, high = (target - tolerance) / growth, target + tolerance
    detail = f"{utilization:.1f} % of {free_area:.0f} um2 (band {low:.1f} to {high:.1f} % when {stage})"
    return low <= utilization <= high, detail


def check_keepout(design, masters, macros, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    row_min = float(settings["LANE_ROW_MIN_WIDTH"])
    zones = {name: grow(box, halo_x, halo_y) for name, box in macros.items()}
    faults = []
    for name, component in design["components"].items():
        if name in macros or not component["placed"]:
            continue
        box = box_of(component, masters)
        for macro, zone in zones.items():
            if overlap(box, zone):
                faults.append(f"{name} inside the halo of {macro}")
    for row, x0, y, x1 in design["rows"]:
        for macro, zone in zones.items():
            if overlap((x0, y, x1, y + 0.27), zone):
                faults.append(f"row {row} inside the halo of {macro}")
        if x1 - x0 < row_min - 1e-6:
            faults.append(f"row {row} is {x1 - x0:.2f} um wide, under {row_min} um")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(macros[first], macros[second]):
                faults.append(f"{first} overlaps {second}")
    detail = f"halo {halo_x} x {halo_y} um around {len(macros)} macros, rows at least {row_min} um"
    return not faults, faults[:10] or [detail]


def check_macro_row(design, macros):
    row = sorted(macros, key=lambda name: macros[name][0])
    found = [(design["components"][name]["master"], design["components"][name]["orient"]) for name in row]
    faults = []
    if [master for master, _ in found] != [master for master, _ in MACRO_ROW]:
        faults.append("order west to east is " + " ".join(master for master, _ in found))
    south = min(box[1] for box in macros.values())
    for name in row:
        if abs(macros[name][1] - south) > 1e-6:
            faults.append(f"{name} is off the macro row")
    core_south = min(y for _, _, y, _ in design["rows"]) if design["rows"] else south
    if south > core_south + 1e-6:
        faults.append(f"the macro row at y {south} is not on the south edge")
    return not faults, faults or [f"{len(row)} macros in one row at y {south}"]


def check_macro_orientation(design, macros):
    row = sorted(macros, key=lambda name: macros[name][0])
    found = [(design["components"][name]["master"], design["components"][name]["orient"]) for name in row]
    faults = [f"{name} is {orient}, not {wanted[1]}"
              for name, (master, orient), wanted in zip(row, found, MACRO_ROW)
              if master == wanted[0] and orient != wanted[1]]
    return not faults, faults or ["bank pairs mirrored about their pin channels, table upright"]


def check_pins(design):
    die = design["die"]
    faults = []
    for name, pin in design["pins"].items():
        if pin["box"] is None:
            faults.append(f"{name} is not placed")
            continue
        if pin["layer"] != PIN_LAYER:
            faults.append(f"{name} is on {pin['layer']}")
        if abs(pin["box"][3] - die[3]) > 1e-6:
            faults.append(f"{name} is not on the north edge")
    clock = design["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    if clock is None or clock["box"] is None:
        faults.append("no placed clk pin")
    elif abs((clock["box"][0] + clock["box"][2]) / 2 - middle) > 0.05 * (die[2] - die[0]):
        faults.append("clk is not near the middle of the north edge")
    return not faults, faults[:10] or [f"{len(design['pins'])} pins on the north edge, {PIN_LAYER}"]


# One-input cells that a scan link may pass through: the kit's buffers and
# hold buffers, and its inverters, among them the clock inverters (CKINVDC)
# that timing repair also places on data nets.
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")


def trace_chains(design, masters, record):
    """Chains from scan_in[c] to scan_out[c] through buffers and inverters."""
    drivers = {}
    loads = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_nets[pin] = net
                continue
            master = masters[design["components"][owner]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[(owner, pin)] = net
            else:
                loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def next_stops(net):
        stops, inversions, queue, seen = [], {}, [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                        inversions[("PIN", pin)] = inverted
                    continue
                master_name = design["components"][owner]["master"]
                if master_name.startswith("SDFH") and pin == "SI":
                    stops.append((owner, pin))
                    inversions[(owner, pin)] = inverted
                elif master_name.startswith(BUFFERS + INVERTERS) and pin == "A":
                    output = net_of.get((owner, "Y"))
                    if output:
                        queue.append((output, inverted + master_name.startswith(INVERTERS)))
        return stops, inversions

    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("SDFH")}
    faults = []
    chains = []
    used = set()
    for chain in range(CHAIN_COUNT):
        start = pin_nets.get(f"scan_in[{chain}]")
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        order, net, inverted = [], start, 0
        while True:
            stops, inversions = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or breaks after {len(order)} flops ({len(stops)} next stops)")
                break
            owner, pin = stops[0]
            inverted += inversions[stops[0]]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if owner in used:
                faults.append(f"chain {chain} meets {owner} a second time")
                break
            used.add(owner)
            order.append(owner)
            inverted += 1
            net = net_of.get((owner, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {owner}, whose QN is open")
                break
        chains.append((chain, order, inverted))
    missing = flops - used
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if record is not None:
        recorded = {entry["chain"]: entry["flops"] for entry in record["chains"]}
        for chain, order, _ in chains:
            if recorded.get(chain) != [name.replace("\\", "") for name in order]:
                faults.append(f"chain {chain} differs from the chain record")
    lengths = ", ".join(f"{len(order)}" for _, order, _ in chains)
    return not faults, faults[:10] or [f"{len(chains)} chains of {lengths} flops cover all {len(flops)} scan flops"]


def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    faults = []
    if top != "M5":
        faults.append(f"MAX_ROUTING_LAYER is {top}, not M5")
    for layer in design["wired_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M5"):
            faults.append(f"signal wiring on {layer}")
    for name, pin in design["pins"].items():
        if pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index("M5"):
            faults.append(f"pin {name} on {pin['layer']}")
    return not faults, faults[:10] or ["signals on M1 to M5"]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the lane flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="the chain record of the scan stitch")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Failed(f"masters missing from the LEF files: {sorted(unknown)[:5]}")
        record = None
        if args.chains:
            with open(args.chains) as handle:
                record = json.load(handle)
    except (OSError, KeyError, ValueError, Failed) as error:
        print(f"FAIL input: {error}")
        return 1

    macros = {name: box_of(component, masters) for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    checks = [
        ("utilization", lambda: check_utilization(design, masters, macros, settings, args.stage)),
        ("keepout", lambda: check_keepout(design, masters, macros, settings)),
        ("macro_row", lambda: check_macro_row(design, macros)),
        ("macro_orientation", lambda: check_macro_orientation(design, macros)),
        ("pin_side", lambda: check_pins(design)),
        ("scan_chain", lambda: trace_chains(design, masters, record)),
        ("routing_layer", lambda: check_layers(design, settings)),
    ]
    failures = 0
    for name, check in checks:
        try:
            passed, details = check()
        except (KeyError, ValueError, ZeroDivisionError) as error:
            passed, details = False, [f"could not be judged: {error!r}"]
        if isinstance(details, str):
            details = [details]
        print(f"{'PASS' if passed else 'FAIL'} {name}: {details[0]}")
        for detail in details[1:]:
            print(f"     {name}: {detail}")
        failures += not passed
    print(f"{len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
