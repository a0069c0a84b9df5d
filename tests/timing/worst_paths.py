#!/usr/bin/env python3
# Worst paths of a timing report, as a table: worst_paths.py REPORT [COUNT] [--rst] [--ps]
# Sign-off's reports give times in ns; --ps reads a report in ps, such as
# those of the flat timing check (build/checks/flat/MODE/CORNER/worst_*.rpt).
import re
import sys
from pathlib import Path


def fail(message):
    print(f"PATHS FAIL {message}")
    sys.exit(1)


arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
rst = "--rst" in sys.argv
scale = 1 if "--ps" in sys.argv else 1000
unknown = [a for a in sys.argv[1:] if a.startswith("--") and a not in ("--rst", "--ps")]
if not arguments or unknown:
    fail("usage: worst_paths.py REPORT [COUNT] [--rst] [--ps]")
report = Path(arguments[0])
count = int(arguments[1]) if len(arguments) > 1 else 3
if not report.is_file():
    fail(f"{report} not found")

# A line of a path: optional fanout, cap, slew, then delay, time, edge and pin
row = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
paths = []
for block in report.read_text().split("Startpoint: ")[1:]:
    lines = block.splitlines()
    start = lines[0].split()[0]
    end = next((l.split()[1] for l in lines if l.startswith("Endpoint: ")), None)
    kind = next((l.split()[-1] for l in lines if l.startswith("Path Type: ")), None)
    slack = next((float(l.split()[0]) for l in lines if l.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
    if end is None or kind not in ("max", "min") or slack is None:
        fail(f"{report}: a path from {start} has no endpoint, type or slack")
    arrival_at = next(i for i, l in enumerate(lines) if l.strip().endswith("data arrival time"))
    end_instance = end.rsplit("/", 1)[0] if "/" in end else end
    launch_clock = capture_clock = None
    data = []
    edge = 0.0
    section = "launch"
    for index, line in enumerate(lines):
        text = line.strip()
        if text.endswith(("(rise edge)", "(fall edge)")):
            edge = float(text.split()[1])
            continue
        if index == arrival_at:
            section = "capture"
            continue
        if text.endswith("input external delay") and section == "launch":
            section = "data"
            continue
        match = row.match(line)
        if not match:
            continue
        time, pin, cell = float(match.group(2)), match.group(4), match.group(5)
        if section == "launch" and pin.startswith(start + "/"):
            launch_clock = time - edge
            section = "data"
        elif section == "data" and cell not in (None, "in", "out"):
            data.append((pin, cell, time))
        elif section == "capture" and capture_clock is None and pin.startswith(end_instance + "/"):
            capture_clock = time - edge
    units = []
    for pin, _, _ in data:
        instance = pin.rsplit("/", 1)[0]
        levels = instance.split(".")[:-1]
        if levels:
            unit = ".".join(levels[:2])
            if not units or units[-1] != unit:
                units.append(unit)
    depth = len([d for d in data if not d[1].startswith(("SDF", "DFF"))])
    paths.append(dict(start=start, end=end, kind=kind, slack=slack, depth=depth, units=units,
                      launch=launch_clock, capture=capture_clock))

if not paths:
    fail(f"{report} holds no path")
paths.sort(key=lambda p: p["slack"])
header = ("slack ps", "startpoint", "endpoint", "units crossed", "cells", "launch ps", "capture ps")
table = []
for path in paths[:count]:
    clocks = [f"{value * scale:.1f}" if value is not None else "port" for value in (path["launch"], path["capture"])]
    table.append((f"{path['slack'] * scale:+.1f}", path["start"], path["end"],
                  " > ".join(path["units"]) or "-", str(path["depth"]), *clocks))
if rst:
    print(".. list-table::\n   :header-rows: 1\n")
    for line in [header] + table:
        print("   * - " + "\n     - ".join(f"``{c}``" if i in (1, 2) else c for i, c in enumerate(line)))
else:
    for line in [header] + table:
        print(" | ".join(line))
print(f"PATHS PASS {report}: {len(table)} of {len(paths)} {paths[0]['kind']} paths")
