#!/usr/bin/env python3
"""Windows and markers of several draws of sign-off's drc check on one layout.

    drc_draws.py OUT_DIR [OUT_DIR ...]

Each OUT_DIR is the --out folder of a `signoff run ... --only drc --seed N`
run. The table gives each draw's windows, markers outside the stock classes
and stock markers by rule, then the windows that the draws cover together and
their share of the die. It judges nothing: sign-off's verdict stands for each
draw, and the script fails only on an input that it cannot read.
"""
import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# Vias V2 to V5 are clipped to a window and its margin, while some metal runs
# on across the die, so the smallest box of their shapes names the window.
WINDOW_LAYERS = ((25, 0), (35, 0), (45, 0), (55, 0))


def fail(message):
    print(f"DRC DRAWS FAIL {message}")
    sys.exit(1)


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in WINDOW_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        return None
    box = min(boxes, key=lambda box: box.area())
    return (round(box.center().x, 0), round(box.center().y, 0))


def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{folder}: no report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{folder}: the report has no drc check")
    drawn = total = None
    for note in check.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is None:
        fail(f"{folder}: no note on the windows drawn")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        fail(f"{folder}: no drc_violations figure")
    violations = figures["drc_violations"]["value"]
    failed_rules = sorted(item["name"] for item in check.get("items", []) if item.get("status") != "pass")
    # The stream carries the time it was written, so two builds of one
    # layout are told apart by it; the level's DEF names the layout.
    inputs = report.get("inputs", {})
    streams = tuple(sorted(digest for path, digest in inputs.items() if path.endswith("final.def")))
    if not streams:
        fail(f"{folder}: the report names no final DEF")

    markers_path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(markers_path):
        fail(f"{folder}: no drc/violations.txt")
    markers = collections.Counter()
    with open(markers_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{markers_path}:{number}: unread line")
            markers[fields[0]] += 1

    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(windows) != drawn:
        fail(f"{folder}: {len(windows)} window streams for {drawn} windows drawn")
    centres = set()
    for path in windows:
        centre = window_centre(path)
        if centre is None:
            fail(f"{path}: no via from V2 to V5 to place the window by")
        centres.add(centre)
    return {"stream": streams, "status": check.get("status"), "drawn": drawn,
            "total": total, "violations": violations, "failed_rules": failed_rules, "markers": markers,
            "centres": centres}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    draws = [(folder, read_draw(folder)) for folder in args.folders]
    streams = {draw["stream"] for _, draw in draws}
    if len(streams) != 1:
        fail(f"the draws read {len(streams)} different layouts")
    totals = {draw["total"] for _, draw in draws}
    if len(totals) != 1:
        fail(f"the draws count different windows on the die: {sorted(totals)}")
    total = totals.pop()

    covered = set()
    stock = collections.Counter()
    print(f"{'draw':40} {'status':6} {'windows':>8} {'violations':>10}  rules failed")
    for folder, draw in draws:
        covered |= draw["centres"]
        stock.update(draw["markers"])
        print(f"{folder:40} {draw['status']:6} {draw['drawn']:8d} {draw['violations']:10d}  "
              f"{', '.join(draw['failed_rules']) or '-'}")
    print("layout (final DEF, sha256): " + ", ".join(digest[:16] for digest in streams.pop()))
    print(f"windows covered together: {len(covered)} of {total} ({100.0 * len(covered) / total:.1f}% of the die)")
    print("markers by rule, all draws (windows counted once a draw):")
    for rule, count in sorted(stock.items()):
        print(f"  {rule:20} {count:8d}")


if __name__ == "__main__":
    main()
