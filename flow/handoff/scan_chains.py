#!/usr/bin/env python3
# Scan chain description for test generation, from the build's chain order and the hand-off netlist and shift SDC
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    return Path(path).read_text()


# Chain order file of the flow: "chain CLOCK SCAN_IN SCAN_OUT LENGTH INVERTING"
# with its flops below it from scan_in on, and "block INSTANCE PIN_IN PIN_OUT
# SCAN_IN SCAN_OUT" for a chain through a hardened block
def read_chains(path):
    chains = []
    blocks = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if line.startswith("  ") and len(words) == 1 and chains:
            chains[-1]["cells"].append(words[0])
        elif words[0] == "chain" and len(words) == 6:
            clock, scan_in, scan_out, length, inverting = words[1:]
            chains.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                           "length": int(length), "inverting": int(inverting), "cells": []})
        elif words[0] == "block" and len(words) == 6:
            blocks.append(words[1:])
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            fail(f"{path}: chain {chain['scan_in']} lists {len(chain['cells'])} flops, not {chain['length']}")
    return chains, blocks


# Ports and instances of one module of a netlist
def read_module(path, name):
    match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule", read_text(path), re.M | re.S)
    if not match:
        fail(f"{path}: no module {name}")
    body = match.group(1)
    ports = {}
    for width, names in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports[port.strip()] = int(width) + 1 if width else 0
    instances = {}
    for master, instance in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", body, re.M):
        instances[instance] = master
    return ports, instances


def has_port(ports, name):
    base, _, index = name.partition("[")
    if base not in ports:
        return False
    return not index or int(index.rstrip("]")) < ports[base]


def edge(master):
    if master.startswith("SDFH"):
        return "rise"
    if master.startswith("SDFL"):
        return "fall"
    return None


parser = argparse.ArgumentParser(description="Writes the scan chains of a level, with the test signals of shift and capture, as JSON")
parser.add_argument("--design", required=True)
parser.add_argument("--chains", required=True, help="the level's chain order file")
parser.add_argument("--netlist", required=True, help="the level's hand-off netlist")
parser.add_argument("--shift-sdc", required=True, help="the level's hand-off SDC of shift mode")
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "CHAINS", "NETLIST"),
                    help="a hardened block, its chain order file and its netlist")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

ports, instances = read_module(args.netlist, args.design)
chains, block_lines = read_chains(args.chains)
blocks = {}
for module, chain_file, netlist in args.block:
    block_chains, inner = read_chains(chain_file)
    if inner:
        fail(f"{chain_file}: chains through blocks inside {module}")
    blocks[module] = ({(chain["scan_in"], chain["scan_out"]): chain for chain in block_chains}, read_module(netlist, module)[1])

# Every scan flop of the level on exactly one chain, and every chain cell a scan flop
flops = {}
for chain in chains:
    for cell in chain["cells"]:
        if cell in flops:
            fail(f"{cell} is on chains {flops[cell]} and {chain['scan_in']}")
        if cell not in instances:
            fail(f"{args.netlist}: no cell {cell} of chain {chain['scan_in']}")
        if edge(instances[cell]) is None:
            fail(f"{cell} of chain {chain['scan_in']} is a {instances[cell]}, not a scan flop")
        flops[cell] = chain["scan_in"]
    chain["edges"] = sorted({edge(instances[cell]) for cell in chain["cells"]})
loose = sorted(name for name, master in instances.items() if edge(master) and name not in flops)
if loose:
    fail(f"{len(loose)} scan flops on no chain: {' '.join(loose[:5])}")

# Chains through blocks, with the block's cells under the instance
for instance, pin_in, pin_out, scan_in, scan_out in block_lines:
    module = instances.get(instance)
    if module not in blocks:
        fail(f"{args.chains}: chain {scan_in} runs through {instance} ({module}), and no chains were given for it")
    block_chains, block_instances = blocks[module]
    inner = block_chains.get((pin_in, pin_out))
    if inner is None:
        fail(f"no chain from {pin_in} to {pin_out} in {module}")
    edges = set()
    for cell in inner["cells"]:
        if edge(block_instances.get(cell, "")) is None:
            fail(f"{module} has no scan flop {cell}")
        edges.add(edge(block_instances[cell]))
    chains.append({"scan_in": scan_in, "scan_out": scan_out, "clock": inner["clock"], "length": inner["length"],
                   "inverting": inner["inverting"], "cells": [f"{instance}/{cell}" for cell in inner["cells"]],
                   "edges": sorted(edges), "block": instance})

for chain in chains:
    for name in (chain["scan_in"], chain["scan_out"], chain["clock"]):
        if not has_port(ports, name):
            fail(f"{args.netlist}: {args.design} has no port {name}")
    if len(chain["edges"]) != 1:
        fail(f"chain {chain['scan_in']} mixes rising and falling flops")
    chain["edge"] = chain.pop("edges")[0]
order = ["scan_in", "scan_out", "clock", "edge", "length", "inverting", "block", "cells"]
chains = [{key: chain[key] for key in order if key in chain} for chain in chains]
chains.sort(key=lambda chain: int(re.sub(r"\D", "", chain["scan_in"]) or 0))

# Test signals and shift clocks as the timer holds them in shift mode
sdc = read_text(args.shift_sdc)
held = {port: int(value) for value, port in re.findall(r"^set_case_analysis ([01]) \[get_ports \{(\w+)\}\]", sdc, re.M)}
if held.get("scan_en") != 1 or "test_mode" not in held:
    fail(f"{args.shift_sdc}: shift mode does not hold scan_en at 1 and test_mode")
periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", sdc, re.M)}
missing = sorted({chain["clock"] for chain in chains} - periods.keys())
if missing:
    fail(f"{args.shift_sdc}: no clock {' '.join(missing)}")

# Capture keeps test_mode as in shift, so that the clock gates that test_mode
# opens stay open and every chain cell loads its functional input.
description = {
    "design": args.design,
    "generated_by": "flow/handoff/scan_chains.py",
    "sources": {"chains": args.chains, "netlist": args.netlist, "shift_sdc": args.shift_sdc,
                "blocks": {module: chain_file for module, chain_file, _ in args.block}},
    "notes": [
        "cells run from scan_in to scan_out; a block's cells are named INSTANCE/CELL",
        "every scan cell shifts out of its QN, so a chain with inverting 1 delivers each bit inverted at scan_out",
    ],
    "signals": {
        "shift": {"scan_en": held["scan_en"], "test_mode": held["test_mode"]},
        "capture": {"scan_en": 0, "test_mode": held["test_mode"]},
    },
    "clocks": {clock: {"shift_period_ps": periods[clock]} for clock in sorted({chain["clock"] for chain in chains})},
    "chains": chains,
}
Path(args.output).write_text(json.dumps(description, indent=1) + "\n")
lengths = [chain["length"] for chain in chains]
print(f"SCAN PASS {args.output}: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, {sum(lengths)} in all")
