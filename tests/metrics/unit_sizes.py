#!/usr/bin/env python3
# Cells, flops and area of each unit of a flat synthesized level
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
INDEX = re.compile(r"\[\d+\]")
FIGURES = ("cells", "flops", "area", "macros", "macro_area")

parser = argparse.ArgumentParser(
    description="Cells, flops and area by unit. A unit is an instance named u_*, and every cell "
    "name must begin with the path of its unit, as the flow's synthesis writes them.")
parser.add_argument("netlist", type=Path)
parser.add_argument("--lib", type=Path, action="append", default=[], required=True,
                    help="Liberty file of the cells and macros, plain or gzipped (repeat)")
parser.add_argument("--blackbox", action="append", default=[],
                    help="a module that stays an instance, such as a hardened block (repeat)")
parser.add_argument("--depth", type=int, default=1, help="levels of units to list (default 1)")
parser.add_argument("--min-cells", type=int, default=50,
                    help="a unit below the first level with fewer cells counts with its parent")
parser.add_argument("--merge-indexes", action="store_true",
                    help="add up the copies of a generate loop, as g_lane[*].u_queue")
parser.add_argument("--rst", action="store_true", help="print a list-table")
args = parser.parse_args()


def fail(message):
    print(f"UNIT SIZES FAIL {message}")
    sys.exit(1)


def empty():
    return dict.fromkeys(FIGURES, 0)


# Area and kind of every library cell
areas = {}
flops = set()
macros = set()
for lib in args.lib:
    if not lib.is_file():
        fail(f"{lib} not found")
    opener = gzip.open if lib.suffix == ".gz" else open
    with opener(lib, "rt") as handle:
        text = handle.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split(")", 1)[0].strip().strip('"')
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", chunk)
        if not area:
            fail(f"{lib}: cell {name} has no area")
        areas[name] = float(area.group(1))
        if re.search(r"\b(ff|latch)\s*\(", chunk):
            flops.add(name)
        if re.search(r"\bis_macro_cell\s*:\s*true", chunk) or "_ASAP7_" not in name:
            macros.add(name)
if not areas:
    fail("no cells in the Liberty files")


# Unit of a cell: its name up to the last u_ scope, cut to the depth
def unit_of(name):
    scopes = name.lstrip("\\").split(".")[:-1]
    last = max((i for i, scope in enumerate(scopes) if scope.startswith("u_")), default=-1)
    kept, units = [], 0
    for scope in scopes[:last + 1]:
        if scope.startswith("u_"):
            if units == args.depth:
                break
            units += 1
        kept.append(scope)
    while kept and not kept[-1].startswith("u_"):
        kept.pop()
    return tuple(kept)


def parent_of(unit):
    parent = unit[:-1]
    while parent and not parent[-1].startswith("u_"):
        parent = parent[:-1]
    return parent


def depth_of(unit):
    return sum(scope.startswith("u_") for scope in unit)


# Cells of the netlist
if not args.netlist.is_file():
    fail(f"{args.netlist} not found")
own = defaultdict(empty)
blocks = defaultdict(int)
modules = 0
for line in args.netlist.read_text().splitlines():
    match = INSTANCE.match(line)
    if not match or match.group(1) in KEYWORDS:
        modules += line.lstrip().startswith("module ")
        continue
    cell, name = match.groups()
    if cell in args.blackbox:
        blocks[cell] += 1
        continue
    if cell not in areas:
        fail(f"{args.netlist}: {cell} is neither in the Liberty files nor a black box")
    row = own[unit_of(name)]
    if cell in macros:
        row["macros"] += 1
        row["macro_area"] += areas[cell]
    else:
        row["cells"] += 1
        row["area"] += areas[cell]
        row["flops"] += cell in flops

if modules != 1:
    fail(f"{args.netlist} holds {modules} modules, not one flat level")
if not own:
    fail(f"{args.netlist} has no library cells")
for block in args.blackbox:
    if not blocks[block]:
        fail(f"{args.netlist} has no instance of the black box {block}")

# Small units below the first level count with their parent, the deepest first
small = True
while small:
    small = [unit for unit in own if depth_of(unit) > 1 and own[unit]["cells"] < args.min_cells]
    for unit in sorted(small, key=len, reverse=True)[:1]:
        for key, value in own.pop(unit).items():
            own[parent_of(unit)][key] += value

# Each unit with the units below it, copies of a loop added up when asked
totals = defaultdict(empty)
for unit, row in own.items():
    chain = [unit]
    while chain[-1]:
        chain.append(parent_of(chain[-1]))
    for prefix in chain:
        for key, value in row.items():
            totals[prefix][key] += value

rows = {}
for unit, row in totals.items():
    if not unit:
        continue
    label = ".".join(unit)
    if args.merge_indexes:
        label = INDEX.sub("[*]", label)
    merged = rows.setdefault(label, {"copies": 0, "depth": depth_of(unit), **empty()})
    merged["copies"] += 1
    for key, value in row.items():
        merged[key] += value

level = totals[()]
table = [("level's own logic", None, 0, own.get((), empty()))]
for label in sorted(rows, key=lambda text: re.sub(r"\d+", lambda m: m.group().zfill(4), text)):
    row = rows[label]
    table.append((label, row["copies"], row["depth"], row))
table.append(("total", None, 0, level))

# Output
if args.rst:
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - unit\n     - cells\n     - flops\n     - area (um2)\n     - macros")
    for label, copies, depth, row in table:
        name = label if copies is None else f"``{label}``"
        if copies and copies > 1:
            name += f" (x{copies})"
        print(f"   * - {name}\n     - {row['cells']:,}\n     - {row['flops']:,}\n"
              f"     - {row['area']:,.0f}\n     -{' ' + str(row['macros']) if row['macros'] else ''}")
else:
    print(f"{'unit':56} {'cells':>7} {'flops':>7} {'area um2':>10} {'macros':>6}")
    for label, copies, depth, row in table:
        name = "  " * max(depth - 1, 0) + label + (f" (x{copies})" if copies and copies > 1 else "")
        print(f"{name:56} {row['cells']:7d} {row['flops']:7d} {row['area']:10.1f} "
              f"{row['macros'] or '':>6}")
    print(f"macro area {level['macro_area']:.1f} um2, black boxes: "
          f"{', '.join(f'{count} {cell}' for cell, count in sorted(blocks.items())) or 'none'}")
