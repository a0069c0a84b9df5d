#!/usr/bin/env python3
"""Hold buffers of the top grouped by the registers that their paths join.

    hold_arrivals.py CSV [BASE_CSV]

CSV is the output of hold_arrivals.tcl. Each row is one hold buffer and the
worst hold path through it. Paths are grouped by the start's and the end's
register group (the instance path without bit indexes, cut after three
levels) and by the end pin (D, the scan input SI, or - at a port); a start at a port is
grouped by its port, and a path to a port or a block pin has no capture
arrival. Each group gives its buffers and the median launch and
capture clock arrival at FF. With BASE_CSV, the same groups of an earlier
layout stand beside them. It judges nothing and fails on an input that it
cannot read.
"""
import collections
import csv
import re
import statistics
import sys

FIELDS = ["buffer", "start", "end", "launch_ps", "capture_ps", "slack_ps"]


def fail(message):
    print(f"HOLD ARRIVALS FAIL {message}")
    sys.exit(1)


def group(pin):
    instance = pin.split("/")[0]
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in instance.split(".")]
    if len(parts) == 1:
        kind = "block " if "/" in pin else "port "
        return kind + re.sub(r"\[\d+\]", "", instance)
    return ".".join(parts[:-1][:3])


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no rows")
    groups = collections.defaultdict(list)
    for number, row in enumerate(rows, 2):
        if list(row.keys()) != FIELDS or None in row.values() or not row["end"]:
            fail(f"{path}:{number}: unparsed row")
        try:
            launch = float(row["launch_ps"]) if row["launch_ps"] else None
            capture = float(row["capture_ps"]) if row["capture_ps"] else None
            float(row["slack_ps"])
        except ValueError:
            fail(f"{path}:{number}: unparsed row")
        pin = re.sub(r"\[\d+\]", "", row["end"].split("/")[-1]) if "/" in row["end"] else "-"
        groups[(group(row["start"]), group(row["end"]), pin)].append((launch, capture))
    return len(rows), groups


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "-"


if len(sys.argv) not in (2, 3):
    fail("usage: hold_arrivals.py CSV [BASE_CSV]")
total, groups = read(sys.argv[1])
base_total, base = read(sys.argv[2]) if len(sys.argv) == 3 else (None, {})
keys = sorted(set(groups) | set(base), key=lambda key: -max(len(groups.get(key, [])), len(base.get(key, []))))
print(f"{'start':48s} {'end':44s} pin   buffers launch capture" + ("  | base buffers launch capture" if base else ""))
for key in keys:
    paths = groups.get(key, [])
    line = (f"{key[0]:48s} {key[1]:44s} {key[2]:4s} {len(paths):8d} {median([p[0] for p in paths]):>6s}"
            f" {median([p[1] for p in paths]):>7s}")
    if base:
        old = base.get(key, [])
        line += f"  | {len(old):12d} {median([p[0] for p in old]):>6s} {median([p[1] for p in old]):>7s}"
    print(line)
print(f"hold buffers: {total}" + (f", base {base_total}" if base else ""))
