#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py   Scan shift simulation through every chain
# ==============================================================================
"""Shift a random pattern through every scan chain of a routed netlist."""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS_PER_LEVEL = 4
LANE_MODULE = "ckb_lane"


class Failed(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise Failed(f"missing input {path}")
    return path


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def scan_width(netlist, module):
    """Width of scan_in as the netlist declares it."""
    text = open(netlist).read()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.M | re.S)
    if not body:
        raise Failed(f"module {module} is not in {netlist}")
    declared = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body.group(1), re.M)
    if not declared:
        raise Failed(f"no scan_in bus declared in {module}")
    return int(declared.group(1)) + 1


def read_chains(path):
    """Port bit to chain length and inversion, from the stitcher's JSON."""
    with open(require(path)) as handle:
        data = json.load(handle)
    chains = {}
    for chain in data["chains"]:
        port_in = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        port_out = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not port_in or not port_out or port_in.group(1) != port_out.group(1):
            raise Failed(f"chain {chain['chain']} of {path} has ports {chain['scan_in']}, {chain['scan_out']}")
        if chain["length"] != len(chain["flops"]) or chain["length"] < 1:
            raise Failed(f"chain {chain['chain']} of {path}: length {chain['length']}, "
                         f"{len(chain['flops'])} flops listed")
        if int(port_in.group(1)) in chains:
            raise Failed(f"{path} lists scan port {port_in.group(1)} twice")
        chains[int(port_in.group(1))] = {"name": f"{data['design']} chain {chain['chain']}",
                                         "length": chain["length"],
                                         "inverting": bool(data["inverting_stage"])}
    return chains


def level_chains(level, width, chains_path, lane_chains_path):
    chains = read_chains(chains_path)
    if level == "top":
        # Lane l carries chains 4l to 4l+3 of the top's scan ports
        lane_chains = read_chains(lane_chains_path)
        for lane in range(width // CHAINS_PER_LEVEL - 1):
            for bit, chain in lane_chains.items():
                port = CHAINS_PER_LEVEL * lane + bit
                if port in chains:
                    raise Failed(f"scan port {port} is claimed twice")
                chains[port] = dict(chain, name=f"lane {lane} {chain['name'].split(' ', 1)[1]}")
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing or extra:
        raise Failed(f"scan ports without a chain {missing}, chains beyond the ports {extra}")
    return chains


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def simulate(args, module, width, cycles, pattern):
    os.makedirs(args.work, exist_ok=True)
    pattern_file = os.path.join(args.work, "pattern.txt")
    result_file = os.path.join(args.work, "result.txt")
    with open(pattern_file, "w") as handle:
        for word in pattern:
            handle.write("".join(str(word[bit]) for bit in reversed(range(width))) + "\n")
    if os.path.exists(result_file):
        os.remove(result_file)

    command = shlex.split(args.simulator) + [
        f"+define+SCAN_DUT={module}", f"+define+SCAN_WIDTH={width}", f"+define+SCAN_CYCLES={cycles}",
        *[require(path) for path in args.sources], require(args.testbench),
        f"+pattern={pattern_file}", f"+result={result_file}"]
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"simulation passed its {args.timeout} s limit, see {log}")
    if status != 0:
        raise Failed(f"simulation exit {status}, see {log}")
    if not os.path.isfile(result_file):
        raise Failed(f"simulation wrote no result, see {log}")

    samples = []
    with open(result_file) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not re.fullmatch(r"[01xXzZ]{%d}" % width, line):
                raise Failed(f"{result_file} line {number} unparsed: {line[:80]!r}")
            samples.append(line[::-1].lower())
    if len(samples) != cycles:
        raise Failed(f"{result_file} holds {len(samples)} cycles of {cycles}")
    return samples


# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------
def compare(chains, pattern, samples):
    """The bit shifted in at cycle c leaves at cycle c + length - 1."""
    failures = 0
    for port in sorted(chains):
        chain = chains[port]
        length = chain["length"]
        flip = length % 2 if chain["inverting"] else 0
        wrong = []
        for cycle in range(length - 1, len(samples)):
            expected = str(pattern[cycle - length + 1][port] ^ flip)
            if samples[cycle][port] != expected:
                wrong.append(cycle)
        compared = len(samples) - length + 1
        if wrong:
            failures += 1
            print(f"FAIL {chain['name']:24s} port {port:2d}  length {length:5d}  "
                  f"{len(wrong)} of {compared} bits wrong, first at cycle {wrong[0]}")
        else:
            print(f"PASS {chain['name']:24s} port {port:2d}  length {length:5d}  "
                  f"{compared} bits out as shifted in{', inverted' if flip else ''}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.json")
    parser.add_argument("--lane-chains", help="the lane's scan_chains.json, for the top")
    parser.add_argument("--sources", nargs="+", required=True,
                        help="cell models, macro models and netlists to simulate")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=128, help="bits compared after the longest chain")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        if args.level == "top" and not args.lane_chains:
            raise Failed("the top needs --lane-chains")
        module = "ckb_top" if args.level == "top" else LANE_MODULE
        width = scan_width(require(args.netlist), module)
        chains = level_chains(args.level, width, args.chains, args.lane_chains)

        cycles = max(chain["length"] for chain in chains.values()) + args.margin
        generator = random.Random(args.seed)
        pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
        samples = simulate(args, module, width, cycles, pattern)
        failures = compare(chains, pattern, samples)
    except Failed as error:
        print(f"FAIL scan shift {args.level}: {error}")
        return 1

    if failures:
        print(f"FAIL scan shift {args.level}: {failures} of {len(chains)} chains broken")
        return 1
    print(f"PASS scan shift {args.level}: {len(chains)} chains, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
