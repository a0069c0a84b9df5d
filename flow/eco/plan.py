#!/usr/bin/env python3
"""Tcl plan of an ECO: the mapped new logic and where it joins the layout.

Reads the table of flow/eco/cones.py and the new logic mapped onto spare
masters, and writes Tcl lists for the ECO stage, with names as the layout
database holds them.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ECO PLAN FAIL {message}")
    sys.exit(1)


# Verilog name to database name: an escaped identifier loses its backslash
# and gets its brackets escaped
def database_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:].strip())
    return name


def braced(text):
    if "{" in text or "}" in text:
        fail(f"name with a brace: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("mapped")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    table = json.loads(Path(arguments.table).read_text())
    text = Path(arguments.mapped).read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        fail("the mapped logic has assign statements, which the plan does not take")
    ports = set(table["inputs"]) | set(table["outputs"])

    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", body)
        for pin, net in pins:
            if net.startswith("1'b"):
                fail(f"constant on {name}/{pin}: the plan takes no tie cells")
        cells.append((master, name, pins))
    if not cells and table["outputs"]:
        fail("no cells in the mapped logic")

    lines = ["# Written by flow/eco/plan.py from the mapped new logic", ""]
    lines.append("set eco_inputs {")
    for port, entry in table["inputs"].items():
        driver = entry["driver"] or ["", ""]
        lines.append(f"  {port} {{net {braced(database_name(entry['net']))} "
                     f"driver {braced(database_name(driver[0]))} pin {driver[1]}}}")
    lines.append("}")
    lines.append("set eco_outputs {")
    for port, entry in table["outputs"].items():
        endpoint = entry["endpoint"]
        if "/" in endpoint:
            instance, pin = endpoint.rsplit("/", 1)
            target = f"instance {braced(database_name(instance))} pin {pin}"
        else:
            target = f"port {braced(endpoint)}"
        driver = entry["driver"]
        if driver is None:
            fail(f"endpoint {endpoint} has no driver in the base netlist")
        lines.append(f"  {port} {{{target} driver {braced(database_name(driver[0]))} driver_pin {driver[1]}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for master, name, pins in cells:
        connections = " ".join(f"{pin} {braced(net)}" for pin, net in pins)
        lines.append(f"  {{{braced(name.lstrip(chr(92)).strip())} {master} {{{connections}}}}}")
    lines.append("}")
    nets = {net for _, _, pins in cells for _, net in pins}
    missing = ports - nets
    if missing:
        fail(f"ports of the new logic left unconnected: {sorted(missing)}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"ECO plan: {len(cells)} cells, {len(table['inputs'])} nets joined, {len(table['outputs'])} endpoints")


if __name__ == "__main__":
    main()
