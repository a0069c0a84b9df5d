#!/usr/bin/env python3
"""Logic that a patched RTL changes, from the base and patched synthesized netlists.

Both netlists are simulated on the same random values of every register
output, input port and macro output (matched by name). Endpoints (register and
clock gate inputs, macro inputs and output ports) whose values differ have a
changed fan-in cone. Each changed cone is walked in the patched netlist down to
nets whose values some base net already has; the gates above them are the new
logic, written as a small combinational module for mapping onto spare cells.
"""
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

# Random values: a quarter of the patterns each with ones at 1/2, 1/16, 15/16
# and 1/4, so that wide decodes of mostly zeros or ones are hit too
SEGMENT = 4096
BIASES = (1, 4, -4, 2)
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"ECO CONES FAIL {message}")
    sys.exit(1)


# Liberty: pin directions, output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    fail(f"unbalanced cell {name} in {path}")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 4000])
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            state = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
            cells[name] = {"pins": pins, "state": state}
    return cells


# Liberty function as a Python expression over ints of WIDTH bits
def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", function, "eval")


def verilog_function(function, names):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], expression)


# Flat netlist: instances with bit-level connections, port bits
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        fail(f"no module in {path}")
    body = module.group(3)
    widths = {}
    ports = {"input": [], "output": []}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [f"{name}[{index}]" for index in range(int(lsb), int(msb) + 1)] if msb else [name]
            widths[name] = bits
            if kind in ports:
                ports[kind].extend(bits)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this reader does not take")

    def bits_of(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(bits_of(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_xz]+)", expression)
        if constant:
            size = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(size))]
        name = expression.rstrip()
        if name.startswith("\\"):
            name = name.split()[0] if " " in name else name
            if name in widths:
                return list(reversed(widths[name]))
            return [name]
        select = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", name)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if name in widths:
            return list(reversed(widths[name]))
        fail(f"unknown net {name} in {path}")

    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = bits_of(expression)
        instances[name.strip()] = (cell, pins)
    return module.group(1), ports, instances


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character in "{["
        depth -= character in "}]"
        current += character
    if current.strip():
        parts.append(current)
    return parts


class Design:
    def __init__(self, path, cells, seed_values):
        self.top, self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.endpoints = {}
        self.leaves = {}
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            boundary = library is None or library["state"] or not any(
                function for direction, function in library["pins"].values() if direction == "output")
            for pin, bits in pins.items():
                if library is None:
                    direction = "output" if pin in BLACKBOX_OUTPUTS.get(cell, ()) else "input"
                else:
                    if pin not in library["pins"]:
                        fail(f"{cell} has no pin {pin}")
                    direction = library["pins"][pin][0]
                for index, net in enumerate(reversed(bits)):
                    key = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{index}]"
                    if direction == "output":
                        if boundary:
                            self.leaves[net] = key
                        self.driver[net] = (name, pin, key)
                    elif boundary:
                        self.endpoints[key] = net
        for port in self.ports["input"]:
            self.leaves[port] = port
        for port in self.ports["output"]:
            self.endpoints[port] = port
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.seed_values = seed_values
        self.cells = cells

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.leaves:
                self.values[current] = self.seed_values(self.leaves[current])
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"net {current} of {self.top} has no driver")
            name, pin, key = self.driver[current]
            cell, pins = self.instances[name]
            inputs = [bits[0] for other, bits in pins.items() if other != pin and len(bits) == 1
                      and self.cells[cell]["pins"][other][0] == "input"]
            missing = [bit for bit in inputs if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {other: self.values[bits[0]] for other, bits in pins.items()
                      if self.cells[cell]["pins"][other][0] == "input"}
            code = FUNCTIONS.setdefault((cell, pin), compile_function(self.cells[cell]["pins"][pin][1]))
            self.values[current] = eval(code, {"MASK": MASK}, {"v": values})
            stack.pop()
        return self.values[net]


FUNCTIONS = {}
BLACKBOX_OUTPUTS = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox-outputs", action="append", default=[],
                        help="MODULE=PIN,PIN: output pins of a black box that no Liberty file gives")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for entry in arguments.blackbox_outputs:
        module, pins = entry.split("=")
        BLACKBOX_OUTPUTS[module] = set(pins.split(","))
    cells = read_liberty(arguments.lib)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    seeds = {}

    def seed_values(key):
        if key not in seeds:
            generator = random.Random(f"{arguments.seed}:{key}")
            value = 0
            for index, bias in enumerate(BIASES):
                segment = generator.getrandbits(SEGMENT)
                for _ in range(abs(bias) - 1):
                    segment &= generator.getrandbits(SEGMENT)
                if bias < 0:
                    segment ^= (1 << SEGMENT) - 1
                value |= segment << (index * SEGMENT)
            seeds[key] = value
        return seeds[key]

    base = Design(arguments.base, cells, seed_values)
    patched = Design(arguments.patched, cells, seed_values)
    for design in (base, patched):
        unknown = {cell for cell, _ in design.instances.values() if cell not in cells and cell not in BLACKBOX_OUTPUTS}
        if unknown:
            fail(f"cells without Liberty or black-box entry: {sorted(unknown)}")

    # Endpoints on both sides
    only_base = sorted(set(base.endpoints) - set(patched.endpoints))
    only_patched = sorted(set(patched.endpoints) - set(base.endpoints))
    if only_base or only_patched:
        fail(f"endpoints differ by name: base only {only_base[:10]}, patched only {only_patched[:10]}")
    if set(base.leaves.values()) != set(patched.leaves.values()):
        fail("register outputs, macro outputs or input ports differ by name")
    changed = []
    for key in sorted(base.endpoints):
        if base.value(base.endpoints[key]) != patched.value(patched.endpoints[key]):
            changed.append(key)
    print(f"endpoints compared: {len(base.endpoints)}, changed: {len(changed)}")
    if not changed:
        fail("no endpoint changed")

    # Every base net by value, for reuse
    for net in list(base.driver) + list(base.leaves):
        base.value(net)
    known = {}
    for net, value in base.values.items():
        if not net.startswith("1'b"):
            known.setdefault(value, net)

    # New logic of each changed endpoint, down to reused base nets
    inputs = {}
    wires = {}
    lines = []
    outputs = {}

    def signal(net):
        value = patched.value(net)
        if value == 0:
            return "1'b0"
        if value == MASK:
            return "1'b1"
        if value in known:
            base_net = known[value]
            if base_net not in inputs:
                inputs[base_net] = f"in_{len(inputs)}"
            return inputs[base_net]
        if net in wires:
            return wires[net]
        if net in patched.leaves:
            fail(f"leaf {net} of the patched netlist has no base net")
        name, pin, _ = patched.driver[net]
        cell, pins = patched.instances[name]
        names = {}
        for other, bits in pins.items():
            if cells[cell]["pins"][other][0] == "input":
                names[other] = signal(bits[0])
        wire = f"n_{len(wires)}"
        wires[net] = wire
        lines.append(f"  assign {wire} = {verilog_function(cells[cell]['pins'][pin][1], names)};  // {cell} {name}")
        return wire

    # An endpoint whose new value is its old one with a single base net
    # ORed, ANDed or XORed in takes one gate, the first two preferred; any
    # other gets its new cone
    def base_input(net):
        if net not in inputs:
            inputs[net] = f"in_{len(inputs)}"
        return inputs[net]

    def single_net_patch(key):
        old = base.value(base.endpoints[key])
        new = patched.value(patched.endpoints[key])
        rising = new & ~old
        falling = old & ~new
        found = []
        for value, net in known.items():
            for inverted, candidate in ((False, value), (True, ~value & MASK)):
                if not falling and not candidate & ~new and not rising & ~candidate:
                    found.append((0, (candidate ^ rising).bit_count(), inverted, net, "|"))
                if not rising and not falling & candidate and not new & ~candidate:
                    found.append((0, (candidate ^ ~falling & MASK).bit_count(), inverted, net, "&"))
                if candidate == old ^ new:
                    found.append((1, 0, inverted, net, "^"))
        if not found:
            return None
        _, _, inverted, net, operator = min(found)
        term = ("~" if inverted else "") + base_input(net)
        return f"{base_input(base.endpoints[key])} {operator} {term}"

    for index, key in enumerate(changed):
        port = f"out_{index}"
        outputs[port] = key
        patch = single_net_patch(key)
        if patch is None:
            patch = signal(patched.endpoints[key])
            print(f"{key}: new cone")
        else:
            print(f"{key}: old value {patch.split(' ', 1)[1]}")
        lines.append(f"  assign {port} = {patch};")

    # Region module for mapping, and the table that places it
    region = ["module eco_region ("]
    region.append(",\n".join([f"  input {name}" for name in inputs.values()] +
                             [f"  output {name}" for name in outputs]))
    region.append(");")
    region.extend(f"  wire {wire};" for wire in wires.values())
    region.extend(lines)
    region.append("endmodule")
    (out / "region.v").write_text("// Written by flow/eco/cones.py\n" + "\n".join(region) + "\n")

    table = {
        "inputs": {port: {"net": net, "driver": list(base.driver[net][:2]) if net in base.driver else None}
                   for net, port in inputs.items()},
        "outputs": {port: {"endpoint": key, "net": base.endpoints[key],
                           "driver": list(base.driver[base.endpoints[key]][:2])
                           if base.endpoints[key] in base.driver else None,
                           "loads": sum(1 for other in base.endpoints.values() if other == base.endpoints[key])}
                    for port, key in outputs.items()},
        "new_gates": len(wires),
        "endpoints": len(base.endpoints),
    }
    (out / "region.json").write_text(json.dumps(table, indent=1) + "\n")
    for port, entry in table["outputs"].items():
        print(f"changed: {entry['endpoint']} (base net {entry['net']})")
    print(f"new logic: {len(wires)} gates of the patched netlist on {len(inputs)} base nets")
    print("ECO CONES PASS")


if __name__ == "__main__":
    main()
