#!/usr/bin/env python3
# Port slacks of the top's read-back views against those of the sign-off run, by port group
import argparse
import csv
import sys
from fnmatch import fnmatchcase
from pathlib import Path

GROUPS = {
    "rx": ["rx_*"],
    "dma": ["dma_*"],
    "ahb": ["ahb_*"],
    "scan": ["scan_*", "test_mode"],
    "tck": ["tms", "tdi", "tdo", "trst_n"],
}
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"PORTS FAIL {message}")
    sys.exit(1)


def group_of(port):
    return next((group for group, patterns in GROUPS.items() if any(fnmatchcase(port, pattern) for pattern in patterns)), None)


# Worst slack in ps by (group, direction, check) from the timer's slack rows:
# "slack", max or min, role, endpoint is a port, ns, endpoint, startpoint
def signoff_slacks(path):
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: unparsed slack row")
        _, side, _, at_port, slack, endpoint, startpoint = fields
        check = "setup" if side == "max" else "hold"
        if at_port == "1":
            key = (group_of(endpoint), "out", check)
        elif "/" not in startpoint:
            key = (group_of(startpoint), "inp", check)
        else:
            continue
        if key[0] is None:
            continue
        picosecond = float(slack) * 1000
        worst[key] = min(worst.get(key, picosecond), picosecond)
    return worst


def shown(value):
    return "none" if value is None else f"{value:.1f}"


parser = argparse.ArgumentParser(description="Prints the read-back port slacks beside sign-off's and fails on a gap over --tolerance")
parser.add_argument("readback", type=Path, help="readback_top.csv")
parser.add_argument("signoff", type=Path, help="the top's sign-off output folder")
parser.add_argument("--mode", default="func")
parser.add_argument("--tolerance", type=float, help="largest gap in ps; none by default")
args = parser.parse_args()

if not args.readback.is_file():
    fail(f"{args.readback} not found")
rows = list(csv.DictReader(args.readback.open()))
if not rows or set(rows[0]) != {"group", "direction", "corner", "setup_ps", "hold_ps"}:
    fail(f"{args.readback}: not a read-back table")

sessions = {}
for corner, name in CORNERS.items():
    path = args.signoff / "timing" / args.mode / name / "sta.tsv"
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text()
    if not text.rstrip().endswith("end"):
        fail(f"{path} is cut off")
    sessions[corner] = signoff_slacks(path)

print("Worst port slack in ps, read-back of the hand-off views against sign-off's "
      f"{args.mode} sessions. Sign-off keeps the worst path of each endpoint, so an input group's figure there is "
      "that of the endpoints whose worst path starts at one of its ports.")
print(f"{'group':<6}{'way':<5}{'corner':<7}{'setup':>9}{'sign-off':>10}{'gap':>8}{'hold':>9}{'sign-off':>10}{'gap':>8}")
gaps = []
for row in rows:
    if row["corner"] not in sessions:
        fail(f"{args.readback}: unknown corner {row['corner']}")
    values = []
    for check in ("setup", "hold"):
        ours = float(row[f"{check}_ps"]) if row[f"{check}_ps"] else None
        theirs = sessions[row["corner"]].get((row["group"], row["direction"], check))
        gap = ours - theirs if ours is not None and theirs is not None else None
        if gap is not None:
            gaps.append((abs(gap), f"{row['group']} {row['direction']} {row['corner']} {check}"))
        values += [shown(ours), shown(theirs), shown(gap)]
    print(f"{row['group']:<6}{row['direction']:<5}{row['corner']:<7}" + "".join(
        f"{value:>{width}}" for value, width in zip(values, (9, 10, 8, 9, 10, 8))))

if not gaps:
    fail("no group is timed on both sides")
largest, where = max(gaps)
if args.tolerance is not None and largest > args.tolerance:
    fail(f"largest gap {largest:.1f} ps ({where}) is over {args.tolerance:g} ps")
print(f"PORTS PASS {len(gaps)} slacks compared, largest gap {largest:.1f} ps ({where})")
