#!/usr/bin/env python3
# Checks that a stream holds the layout of every cell it places, hardened blocks included
import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"GDS FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    return layout


# Distinct shapes on each layer and placements of each child, for a cell and
# every cell under it, with a count of shapes that repeat one already there
def fingerprints(layout, top):
    layers = {index: str(layout.get_info(index)) for index in layout.layer_indexes()}
    found = {}
    repeated = 0
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes = set()
        count = 0
        for layer, name in layers.items():
            for shape in cell.shapes(layer).each():
                shapes.add((name, str(shape.text if shape.is_text() else shape.polygon)))
                count += 1
        repeated += count - len(shapes)
        children = Counter()
        for instance in cell.each_inst():
            children[layout.cell(instance.cell_index).name] += instance.size()
        found[cell.name] = (frozenset(shapes), tuple(sorted(children.items())), str(cell.bbox()))
    return found, repeated


parser = argparse.ArgumentParser(description="Fails on an empty or missing cell in a stream, and on a block that differs from its own stream")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="the stream's one top cell")
parser.add_argument("--empty", default="fake.*", help="cells that ship without a layout, as a regular expression")
parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS", help="a hardened block and its own stream")
args = parser.parse_args()

layout = read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds}: top cells {tops}, not {args.top}")
top = layout.cell(args.top)

# A cell that is only referenced reads as a ghost cell, with nothing in it.
allowed = re.compile(args.empty)
hollow = [cell.name for cell in layout.each_cell()
          if (cell.is_ghost_cell() or cell.is_empty()) and not allowed.fullmatch(cell.name)]
if hollow:
    fail(f"{args.gds}: {len(hollow)} cells without layout: {' '.join(sorted(hollow)[:10])}")

for block in args.block:
    name, _, path = block.partition("=")
    cell = layout.cell(name)
    if cell is None or cell.cell_index() not in top.called_cells():
        fail(f"{args.gds}: {args.top} places no {name}")
    placed = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    own_layout = read(path)
    if own_layout.cell(name) is None:
        fail(f"{path}: no cell {name}")
    inside, repeated = fingerprints(layout, cell)
    own, _ = fingerprints(own_layout, own_layout.cell(name))
    differ = sorted(child for child in own.keys() | inside.keys() if inside.get(child) != own.get(child))
    if differ:
        fail(f"{args.gds}: {len(differ)} cells under {name} differ from {path}: {' '.join(differ[:10])}")
    shapes = sum(len(shapes) for shapes, _, _ in own.values())
    print(f"{name}: {placed} placed, {len(own)} cells and {shapes} distinct shapes as in {path}")
    # The kit's own streams repeat a few shapes in some cells (FAx1 among
    # them), and a merge that read a kit cell twice would repeat them all.
    if repeated:
        print(f"note: {repeated} shapes under {name} repeat an identical shape of their cell")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty())
print(f"GDS PASS {args.gds}: {args.top}, {layout.cells()} cells, empty by design: {' '.join(empty) or 'none'}")
