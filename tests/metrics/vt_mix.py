#!/usr/bin/env python3
# Share of cells by Vt flavour in a flat netlist: vt_mix.py NETLIST.v
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
MAX_SLVT_PERCENT = 35.0

if len(sys.argv) != 2:
    sys.exit("usage: vt_mix.py NETLIST.v")
netlist = Path(sys.argv[1])
if not netlist.is_file():
    print(f"VT FAIL {netlist} not found")
    sys.exit(1)

# Instances are "CELL NAME (" at the start of a statement, names escaped or plain
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
flavours = Counter()
physical = 0
others = Counter()
modules = 0
for line in netlist.read_text().splitlines():
    match = instance.match(line)
    if not match or match.group(1) in KEYWORDS:
        modules += line.lstrip().startswith("module ")
        continue
    cell = match.group(1)
    vt = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if PHYSICAL.match(cell):
        physical += 1
    elif vt:
        flavours[FLAVOURS[vt.group(1)]] += 1
    else:
        others[cell] += 1

# A netlist of several modules would count each module once, not per copy.
if modules != 1:
    print(f"VT FAIL {netlist} holds {modules} modules, not one flat level")
    sys.exit(1)
total = sum(flavours.values())
if total == 0:
    print(f"VT FAIL {netlist} has no kit cells")
    sys.exit(1)

print(f"{'flavour':8} {'cells':>8} {'share':>7}")
for flavour in FLAVOURS.values():
    print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f}%")
print(f"{'total':8} {total:8d}")
print(f"left out: {physical} taps and fillers, {sum(others.values())} macros and blocks "
      f"({', '.join(sorted(others)) or 'none'})")
slvt = 100.0 * flavours["SLVT"] / total
if slvt > MAX_SLVT_PERCENT:
    print(f"VT FAIL {netlist}: SLVT is {slvt:.1f}% of cells, above {MAX_SLVT_PERCENT:.0f}%")
    sys.exit(1)
print(f"VT PASS {netlist}: SLVT is {slvt:.1f}% of cells, at most {MAX_SLVT_PERCENT:.0f}%")
