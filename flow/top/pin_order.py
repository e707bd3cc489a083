#!/usr/bin/env python3
# ==============================================================================
# pin_order.py   Pin order of the top level
# ==============================================================================
"""Write the order of the top's pins along the north and south edges.

Each line of the output names the edge, the anchor that the pins gather
around (a lane column or the middle of the die) and the pin. Lines run from
west to east. The floorplan script turns anchors into coordinates.
"""

import argparse
import re
import sys

GROUP_BITS = 128
GROUPS_PER_BEAT = 8
TAG_BITS = 11
CHAINS_PER_LEVEL = 4


def lane_count(package):
    text = open(package).read()
    match = re.search(r"localparam\s+int\s+NUM_LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"pin_order: no NUM_LANES in {package}")
    return int(match.group(1))


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def north_edge(lanes):
    pins = []

    # Data groups, spill and return bits alternating. With a lane a group,
    # two groups sit over each column; with fewer lanes every lane takes
    # groups from the whole beat, so the pins spread evenly over the edge.
    for group in range(GROUPS_PER_BEAT):
        if group == GROUPS_PER_BEAT // 2:
            anchor = "middle" if lanes == GROUPS_PER_BEAT else "spread"
            pins += [(anchor, pin) for pin in scratchpad_control()]
        anchor = f"column{group // 2}" if lanes == GROUPS_PER_BEAT else "spread"
        for bit in range(GROUP_BITS * group, GROUP_BITS * (group + 1)):
            pins.append((anchor, f"sp_spill_data[{bit}]"))
            pins.append((anchor, f"sp_ret_data[{bit}]"))
    return pins


def scratchpad_control():
    return (
        ["sp_spill_valid", "sp_spill_ready", "sp_spill_last"]
        + bus("sp_spill_tag", TAG_BITS)
        + ["sp_done_valid", "sp_done_ready"]
        + bus("sp_done_tag", TAG_BITS)
        + bus("sp_done_status", 2)
        + ["sp_fetch_valid", "sp_fetch_ready", "sp_fetch_release"]
        + bus("sp_fetch_tag", TAG_BITS)
        + ["sp_ret_valid", "sp_ret_ready", "sp_ret_last", "sp_ret_error"]
        + bus("sp_ret_tag", TAG_BITS)
    )


def axi():
    return (
        ["axi_aresetn"]
        + ["axi_awvalid", "axi_awready"] + bus("axi_awaddr", 12)
        + ["axi_wvalid", "axi_wready"] + bus("axi_wdata", 32) + bus("axi_wstrb", 4)
        + ["axi_bvalid", "axi_bready"] + bus("axi_bresp", 2)
        + ["axi_arvalid", "axi_arready"] + bus("axi_araddr", 12)
        + ["axi_rvalid", "axi_rready"] + bus("axi_rdata", 32) + bus("axi_rresp", 2)
    )


def scan_pair(chain):
    return [f"scan_in[{chain}]", f"scan_out[{chain}]"]


def south_edge(lanes):
    pins = []
    columns = (lanes + 1) // 2
    middle_column = columns // 2

    # Lane chains under their own columns; AXI4-Lite west of the clock and
    # the spine's chains east of it
    for column in range(columns):
        if column == middle_column:
            pins += [("middle_west", pin) for pin in axi()]
            pins += [("middle", pin) for pin in
                     ["scan_en", "rst_n", "clk", "ctrl_phase", "test_mode"]]
            for chain in range(CHAINS_PER_LEVEL * lanes, CHAINS_PER_LEVEL * (lanes + 1)):
                pins += [("middle_east", pin) for pin in scan_pair(chain)]
        for lane in (2 * column, 2 * column + 1):
            if lane >= lanes:
                continue
            for chain in range(CHAINS_PER_LEVEL * lane, CHAINS_PER_LEVEL * (lane + 1)):
                pins += [(f"column{column}", pin) for pin in scan_pair(chain)]
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default="rtl/ckb_pkg.sv")
    parser.add_argument("--output", default="flow/top/ckb_top.pins")
    args = parser.parse_args()

    lanes = lane_count(args.package)
    if not 6 <= lanes <= GROUPS_PER_BEAT:
        sys.exit(f"pin_order: {lanes} lanes, where 6 to {GROUPS_PER_BEAT} are built")

    rows = [("north", anchor, pin) for anchor, pin in north_edge(lanes)]
    rows += [("south", anchor, pin) for anchor, pin in south_edge(lanes)]
    names = [pin for _, _, pin in rows]
    if len(names) != len(set(names)):
        sys.exit("pin_order: a pin is listed twice")

    with open(args.output, "w") as handle:
        handle.write("# ckb_top.pins   Pin order of the top level\n")
        handle.write("# Written by flow/top/pin_order.py; edit that script, not this file.\n")
        handle.write("# Edge, anchor and pin, west to east along each edge, all on M7.\n")
        for edge, anchor, pin in rows:
            handle.write(f"{edge:<6} {anchor:<12} {pin}\n")
    print(f"pin_order: {len(rows)} pins, {lanes} lanes, written to {args.output}")


if __name__ == "__main__":
    main()
