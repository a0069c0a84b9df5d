# Utilization of a placed DEF: openroad -no_init -no_splash -exit -python tests/metrics/utilization.py DEF MIN MAX [LEF...]
import os
import sys
from collections import defaultdict

from openroad import Design, Tech


def fail(message):
    print(f"UTILIZATION FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: utilization.py DEF MIN_PERCENT MAX_PERCENT [LEF...]")
def_file = sys.argv[1]
low = float(sys.argv[2])
high = float(sys.argv[3])
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x128.lef")] + sys.argv[4:]
for path in lefs + [def_file]:
    if not os.path.isfile(path):
        fail(f"{path} not found")

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
if block is None or not block.getInsts():
    fail(f"{def_file} holds no placed instances")

# Sign-off counts cells, taps and macros over the core, which a DEF reader
# takes as the bounding box of the rows. Fill is not counted. Cells that
# repair added carry the source TIMING, so the figure without them is the
# utilization at the start of placement, which the limits apply to.
microns = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / microns**2
if core_area <= 0:
    fail(f"{def_file} has no rows")
areas = defaultdict(float)
counts = defaultdict(int)
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind == "CORE_SPACER":
        continue
    group = {"BLOCK": "macros", "CORE_WELLTAP": "taps"}.get(kind, "cells")
    if inst.getSourceType() == "TIMING":
        group = "repair"
    areas[group] += master.getWidth() * master.getHeight() / microns**2
    counts[group] += 1

print(f"{'':8} {'count':>7} {'um2':>10} {'share':>7}")
for group in ("cells", "taps", "macros", "repair"):
    print(f"{group:8} {counts[group]:7d} {areas[group]:10.1f} {100.0 * areas[group] / core_area:6.1f}%")
print(f"{'core':8} {'':7} {core_area:10.1f}")
start = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
total = start + 100.0 * areas["repair"] / core_area
figures = f"{start:.1f}% at the start of placement, {total:.1f}% with repair"
if not low <= start <= high:
    fail(f"{def_file}: {figures}, outside {low:g}% to {high:g}% at the start")
print(f"UTILIZATION PASS {def_file}: {figures}, within {low:g}% to {high:g}% at the start")
