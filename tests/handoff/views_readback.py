#!/usr/bin/env python3
# Read-back of a level's timing views against the netlist and parasitics they were written from
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

GROUPS = {
    "mirid_rsc": {
        "rx": ["rx_*"],
        "dma": ["dma_*"],
        "ahb": ["ahb_*"],
        "scan": ["scan_*", "test_mode"],
        "tck": ["tms", "tdi", "tdo", "trst_n"],
        "reset": ["core_rst_n", "fab_rst_n"],
    },
    "rsc_lane": {
        "meta": ["meta_*"],
        "vrd": ["vrd_*"],
        "cfg": ["cfg_*", "lane_rst_n"],
        "bist": ["bist_*"],
        "scan": ["scan_*", "test_mode"],
    },
}
# Ports bounded with set_max_delay -ignore_clock_latency. A view's arcs hold the
# clock tree, which such a bound leaves out in the netlist, so these show the
# tree's latency as a gap and are listed, not judged.
UNJUDGED = {
    "mirid_rsc": [("core_rst_n", "inp", "setup", ("func", "shift", "mbist")),
                  ("fab_rst_n", "inp", "setup", ("func", "shift", "mbist")),
                  ("trst_n", "inp", "setup", ("func", "shift", "mbist")),
                  ("scan_out*", "out", "setup", ("func", "mbist"))],
    "rsc_lane": [],
}
# A view marks with behind_joint_inputs the outputs whose paths pass a gate
# with two inputs on one net. The layout tool's timer lets such inputs switch
# together, which speeds the gate, and the view's early arcs there are a bound
# over every arrival of the two inputs, not the path's own delay (13 to 16 ps
# on an OA332 at SS whose A2 and A3 share a net). Hold at these pins may read
# worse than the netlist: that gap is listed with its range, not judged. A
# better reading is judged as at every other port.
JOINT_ATTRIBUTE = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{|^\s*behind_joint_inputs\s*:\s*true\s*;', re.M)


def joint_pins(path):
    pins = set()
    current = None
    for match in JOINT_ATTRIBUTE.finditer(path.read_text()):
        if match.group(1):
            current = match.group(1)
        elif current is None:
            fail(f"{path}: behind_joint_inputs outside a pin")
        else:
            pins.add(current)
    return pins


# Modes with a timing view of their own, LEVEL_MODE_CORNER.lib; the other modes
# read LEVEL_CORNER.lib
VIEW_MODES = {"mirid_rsc": ["shift", "mbist"], "rsc_lane": []}
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "mbist"]
SESSION_SCRIPT = Path(__file__).with_name("readback_views.tcl")

# The view may read at most this much better (optimistic) or worse than its netlist, in ps
BETTER_PS = 5.0
WORSE_PS = 20.0


def fail(message):
    print(f"VIEWS FAIL {message}")
    sys.exit(1)


def write_wrapper(level, netlist, path):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{level}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {level}")
    end = text.find(";", text.find(")", start.end()))
    body = text[end + 1:text.find("endmodule", end)]
    declarations = []
    names = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", body, re.M):
        direction, width, name = match.groups()
        declarations.append(f"  {direction} {width or ''}{name};")
        names.append(name)
    if not names:
        fail(f"{netlist}: no port declarations found in module {level}")
    connections = ", ".join(f".{name}({name})" for name in names)
    path.write_text(f"module readback_{level} ({', '.join(names)});\n" + "\n".join(declarations)
                    + f"\n  {level} u_block ({connections});\nendmodule\n")


def view_name(level, corner, mode):
    return f"{level}_{mode}_{corner}.lib" if mode in VIEW_MODES[level] else f"{level}_{corner}.lib"


def run_session(args, wrapper, side, corner, mode):
    out = args.out / f"{args.level}_{side}_{corner}_{mode}.csv"
    log = out.with_suffix(".log")
    view = view_name(args.level, corner, mode)
    env = dict(os.environ, READBACK_LEVEL=args.level, READBACK_SIDE=side, READBACK_CORNER=corner,
               READBACK_MODE=mode, READBACK_VIEWS=str(args.views), READBACK_VIEW_LIB=str(args.views / view), READBACK_WRAPPER=str(wrapper),
               READBACK_OUT=str(out))
    if args.lane_views:
        env["LANE_VIEWS"] = str(args.lane_views)
    if args.trace:
        env["READBACK_TRACE"] = " ".join(args.trace)
    with log.open("w") as channel:
        try:
            done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION_SCRIPT)],
                                  env=env, stdout=channel, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"{side} {corner} {mode} timed out after {args.timeout} s ({log})"
    if done.returncode != 0:
        return f"{side} {corner} {mode} exited {done.returncode} ({log})"
    if not out.is_file() or out.read_text().rstrip().splitlines()[-1] != "end":
        return f"{side} {corner} {mode} wrote no complete table ({log})"
    if "Error" in log.read_text():
        return f"{side} {corner} {mode} reported an error ({log})"
    return None


def read_table(path):
    rows = {}
    lines = path.read_text().rstrip().splitlines()
    for row in csv.DictReader(lines[:-1]):
        if None in row or None in row.values():
            fail(f"{path}: unparsed row {row}")
        key = (row["corner"], row["mode"], row["clock"], row["port"], row["way"], row["check"])
        rows[key] = float(row["slack_ps"]) if row["slack_ps"] else None
    return rows


def group_of(level, port):
    base = port.split("[")[0]
    for group, patterns in GROUPS[level].items():
        if any(fnmatchcase(base, pattern) for pattern in patterns):
            return group
    return "other"


def shown(value):
    return "none" if value is None else f"{value:.1f}"


parser = argparse.ArgumentParser(description="Times a level's ports through its netlist and SPEF and through its timing "
                                 "view in the same wrapper, and fails where the view reads more than 5 ps better "
                                 "or 20 ps worse than the netlist")
parser.add_argument("level", choices=sorted(GROUPS))
parser.add_argument("views", type=Path, help="folder with LEVEL.v and LEVEL_CORNER.lib and .spef")
parser.add_argument("--lane-views", type=Path, help="the lane's views, which the top's netlist instantiates")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--judge", nargs="+", default=["propagated"], choices=["ideal", "propagated", "reference"],
                    help="readings that the verdict judges; all three are shown")
parser.add_argument("--trace", nargs="+", metavar="PORT",
                    help="write these ports' worst paths, clock expanded, to each session's log")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
parser.add_argument("--reuse", action="store_true", help="compare the tables already under --out")
parser.add_argument("--resume", action="store_true", help="run only the sessions without a complete table")
args = parser.parse_args()

if args.level == "mirid_rsc" and not args.lane_views:
    fail("the top's netlist needs --lane-views")
args.out.mkdir(parents=True, exist_ok=True)
args.views = args.views.resolve()
wrapper = args.out / f"readback_{args.level}.v"
write_wrapper(args.level, args.views / f"{args.level}.v", wrapper)

sessions = [(side, corner, mode) for corner in args.corners for mode in args.modes for side in ("netlist", "view")]
def complete(session):
    path = args.out / f"{args.level}_{session[0]}_{session[1]}_{session[2]}.csv"
    return path.is_file() and path.read_text().rstrip().splitlines()[-1:] == ["end"]


if not args.reuse:
    pending = [session for session in sessions if not (args.resume and complete(session))]
    with ThreadPoolExecutor(args.jobs) as pool:
        problems = [problem for problem in pool.map(lambda session: run_session(args, wrapper, *session), pending)
                    if problem]
    if problems:
        fail("; ".join(problems))

tables = {}
for side, corner, mode in sessions:
    path = args.out / f"{args.level}_{side}_{corner}_{mode}.csv"
    if not path.is_file() or path.read_text().rstrip().splitlines()[-1] != "end":
        fail(f"{path} is missing or cut off")
    tables.setdefault(side, {}).update(read_table(path))
if tables["netlist"].keys() != tables["view"].keys():
    fail("the two sides timed different ports")

joint = {(corner, mode): joint_pins(args.views / view_name(args.level, corner, mode))
         for corner in args.corners for mode in args.modes}

# Worst slack of each group by way, check, corner, mode and clock, and each port's gap
worst = {}
misses = []
extra = []
unjudged = []
joint_hold = []
gaps = []
for key, netlist in tables["netlist"].items():
    corner, mode, clock, port, way, check = key
    view = tables["view"][key]
    group_key = (group_of(args.level, port), way, check, corner, mode, clock)
    sides = worst.setdefault(group_key, [None, None])
    for index, value in enumerate((view, netlist)):
        if value is not None and (sides[index] is None or value < sides[index]):
            sides[index] = value
    if clock not in args.judge:
        continue
    if view is None and netlist is not None:
        misses.append(f"{port} {way} {check} {corner} {mode} {clock}: netlist {shown(netlist)}")
    elif netlist is None and view is not None:
        extra.append(port)
    elif view is not None and any(fnmatchcase(port, name) and way == side and check == kind and mode in modes
                                  for name, side, kind, modes in UNJUDGED[args.level]):
        unjudged.append(view - netlist)
    elif view is not None and check == "hold" and view < netlist and port in joint[(corner, mode)]:
        joint_hold.append((view - netlist, port, corner, mode))
    elif view is not None:
        gaps.append((view - netlist, port, way, check, corner, mode, clock))

print(f"Worst port slack in ps of {args.level}, timing view against netlist and SPEF; gap is view minus netlist")
print(f"{'group':<7}{'way':<5}{'check':<7}{'corner':<9}{'mode':<7}{'clock':<12}{'view':>9}{'netlist':>9}{'gap':>8}")
for (group, way, check, corner, mode, clock), (view, netlist) in sorted(
        worst.items(), key=lambda item: (item[0][5], item[0][0], item[0][1], item[0][2], CORNERS.index(item[0][3]),
                                         MODES.index(item[0][4]))):
    gap = view - netlist if view is not None and netlist is not None else None
    print(f"{group:<7}{way:<5}{check:<7}{corner:<9}{mode:<7}{clock:<12}{shown(view):>9}{shown(netlist):>9}{shown(gap):>8}")

# Split of the gap between the view read with an ideal clock at its pin and
# the budgets as sign-off counts them, port by port in the functional mode:
# the view's own part (view against netlist, both with an ideal clock) and
# the reference's part (the netlist with an ideal clock against sign-off's
# count). Each column gives the range over the group's ports.
split = {}
for (corner, mode, clock, port, way, check), view in tables["view"].items():
    if mode != "func" or clock != "ideal":
        continue
    netlist = tables["netlist"][(corner, mode, clock, port, way, check)]
    counted = tables["netlist"].get((corner, mode, "reference", port, way, check))
    if None in (view, netlist, counted):
        continue
    parts = split.setdefault((group_of(args.level, port), way, check, corner), [[], [], []])
    for index, value in enumerate((view - counted, view - netlist, netlist - counted)):
        parts[index].append(value)
print("Split in ps, functional mode, ranges over each group's ports: "
      "ideal view against sign-off's count = view part + reference part")
print(f"{'group':<7}{'way':<5}{'check':<7}{'corner':<9}{'gap':>16}{'view':>16}{'reference':>16}")
for (group, way, check, corner), parts in sorted(
        split.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], CORNERS.index(item[0][3]))):
    print(f"{group:<7}{way:<5}{check:<7}{corner:<9}"
          + "".join(f"{min(values):>8.1f}{max(values):>8.1f}" for values in parts))

# Range of the judged gaps over the corners and both checks, by group, way and mode
ranges = {}
for gap, port, way, check, corner, mode, clock in gaps:
    ranges.setdefault((group_of(args.level, port), way, mode), []).append(gap)
print("Range of the judged gaps in ps over the corners and both checks, view minus netlist")
print(f"{'group':<7}{'way':<5}{'mode':<7}{'slacks':>7}{'from':>9}{'to':>9}")
for (group, way, mode), values in sorted(ranges.items(), key=lambda item: (item[0][0], item[0][1], MODES.index(item[0][2]))):
    print(f"{group:<7}{way:<5}{mode:<7}{len(values):>7}{min(values):>9.1f}{max(values):>9.1f}")

if not gaps:
    fail("no port is timed on both sides")
better = [gap for gap in gaps if gap[0] > BETTER_PS]
worse = [gap for gap in gaps if gap[0] < -WORSE_PS]
print(f"{len(gaps)} port slacks compared with {' and '.join(args.judge)} clocks; gap from {min(gaps)[0]:.1f} to {max(gaps)[0]:.1f} ps")
for title, found in (("better", sorted(better, reverse=True)), ("worse", sorted(worse))):
    for gap, port, way, check, corner, mode, clock in found[:10]:
        print(f"  {title} by {abs(gap):.1f} ps: {port} {way} {check} {corner} {mode} {clock}")
    if len(found) > 10:
        print(f"  and {len(found) - 10} more {title}")
for miss in misses[:10]:
    print(f"  not timed in the view: {miss}")
if len(misses) > 10:
    print(f"  and {len(misses) - 10} more not timed in the view")
if unjudged:
    print(f"{len(unjudged)} port slacks bounded without clock latency are not judged; their gap runs from "
          f"{min(unjudged):.1f} to {max(unjudged):.1f} ps")
if joint_hold:
    worst_joint = min(joint_hold)
    print(f"{len(joint_hold)} hold slacks at {len({item[1] for item in joint_hold})} outputs behind joint inputs read "
          f"worse in the view and are not judged; their gap runs from {worst_joint[0]:.1f} to "
          f"{max(joint_hold)[0]:.1f} ps (worst {worst_joint[1]} {worst_joint[2]} {worst_joint[3]})")
if extra:
    print(f"{len(extra)} port slacks are timed in the view alone, on paths that the mode turns off in the netlist")
if better or worse or misses:
    fail(f"{args.level}: {len(better)} slacks over {BETTER_PS:g} ps better, {len(worse)} over {WORSE_PS:g} ps worse, "
         f"{len(misses)} not timed in the view")
print(f"VIEWS PASS {args.level}: {len(gaps)} port slacks within {BETTER_PS:g} ps better and {WORSE_PS:g} ps worse")
