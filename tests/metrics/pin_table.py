#!/usr/bin/env python3
# Pins of a placed DEF by bus and edge, with layers, pitch and span, and the supply pins
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("south", "north", "west", "east")
BIT = re.compile(r"^(.+)\[(\d+)\]$")

parser = argparse.ArgumentParser(
    description="Signal pins grouped by bus, edge and stretch of the edge, and supply pins by strap. "
    "One-bit ports on one edge are grouped by the text before their first underscore, "
    "after dropping a final _n.")
parser.add_argument("def_file", type=Path)
parser.add_argument("--gap", type=float, default=5.0,
                    help="a bus splits into two rows at a gap wider than this (um) between its pins, "
                    "where the bits on each side form one range of at least --least-bits (default 5)")
parser.add_argument("--least-bits", type=int, default=8, help="least bits in a split part of a bus (default 8)")
parser.add_argument("--rst", action="store_true", help="print reStructuredText simple tables")
parser.add_argument("--source", default=None,
                    help="build or run named in the generated-by line (default: the DEF path)")
args = parser.parse_args()


def fail(message):
    print(f"PIN TABLE FAIL {message}")
    sys.exit(1)


if not args.def_file.is_file():
    fail(f"{args.def_file} not found")
text = args.def_file.read_text()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units and die and design and section):
    fail(f"{args.def_file} lacks UNITS, DESIGN, a rectangular DIEAREA or a PINS section")
scale = int(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())

# Pin statements
pins = []
for statement in section.group(2).split(";"):
    statement = " ".join(statement.split())
    if not statement:
        continue
    name = re.match(r"^- (\S+) \+ NET \S+", statement)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    if not (name and place and shapes):
        fail(f"cannot read pin statement: {statement[:100]}")
    if place.group(4) != "N":
        fail(f"pin {name.group(1)} has orientation {place.group(4)}, only N is read")
    x, y = int(place.group(2)), int(place.group(3))
    boxes = [(layer, x + int(a), y + int(b), x + int(c), y + int(d)) for layer, a, b, c, d in shapes]
    pins.append({"name": name.group(1), "use": use.group(1) if use else "SIGNAL", "boxes": boxes})
if len(pins) != int(section.group(1)):
    fail(f"PINS says {section.group(1)} pins, {len(pins)} read")


def microns(value):
    return value / scale


# Signal pins by edge
signals = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    layer, x0, y0, x1, y1 = pin["boxes"][0]
    distance = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
    edge = min(distance, key=distance.get)
    if distance[edge] != 0:
        fail(f"pin {pin['name']} does not touch the die edge")
    along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    bit = BIT.match(pin["name"])
    if bit:
        key, index = bit.group(1), int(bit.group(2))
    else:
        stem = pin["name"].removesuffix("_n")
        key, index = (stem.split("_")[0] + "_*" if "_" in stem else "*"), None
    signals.append({"name": pin["name"], "key": key, "index": index, "bus": bit is not None,
                    "edge": edge, "layer": layer, "along": microns(along)})
if not signals:
    fail(f"{args.def_file} has no signal pins")


def contiguous(indexes):
    return not indexes or max(indexes) - min(indexes) + 1 == len(set(indexes))


# A bus splits at its widest gap where the bits on either side form a range of their own, so
# that the halves of a beat placed apart make two rows while interleaved buses stay one.
def split(members):
    if not members[0]["bus"]:
        parts, current = [], [members[0]]
        for signal in members[1:]:
            if signal["along"] - current[-1]["along"] > args.gap:
                parts.append(current)
                current = []
            current.append(signal)
        return parts + [current]
    gaps = sorted(range(1, len(members)), key=lambda at: members[at - 1]["along"] - members[at]["along"])
    for at in gaps:
        if members[at]["along"] - members[at - 1]["along"] <= args.gap:
            break
        before = [member["index"] for member in members[:at]]
        after = [member["index"] for member in members[at:]]
        if min(len(before), len(after)) >= args.least_bits and contiguous(before) and contiguous(after):
            return split(members[:at]) + split(members[at:])
    return [members]


groups = defaultdict(list)
for signal in signals:
    groups[(signal["edge"], signal["key"], signal["bus"])].append(signal)
rows = []
for (edge, key, bus), members in groups.items():
    members.sort(key=lambda signal: signal["along"])
    rows.extend((edge, key, bus, part) for part in split(members))


def label(key, bus, members):
    if not bus:
        return ", ".join(sorted(member["name"] for member in members))
    indexes = sorted(member["index"] for member in members)
    if contiguous(indexes):
        return f"{key}[{indexes[-1]}:{indexes[0]}]" if len(indexes) > 1 else f"{key}[{indexes[0]}]"
    return f"{key}[...] ({len(indexes)} bits from {indexes[0]} to {indexes[-1]})"


def least_pitch(members):
    by_layer = defaultdict(list)
    for member in members:
        by_layer[member["layer"]].append(member["along"])
    parts = []
    for layer in sorted(by_layer):
        places = sorted(by_layer[layer])
        steps = [b - a for a, b in zip(places, places[1:])]
        parts.append(f"{layer} {min(steps):.3f}" if steps else f"{layer} one pin")
    return ", ".join(parts)


table = []
for edge, key, bus, members in sorted(rows, key=lambda row: (EDGES.index(row[0]), row[3][0]["along"])):
    layers = sorted({member["layer"] for member in members})
    table.append([edge, f"{members[0]['along']:.1f} to {members[-1]['along']:.1f}", str(len(members)),
                  ", ".join(layers), least_pitch(members), label(key, bus, members)])

# Supply pins by strap
supplies = []
for pin in pins:
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    straps = defaultdict(list)
    for layer, x0, y0, x1, y1 in pin["boxes"]:
        horizontal = (x1 - x0) >= (y1 - y0)
        centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
        straps[(layer, horizontal, centre)].append((x0, y0, x1, y1))
    for layer in sorted({strap[0] for strap in straps}):
        lines = sorted(strap for strap in straps if strap[0] == layer)
        centres = [microns(strap[2]) for strap in lines]
        widths = {microns(min(x1 - x0, y1 - y0)) for strap in lines for x0, y0, x1, y1 in straps[strap]}
        pieces = sum(len(straps[strap]) for strap in lines)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        supplies.append([pin["name"], layer, str(len(lines)), str(pieces),
                         ", ".join(f"{width:.3f}" for width in sorted(widths)),
                         ", ".join(f"{step:.2f}" for step in steps) or "-",
                         f"{centres[0]:.2f} to {centres[-1]:.2f}"])

SIGNAL_HEADER = ["edge", "span (um)", "count", "layers", "least pitch (um)", "pins"]
SUPPLY_HEADER = ["net", "layer", "straps", "shapes", "width (um)", "strap pitch (um)", "strap centres (um)"]


def literal(cell):
    names = []
    for name in cell.split(", "):
        head, _, rest = name.partition(" ")
        names.append(f"``{head}``" + (f" {rest}" if rest else ""))
    return names


# In a simple table only the last column may run on to the next lines, so the names of a
# group of one-bit ports go last and wrap there.
def wrap(names, width=56):
    lines = [names[0]]
    for name in names[1:]:
        if len(lines[-1]) + 2 + len(name) > width:
            lines[-1] += ","
            lines.append(name)
        else:
            lines[-1] += ", " + name
    return lines


def print_table(header, body, rst):
    lines = [header]
    for row in body:
        if rst and header is SIGNAL_HEADER:
            parts = wrap(literal(row[-1]))
            lines.append(row[:-1] + [parts[0]])
            lines.extend([""] * (len(row) - 1) + [part] for part in parts[1:])
        else:
            lines.append([literal(row[0])[0]] + row[1:] if rst else row)
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    if rst:
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, header, rule] + lines[1:] + [rule]
    for line in lines:
        print(line if isinstance(line, str) else "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())


source = args.source or str(args.def_file)
if args.rst:
    print(f".. generated by tests/metrics/pin_table.py --rst from {source}\n")
else:
    print(f"# {design.group(1)}, {len(signals)} signal pins, from {source}")
print_table(SIGNAL_HEADER, table, args.rst)
print()
if supplies:
    print_table(SUPPLY_HEADER, supplies, args.rst)
elif not args.rst:
    print("no supply pins")
