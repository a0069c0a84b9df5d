#!/usr/bin/env python3
# Static IR drop of the top with each lane's own grid and cells in place, on two power bases
#
# Sign-off's grid analysis joins a hardened lane into one node, so the current that the lane's cells
# draw along its length never crosses the top's straps. Here the lanes' supply wires, cells and
# register-file pins are placed into the top's grid, every instance draws its current where it sits,
# and each rail is solved as one resistive network fed at the bump points of sign-off's sources.
import argparse
import bisect
import collections
import json
import pathlib
import struct
import sys
import time
import tomllib
import zlib

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

# Sheet resistance (ohm a square) and cut resistance (ohm), as sign-off's grid analysis takes them
SHEET = {1: 1.268, 2: 0.832, 3: 0.654, 4: 0.487, 5: 0.463, 6: 0.38, 7: 0.401, 8: 0.401, 9: 0.401}
CUT = {1: 17.2, 2: 17.2, 3: 17.2, 4: 11.8, 5: 11.8, 6: 8.2, 7: 8.2, 8: 6.3}

# A via array longer than this along its wires joins them over its length, as a rail's V1 array does
LONG_VIA_UM = 2.0
NETS = ("VDD", "VSS")


def fail(message):
    print(f"FLAT IR FAIL {message}")
    sys.exit(1)


def metal(name):
    if len(name) == 2 and name[0] == "M" and name[1].isdigit():
        return int(name[1])
    return None


# LEF: cell sizes and the supply pins of macros
def read_lef(paths):
    sizes = {}
    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    for path in paths:
        macro = pin = layer = None
        in_port = False
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, in_port = words[1], False
            elif pin in NETS and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = metal(words[1])
            elif in_port and words[0] == "RECT" and layer:
                box = [float(value) for value in words[1:5]]
                pins[macro][pin].append((layer, *box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, in_port = None, False
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


# DEF: die, generated vias, components and the two supply nets
def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"vias": {}, "components": [], "wires": {net: [] for net in NETS},
              "via_uses": {net: [] for net in NETS}}
    units = None
    section = None
    statement = []
    net = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = (int(words[6]), int(words[7]))
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        words, statement = statement, []
        if section == "VIAS":
            design["vias"][words[1]] = via_definition(words, path)
        elif section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    design["components"].append((name, master, int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                    break
        elif section == "SPECIALNETS":
            net = words[1]
            if net in NETS:
                special_net(words, design["wires"][net], design["via_uses"][net], path)
    if units is None or "die" not in design:
        fail(f"{path}: no UNITS or DIEAREA")
    for net in NETS:
        if not design["wires"][net]:
            fail(f"{path}: no special wires on {net}")
    design["units"] = units
    return design


def via_definition(words, path):
    if "ROWCOL" in words:
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_x, cut_y = (int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3])
        space_x, space_y = (int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3])
        rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        bottom = min(metal(layers[0]), metal(layers[2]))
        return {"bottom": bottom, "cuts": rows * columns,
                "span": (columns * cut_x + (columns - 1) * space_x, rows * cut_y + (rows - 1) * space_y)}
    cuts = []
    metals = set()
    for index, word in enumerate(words):
        if word == "RECT":
            layer = words[index + 1]
            if layer.startswith("V"):
                cuts.append([int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])])
            elif metal(layer):
                metals.add(metal(layer))
    if not cuts or len(metals) != 2:
        fail(f"{path}: via {words[1]} is not read")
    box = numpy.array(cuts)
    return {"bottom": min(metals), "cuts": len(cuts),
            "span": (int(box[:, 2].max() - box[:, 0].min()), int(box[:, 3].max() - box[:, 1].min()))}


def special_net(words, wires, via_uses, path):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) and metal(words[index + 1]):
            layer, width = metal(words[index + 1]), int(words[index + 2])
            index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", ";") and not (
                    words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "USE")):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    previous = points[-1] if points else (0, 0)
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    points.append(point)
                    index += 4 if words[index + 3] == ")" else 5
                    continue
                if words[index] == "+":
                    index += 3 if words[index + 1] == "SHAPE" else 2
                    continue
                if points and words[index] not in ("MASK",):
                    via_uses.append((words[index], *points[-1]))
                index += 1
            if width > 0:
                for start, end in zip(points, points[1:]):
                    wires.append((layer, *start, *end, width))
            continue
        if words[index] == "RECT" or words[index] == "POLYGON":
            fail(f"{path}: special {words[index]} shapes are not read")
        index += 1


# Placement of a child's coordinates in its parent, by DEF orientation
def placer(x, y, orient, width, height):
    if orient == "N":
        return lambda u, v: (x + u, y + v)
    if orient == "FN":
        return lambda u, v: (x + width - u, y + v)
    if orient == "S":
        return lambda u, v: (x + width - u, y + height - v)
    if orient == "FS":
        return lambda u, v: (x + u, y + height - v)
    fail(f"orientation {orient} is not read")


class Rail:
    """One supply net as wires, vias and current sinks, in top coordinates (DEF units)"""

    def __init__(self, net):
        self.net = net
        self.wires = []          # layer, horizontal, across, low, high, width, owner
        self.vias = []           # bottom layer, x, y, cuts, span along x, span along y, owner

    def add_wire(self, layer, x0, y0, x1, y1, width, owner):
        if y0 == y1 and x0 != x1:
            self.wires.append((layer, True, y0, min(x0, x1), max(x0, x1), width, owner))
        elif x0 == y0 == x1 == y1:
            return
        elif x0 == x1:
            self.wires.append((layer, False, x0, min(y0, y1), max(y0, y1), width, owner))
        else:
            fail(f"{self.net}: a diagonal wire on M{layer}")

    def add_box(self, layer, x0, y0, x1, y1, owner):
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        if x1 - x0 >= y1 - y0:
            self.wires.append((layer, True, (y0 + y1) // 2, x0, x1, y1 - y0, owner))
        else:
            self.wires.append((layer, False, (x0 + x1) // 2, y0, y1, x1 - x0, owner))


def load_design(design, place, rail_of, owner):
    """Supply wires and vias of one DEF, placed by place(u, v) into top coordinates"""
    for net in NETS:
        rail = rail_of[net]
        for layer, x0, y0, x1, y1, width in design["wires"][net]:
            a, b = place(x0, y0), place(x1, y1)
            rail.add_wire(layer, *a, *b, width, owner)
        for name, x, y in design["via_uses"][net]:
            if name not in design["vias"]:
                fail(f"via {name} is not defined in its DEF")
            via = design["vias"][name]
            rail.vias.append((via["bottom"], *place(x, y), via["cuts"], *via["span"], owner))


class Network:
    """Nodes and conductances of one rail"""

    def __init__(self, rail, units, tolerance):
        self.rail = rail
        self.units = units
        self.tolerance = tolerance
        self.index = {}
        for number, (layer, horizontal, across, low, high, width, owner) in enumerate(rail.wires):
            self.index.setdefault((layer, horizontal), []).append((across, number))
        for key in self.index:
            entries = sorted(self.index[key])
            widest = max(rail.wires[number][5] for _, number in entries)
            self.index[key] = ([across for across, _ in entries], [number for _, number in entries], widest)
        self.positions = [dict() for _ in rail.wires]   # wire -> along position -> node
        self.node_layer = []
        self.node_xy = []
        self.node_owner = []
        self.edges = []                                  # node, node, conductance (S), owner
        self.alias = {}                                  # M1 rail -> M2 rail joined by a long V1 array
        self.pads = {}

    def new_node(self, layer, x, y, owner):
        self.node_layer.append(layer)
        self.node_xy.append((x, y))
        self.node_owner.append(owner)
        return len(self.node_layer) - 1

    def wires_at(self, layer, x, y):
        found = []
        for horizontal in (True, False):
            entry = self.index.get((layer, horizontal))
            if not entry:
                continue
            acrosses, numbers, widest = entry
            across, along = (y, x) if horizontal else (x, y)
            reach = widest // 2 + self.tolerance
            for slot in range(bisect.bisect_left(acrosses, across - reach), bisect.bisect_right(acrosses, across + reach)):
                number = numbers[slot]
                _, _, centre, low, high, width, _ = self.rail.wires[number]
                if abs(across - centre) <= width // 2 + self.tolerance and low - self.tolerance <= along <= high + self.tolerance:
                    found.append(number)
        return found

    def node_on(self, layer, x, y, owner):
        """The node at a point of a layer, on every wire there, or a pad node between stacked vias"""
        wires = self.wires_at(layer, x, y)
        node = None
        for number in wires:
            horizontal = self.rail.wires[number][1]
            along = x if horizontal else y
            existing = self.positions[number].get(along)
            if existing is None:
                if node is None:
                    node = self.new_node(layer, x, y, self.rail.wires[number][6])
                self.positions[number][along] = node
            elif node is None:
                node = existing
            elif existing != node:
                self.edges.append((node, existing, 1e6, owner))
        if node is None:
            key = ("pad", layer, x, y)
            node = self.pads.get(key)
            if node is None:
                node = self.pads[key] = self.new_node(layer, x, y, owner)
        return node, wires

    def build(self):
        long_v1 = []
        for bottom, x, y, cuts, span_x, span_y, owner in self.rail.vias:
            if max(span_x, span_y) > LONG_VIA_UM * self.units:
                if bottom != 1:
                    fail(f"{self.rail.net}: a long via array above M1 at ({x}, {y})")
                long_v1.append((x, y, owner))
                continue
            low, _ = self.node_on(bottom, x, y, owner)
            high, _ = self.node_on(bottom + 1, x, y, owner)
            self.edges.append((low, high, cuts / CUT[bottom], owner))

        # Rails: M1 joins M2 along its whole V1 array, so both share the M2 rail's nodes
        for x, y, owner in long_v1:
            lower = self.wires_at(1, x, y)
            upper = self.wires_at(2, x, y)
            if len(lower) != 1 or len(upper) != 1:
                fail(f"{self.rail.net}: the V1 array at ({x}, {y}) joins {len(lower)} M1 and {len(upper)} M2 wires")
            self.alias[lower[0]] = upper[0]

        # Conductance along each wire between its nodes
        for number, (layer, horizontal, across, low, high, width, owner) in enumerate(self.rail.wires):
            if number in self.alias:
                target = self.alias[number]
                places = sorted(position for position in self.positions[target] if low <= position <= high)
                nodes = [self.positions[target][position] for position in places]
            else:
                places = sorted(self.positions[number])
                nodes = [self.positions[number][position] for position in places]
            for (a, node_a), (b, node_b) in zip(zip(places, nodes), zip(places[1:], nodes[1:])):
                if b > a and node_a != node_b:
                    self.edges.append((node_a, node_b, width / (SHEET[layer] * (b - a)), owner))

    def sink_nodes(self, layer, x, y, y_low, y_high):
        """The two rail nodes on either side of a cell, with their shares of its current"""
        for edge_y in (y_low, y_high):
            for number in self.wires_at(layer, x, edge_y):
                if not self.rail.wires[number][1]:
                    continue
                target = self.alias.get(number, number)
                places = sorted(self.positions[target])
                if not places:
                    continue
                slot = bisect.bisect_left(places, x)
                if slot == 0:
                    return [(self.positions[target][places[0]], 1.0)]
                if slot == len(places):
                    return [(self.positions[target][places[-1]], 1.0)]
                a, b = places[slot - 1], places[slot]
                share = (x - a) / (b - a) if b > a else 0.5
                return [(self.positions[target][a], 1.0 - share), (self.positions[target][b], share)]
        return None

    def pin_nodes(self, shapes):
        """Every node on a macro's pin shapes, weighted by the length each one serves"""
        weighted = []
        for number in shapes:
            layer, horizontal, across, low, high, width, owner = self.rail.wires[number]
            places = sorted(self.positions[number])
            for slot, place in enumerate(places):
                left = places[slot - 1] if slot else low
                right = places[slot + 1] if slot + 1 < len(places) else high
                weighted.append((self.positions[number][place], max(1, (right - left) / 2)))
        total = sum(weight for _, weight in weighted)
        return [(node, weight / total) for node, weight in weighted]


def solve(count, edges, fixed, loads):
    """Drop at every node for each column of loads (amperes), with the fixed nodes at zero"""
    a = numpy.array([edge[0] for edge in edges], dtype=numpy.int64)
    b = numpy.array([edge[1] for edge in edges], dtype=numpy.int64)
    g = numpy.array([edge[2] for edge in edges])
    matrix = scipy.sparse.coo_matrix((numpy.concatenate([g, g, -g, -g]),
                                      (numpy.concatenate([a, b, a, b]), numpy.concatenate([a, b, b, a]))),
                                     shape=(count, count)).tocsr()
    is_fixed = numpy.zeros(count, dtype=bool)
    is_fixed[list(fixed)] = True

    # Nodes that reach no source must carry no current
    components, labels = scipy.sparse.csgraph.connected_components(matrix, directed=False)
    fed = numpy.zeros(components, dtype=bool)
    fed[labels[is_fixed]] = True
    floating = ~fed[labels]
    stranded = numpy.abs(loads[floating]).sum()
    if stranded > 0:
        fail(f"{stranded * 1e3:.3f} mA drawn at {int((numpy.abs(loads[floating]).sum(axis=1) > 0).sum())} nodes "
             "that no source reaches")
    free = numpy.flatnonzero(~is_fixed & ~floating)
    reduced = matrix[free][:, free].tocsc()
    factor = scipy.sparse.linalg.splu(reduced)
    drops = numpy.zeros_like(loads)
    drops[free] = factor.solve(loads[free])
    return drops


def read_tsv(path):
    power = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path}: not an instance power table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line}")
    return power


def read_instance_json(path):
    try:
        entries = json.loads(pathlib.Path(path).read_text().replace("\\[", "[").replace("\\]", "]"))
        return {entry["name"].replace("\\", ""): float(entry["total"]) for entry in entries}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"unread report {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, type=pathlib.Path)
    parser.add_argument("--lane-def", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources", required=True, type=pathlib.Path, help="sign-off's [power] sources table")
    parser.add_argument("--top-power", required=True, type=pathlib.Path, help="sign-off's instance power of the top")
    parser.add_argument("--lane-power", required=True, type=pathlib.Path, help="sign-off's instance power of the lane")
    parser.add_argument("--lane-workload", required=True, type=pathlib.Path,
                        help="folder of the lanes' instance power under the top's workload (LANE/instances.json)")
    parser.add_argument("--lane-master", default="rsc_lane")
    parser.add_argument("--limits", nargs="+", required=True, type=pathlib.Path,
                        help="limits files whose [power] macro_mw give each memory's power")
    parser.add_argument("--volts", type=float, default=0.70)
    parser.add_argument("--top-budget", type=float, default=2.0, help="percent of the supply at peak")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--pad-um", type=float, default=16.0, help="bump pad size")
    parser.add_argument("--judge", choices=("specification", "signoff"), default="specification")
    parser.add_argument("--grid-def", type=pathlib.Path, help="take the top's supply wires from this DEF")
    parser.add_argument("--picture", type=pathlib.Path, help="PNG of both rails' drop on the specification's basis")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    started = time.time()
    args.out.mkdir(parents=True, exist_ok=True)

    # The specification's memory power, as the limits give it
    memory_mw = {}
    for path in args.limits:
        try:
            table = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"unread limits {path}: {error}")
        memory_mw.update({master: float(value) for master, value in table.items()})
    if not memory_mw:
        fail("no [power] macro_mw in the limits")
    sizes, pins = read_lef(args.lef)
    top = read_def(args.top_def)
    if args.grid_def:
        grid = read_def(args.grid_def)
        if grid["die"] != top["die"] or grid["units"] != top["units"]:
            fail(f"{args.grid_def} is not the outline of {args.top_def}")
        for key in ("vias", "wires", "via_uses"):
            top[key] = grid[key]
    lane = read_def(args.lane_def)
    units = top["units"]
    if lane["units"] != units:
        fail("the two DEFs have different units")
    lane_width, lane_height = lane["die"]

    # Power of each instance on both bases, in watts
    top_power = read_tsv(args.top_power)
    lane_own = read_tsv(args.lane_power)
    lanes = [(name, x, y, orient) for name, master, x, y, orient in top["components"] if master == args.lane_master]
    if not lanes:
        fail(f"no {args.lane_master} instance in {args.top_def}")
    workload = {name: read_instance_json(args.lane_workload / name / "instances.json") for name, *_ in lanes}

    rail_of = {net: Rail(net) for net in NETS}
    identity = lambda u, v: (u, v)
    load_design(top, identity, rail_of, "top")
    cells = []   # name, owner, master, box, orientation, placement, x, y, specification W, sign-off W

    def add_cells(components, place, owner, own_power, spec_power):
        for name, master, x, y, orient in components:
            if master == args.lane_master:
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = (round(value * units) for value in sizes[master])
            a, b = place(x, y), place(x + width, y + height)
            if name not in own_power:
                fail(f"{owner} {name} has no power in sign-off's table")
            signoff_watts = own_power[name]
            if master in memory_mw:
                spec_watts = memory_mw[master] / 1e3
                signoff_watts += memory_mw[master] / 1e3
                cells.append((name, owner, master, (a, b), orient, place, x, y, spec_watts, signoff_watts))
                continue
            if signoff_watts == 0 and spec_power.get(name, 0) == 0:
                continue
            if name not in spec_power:
                fail(f"{owner} {name} has no power under the top's workload")
            cells.append((name, owner, master, (a, b), orient, place, x, y, spec_power[name], signoff_watts))

    add_cells(top["components"], identity, "top", top_power, top_power)
    for name, x, y, orient in lanes:
        place = placer(x, y, orient, lane_width, lane_height)
        load_design(lane, place, rail_of, name)
        add_cells(lane["components"], place, name, lane_own, workload[name])

    # Macro pin shapes join the rails before the nodes are made
    pin_wires = {net: {} for net in NETS}
    for name, owner, master, box, orient, place, x, y, *_ in cells:
        if master not in memory_mw:
            continue
        width, height = (round(value * units) for value in sizes[master])
        local = placer(x, y, orient, width, height)
        for net in NETS:
            shapes = pins[master].get(net)
            if not shapes:
                fail(f"{master} has no {net} pin in its LEF")
            first = len(rail_of[net].wires)
            for layer, x0, y0, x1, y1 in shapes:
                a = place(*local(round(x0 * units), round(y0 * units)))
                b = place(*local(round(x1 * units), round(y1 * units)))
                rail_of[net].add_box(layer, *a, *b, owner)
            pin_wires[net][(owner, name)] = list(range(first, len(rail_of[net].wires)))

    sources = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
    report = {"run": {}, "rails": {}}
    bases = ("specification", "signoff")
    totals = collections.defaultdict(float)
    for cell in cells:
        kind = "memory" if cell[2] in memory_mw else "logic"
        part = "top" if cell[1] == "top" else "lanes"
        totals[("specification", part, kind)] += cell[8]
        totals[("signoff", part, kind)] += cell[9]
    for basis in bases:
        report["run"][f"{basis}_mw"] = {f"{part} {kind}": round(1e3 * totals[(basis, part, kind)], 3)
                                        for part in ("top", "lanes") for kind in ("logic", "memory")}
        report["run"][f"{basis}_mw"]["total"] = round(1e3 * sum(value for key, value in totals.items() if key[0] == basis), 3)

    verdict_failures = []
    picture_maps = []
    for net in NETS:
        rail = rail_of[net]
        network = Network(rail, units, tolerance=2)

        # Feed points, at sign-off's source points on M9
        fixed = set()
        for entry in sources.get(net, []):
            layer, x, y = metal(entry[0]), round(entry[1] * units), round(entry[2] * units)
            node, wires = network.node_on(layer, x, y, "top")
            if not wires:
                fail(f"{net}: the source at ({entry[1]}, {entry[2]}) is on no {entry[0]} wire")
            fixed.add(node)
        if not fixed:
            fail(f"{net}: no sources in {args.sources}")
        network.build()

        # Loads: cells at their rail, memories over their pins
        sinks = []
        for cell in cells:
            name, owner, master, (a, b), *_ , spec_watts, signoff_watts = cell
            if master in memory_mw:
                shares = network.pin_nodes(pin_wires[net][(owner, name)])
                if not shares:
                    fail(f"{net}: {owner} {name} has no grid on its pins")
            else:
                x_low, x_high = sorted((a[0], b[0]))
                y_low, y_high = sorted((a[1], b[1]))
                shares = network.sink_nodes(1, (x_low + x_high) // 2, None, y_low, y_high)
                if shares is None:
                    fail(f"{net}: {owner} {name} ({master}) at ({x_low / units:.3f}, {y_low / units:.3f}) sits on no rail")
            sinks.append((cell, shares))
        count = len(network.node_layer)
        loads = numpy.zeros((count, 2))
        for cell, shares in sinks:
            for node, share in shares:
                loads[node, 0] += share * cell[8] / args.volts
                loads[node, 1] += share * cell[9] / args.volts
        # Sign-off's model beside it: each lane one node, tied to its pins through 1 mOhm
        landing_nodes = collections.defaultdict(set)
        for bottom, x, y, cuts, span_x, span_y, owner in rail.vias:
            if owner == "top" and bottom == 6:
                node, _ = network.node_on(6, x, y, owner)
                if network.node_owner[node] != "top":
                    landing_nodes[network.node_owner[node]].add(node)
        top_nodes = numpy.array(network.node_owner, dtype=object) == "top"
        lump_edges = [edge for edge in network.edges if edge[3] == "top"]
        lump_loads = numpy.zeros((count + len(lanes), 2))
        lump_loads[:count][top_nodes] = loads[top_nodes]
        for slot, (name, *_) in enumerate(lanes):
            if not landing_nodes[name]:
                fail(f"{net}: no top via lands on {name}'s pins")
            for node in landing_nodes[name]:
                lump_edges.append((count + slot, node, 1e3, "top"))
            lump_loads[count + slot] = loads[numpy.array(network.node_owner, dtype=object) == name].sum(axis=0)
        lumped = solve(count + len(lanes), lump_edges, fixed, lump_loads)
        drops = solve(count, network.edges, fixed, loads)

        # Each lane alone, fed at the points where the top's vias land on its pins
        owners = numpy.array(network.node_owner, dtype=object)
        layers = numpy.array(network.node_layer)
        landing = collections.defaultdict(set)
        for bottom, x, y, cuts, span_x, span_y, owner in rail.vias:
            if owner == "top" and bottom == 6:
                node, wires = network.node_on(6, x, y, owner)
                lane_owner = network.node_owner[node]
                if lane_owner != "top":
                    landing[lane_owner].add(node)
        own_drops = numpy.zeros_like(drops)
        for name, *_ in lanes:
            if not landing[name]:
                fail(f"{net}: no top via lands on {name}'s pins")
            members = numpy.flatnonzero(owners == name)
            local = {node: slot for slot, node in enumerate(members)}
            edges = [(local[a], local[b], g, owner) for a, b, g, owner in network.edges
                     if owner == name and a in local and b in local]
            part = solve(len(members), edges, {local[node] for node in landing[name]}, loads[members])
            own_drops[members] = part

        rails = layers <= 6
        picture_maps.append((numpy.array(network.node_xy, dtype=float)[rails], 100.0 * drops[rails, 0] / args.volts))
        numpy.savez_compressed(args.out / f"{net}.npz", xy=numpy.array(network.node_xy), layer=layers,
                               top=owners == "top", drops=drops, own=own_drops, fixed=numpy.array(sorted(fixed)))

        # Figures of each basis
        rail_report = {}
        for column, basis in enumerate(bases):
            def cell_drop(shares, values=drops[:, column]):
                return sum(share * values[node] for node, share in shares)
            worst = {"top cell": (0.0, None), "lane cell": (0.0, None), "lane own": (0.0, None)}
            for cell, shares in sinks:
                drop = cell_drop(shares)
                key = "top cell" if cell[1] == "top" else "lane cell"
                if drop > worst[key][0]:
                    worst[key] = (drop, cell, shares)
                if cell[1] != "top":
                    own = cell_drop(shares, own_drops[:, column])
                    if own > worst["lane own"][0]:
                        worst["lane own"] = (own, cell, shares)
            pin_nodes = numpy.array(sorted(set().union(*landing.values())))
            pin_worst = pin_nodes[numpy.argmax(drops[pin_nodes, column])]
            top_part = max(worst["top cell"][0], drops[pin_worst, column])
            flat = max(worst["top cell"][0], worst["lane cell"][0])
            percent = lambda volts: 100.0 * volts / args.volts
            lumped_top = max(cell_drop(shares, lumped[:count, column]) for cell, shares in sinks if cell[1] == "top")
            lumped_worst = max(lumped_top, lumped[count:, column].max())
            figures = {
                "lumped_pct": percent(lumped_worst),
                "lumped_lanes_pct": [round(percent(value), 3) for value in lumped[count:, column]],
                "top_part_pct": percent(top_part),
                "lane_pin_pct": percent(drops[pin_worst, column]),
                "lane_pin_at_um": [round(value / units, 3) for value in network.node_xy[pin_worst]],
                "top_cell_pct": percent(worst["top cell"][0]),
                "lane_own_pct": percent(worst["lane own"][0]),
                "flat_pct": percent(flat),
                "sum_scaled_pct": args.scale * percent(top_part + worst["lane own"][0]),
                "flat_scaled_pct": args.scale * percent(flat),
            }
            for key in ("top cell", "lane cell", "lane own"):
                if worst[key][1] is not None:
                    cell = worst[key][1]
                    (a, b) = cell[3]
                    figures[key.replace(" ", "_") + "_at"] = {
                        "instance": f"{cell[1]}/{cell[0]}" if cell[1] != "top" else cell[0], "master": cell[2],
                        "um": [round(min(a[0], b[0]) / units, 3), round(min(a[1], b[1]) / units, 3)]}

            # The worst lane cell's drop along its current's path, by the nearest node of each layer
            if worst["lane cell"][1] is not None:
                figures["path"] = path_split(network, drops[:, column], worst["lane cell"], fixed, landing, units,
                                             args.volts, args.pad_um)
            rail_report[basis] = figures
            if basis == args.judge:
                if figures["top_part_pct"] > args.top_budget:
                    verdict_failures.append(f"{net} top part {figures['top_part_pct']:.2f}% over {args.top_budget}% at peak ({basis})")
                if figures["sum_scaled_pct"] > args.limit:
                    verdict_failures.append(f"{net} top and lane {figures['sum_scaled_pct']:.2f}% over {args.limit}% at {args.scale} x peak ({basis})")
                if figures["flat_scaled_pct"] > args.limit:
                    verdict_failures.append(f"{net} bump to cell {figures['flat_scaled_pct']:.2f}% over {args.limit}% at {args.scale} x peak ({basis})")
        rail_report["nodes"] = count
        rail_report["sources"] = len(fixed)
        report["rails"][net] = rail_report

    if args.picture:
        drop_picture(args.picture, picture_maps, top["die"], units, args.top_budget)
    report["run"]["seconds"] = round(time.time() - started, 1)
    report["run"]["judged"] = args.judge
    (args.out / "flat_ir.json").write_text(json.dumps(report, indent=1) + "\n")
    lines = summary(report, args)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict_failures:
        print("FLAT IR FAIL " + "; ".join(verdict_failures))
        sys.exit(1)
    print(f"FLAT IR PASS top part within {args.top_budget}% at peak, top and lane within {args.limit}% at "
          f"{args.scale} x peak on both rails ({args.judge} basis)")


def path_split(network, drops, worst, fixed, landing, units, volts, pad_um):
    """The worst lane cell's drop in parts along its current's path, by the nearest node of each level"""
    drop, cell, shares = worst
    (a, b) = cell[3]
    x, y = (a[0] + b[0]) / 2, (a[1] + b[1]) / 2
    xy = numpy.array(network.node_xy, dtype=float)
    layers = numpy.array(network.node_layer)
    owners = numpy.array(network.node_owner, dtype=object)
    distance = numpy.hypot(xy[:, 0] - x, xy[:, 1] - y)

    def nearest(mask):
        candidates = numpy.flatnonzero(mask)
        if not len(candidates):
            fail(f"no node for the path of {cell[1]} {cell[0]}")
        return candidates[numpy.argmin(distance[candidates])]

    # The pad whose feed points lie nearest, and the M8 under it
    feeds = numpy.array(sorted(fixed))
    feed = feeds[numpy.argmin(distance[feeds])]
    same_pad = feeds[numpy.hypot(xy[feeds, 0] - xy[feed, 0], xy[feeds, 1] - xy[feed, 1]) <= pad_um * units]
    centre = xy[same_pad].mean(axis=0)
    under_pad = numpy.flatnonzero((layers == 8) & (numpy.abs(xy[:, 0] - centre[0]) <= pad_um / 2 * units)
                                  & (numpy.abs(xy[:, 1] - centre[1]) <= pad_um / 2 * units))
    if not len(under_pad):
        fail(f"no M8 under the pad at ({centre[0] / units:.1f}, {centre[1] / units:.1f})")
    lands = numpy.array(sorted(landing[cell[1]]))
    land = lands[numpy.argmin(distance[lands])]
    levels = [("bump, M9 and vias to M8 under the pad", drops[under_pad].mean(), centre),
              ("M8 and M9 along the strip", drops[nearest((layers == 8) & (owners == "top"))], None),
              ("M7 and vias to the lane's pin", drops[land], xy[land]),
              ("lane's M6 pin along its length", drops[nearest((layers == 6) & (owners == cell[1]))], None),
              ("lane's grid to the cell", drop, (x, y))]
    split = []
    previous = 0.0
    for label, value, where in levels:
        split.append({"part": label, "pct": round(100.0 * (value - previous) / volts, 3),
                      "at_um": None if where is None else [round(float(value_xy) / units, 3) for value_xy in where]})
        previous = value
    return split


def drop_picture(path, maps, die, units, full_scale):
    """Both rails' drop over M1 to M6, 2 px a micron, on a scale from blue (none) to red (full_scale) and white above"""
    width = int(die[0] / units * 2) + 1
    height = int(die[1] / units * 2) + 1
    rows = []
    for xy, drop in maps:
        image = numpy.full((height, width), -1.0)
        column = numpy.clip((xy[:, 0] / units * 2).astype(int), 0, width - 1)
        row = numpy.clip(height - 1 - (xy[:, 1] / units * 2).astype(int), 0, height - 1)
        numpy.maximum.at(image, (row, column), drop)
        # Pixels between the straps take their neighbours' worst
        for _ in range(4):
            empty = image < 0
            if not empty.any():
                break
            padded = numpy.pad(image, 1, constant_values=-1.0)
            around = numpy.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
            image[empty] = around[empty]
        level = numpy.clip(image / full_scale, 0.0, 1.0)
        rgb = numpy.stack([255 * level, 255 * (1 - numpy.abs(2 * level - 1)), 255 * (1 - level)], axis=2)
        rgb[image < 0] = 0
        rgb[image > full_scale] = 255
        rows.append(rgb)
        rows.append(numpy.full((4, width, 3), 255.0))
    pixels = numpy.concatenate(rows[:-1]).astype(numpy.uint8)
    raw = b"".join(b"\x00" + line.tobytes() for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def summary(report, args):
    lines = [f"# flat IR of the top with its lanes, {args.volts} V, budgets {args.top_budget}% (top part, peak) and "
             f"{args.limit}% ({args.scale} x peak)"]
    for basis in ("specification", "signoff"):
        power = report["run"][f"{basis}_mw"]
        lines.append(f"{basis} basis, mW: " + ", ".join(f"{key} {value:.1f}" for key, value in power.items()))
    lines.append(f"{'rail':4} {'basis':13} {'lumped':>7} {'top part':>9} {'lane pin':>9} {'top cell':>9} {'lane own':>9} "
                 f"{'flat':>7} {'sum x':>7} {'flat x':>7}")
    for net in NETS:
        for basis in ("specification", "signoff"):
            figures = report["rails"][net][basis]
            lines.append(f"{net:4} {basis:13} {figures['lumped_pct']:6.2f}% {figures['top_part_pct']:8.2f}% {figures['lane_pin_pct']:8.2f}% "
                         f"{figures['top_cell_pct']:8.2f}% {figures['lane_own_pct']:8.2f}% {figures['flat_pct']:6.2f}% "
                         f"{figures['sum_scaled_pct']:6.2f}% {figures['flat_scaled_pct']:6.2f}%")
    for net in NETS:
        for basis in ("specification", "signoff"):
            figures = report["rails"][net][basis]
            where = figures.get("lane_cell_at", {})
            parts = "; ".join(f"{step['part']} {step['pct']:.2f}%" for step in figures.get("path", []))
            lines.append(f"{net} {basis} worst lane cell {where.get('instance')} at {where.get('um')}: {parts}")
    lines.append(f"took {report['run']['seconds']} s")
    return lines


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
