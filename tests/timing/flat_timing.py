#!/usr/bin/env python3
# Flat timing of mirid_rsc with its lanes, each mode and corner in a session of the layout tool named by PNR_CMD
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

parser = argparse.ArgumentParser(
    description="Times the top flat, with each lane's netlist and parasitics, and fails on negative slack.",
    epilog="PNR_CMD gives the layout tool's command line. Sessions run --jobs at a time, each with the tool's own threads.")
parser.add_argument("--lane", required=True, type=Path, help="sign-off output of the lane (layout/final.v, parasitics/)")
parser.add_argument("--top", required=True, type=Path, help="sign-off output of the top")
parser.add_argument("--out", required=True, type=Path, help="folder for the sessions' results")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "TT", "FF"])
parser.add_argument("--design", default="mirid_rsc")
parser.add_argument("--lanes", nargs="+", default=[f"u_lane{n}" for n in range(4)])
parser.add_argument("--root", type=Path, default=ROOT, help="project root, from which the constraints are read")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="seconds a session may take")
args = parser.parse_args()


def fail(message):
    print(f"FLAT FAIL {message}")
    sys.exit(1)


command = shlex.split(os.environ.get("PNR_CMD", ""))
if not command:
    fail("PNR_CMD does not name the layout tool")

# Inputs
netlists = {"lane": args.lane / "layout/final.v", "top": args.top / "layout/final.v"}
spefs = {(level, corner): folder / f"parasitics/{corner}.spef"
         for level, folder in (("lane", args.lane), ("top", args.top)) for corner in args.corners}
sdcs = [args.root / f"constraints/{args.design}/{mode}.sdc" for mode in args.modes]
missing = [str(path) for path in [*netlists.values(), *spefs.values(), *sdcs] if not path.is_file()]
if missing:
    fail(f"missing inputs: {' '.join(missing)}")

# Libraries, as the Makefile lists them, with the macros last
# The kit's clock gates qualify their clock arcs by the enables, and OpenSTA passes no rising edge through a gate
# whose enable is held at 1, which would leave the gated registers untimed in shift and mbist. Sign-off times from
# copies without that condition, and so do we, whichever timer runs the script.
lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
gate_condition = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
lib_copies = args.out / "liberty"
lib_copies.mkdir(parents=True, exist_ok=True)


def sequential_copy(source):
    target = lib_copies / source.name
    if target.is_file() and target.stat().st_mtime >= source.stat().st_mtime:
        return target
    lines = source.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not gate_condition.match(line)]
    if len(kept) == len(lines):
        fail(f"{source} has no clock gate condition to remove; the kit has changed")
    target.write_text("".join(kept))
    return target


def libraries(corner):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += [lib_dir / f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  lib_dir / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  lib_dir / f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  sequential_copy(lib_dir / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"),
                  lib_dir / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
    files += [lib_dir / "fakeregfile_128x64.lib", lib_dir / "fakeram_256x128.lib"]
    absent = [str(path) for path in files if not path.is_file()]
    if absent:
        fail(f"missing libraries: {' '.join(absent)}")
    return files


corner_libraries = {corner: libraries(corner) for corner in args.corners}


def run(mode, corner):
    folder = args.out / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.tsv"
    results.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.design, FLAT_LANES=" ".join(args.lanes),
                       FLAT_OUT=str(folder.resolve()), FLAT_ROOT=str(args.root.resolve()),
                       FLAT_LIBS=" ".join(str(path.resolve()) for path in corner_libraries[corner]),
                       FLAT_LANE_NETLIST=str(netlists["lane"].resolve()), FLAT_TOP_NETLIST=str(netlists["top"].resolve()),
                       FLAT_LANE_SPEF=str(spefs["lane", corner].resolve()), FLAT_TOP_SPEF=str(spefs["top", corner].resolve()))
    log = folder / "session.log"
    try:
        with log.open("w") as stream:
            status = subprocess.run([*command, str(HERE / "flat_timing.tcl")], cwd=folder, env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"the session took over {args.timeout} s"], []
    except OSError as error:
        return [f"the layout tool did not start: {error}"], []
    problems = []
    text = log.read_text(errors="replace")
    if errors := [line for line in text.splitlines() if line.startswith(("[ERROR", "FLAT ERROR", "Error:"))]:
        problems += errors[:5]
    if status != 0:
        problems.append(f"the session ended with status {status} ({log})")
    elif f"FLAT SESSION DONE {mode} {corner}" not in text:
        problems.append(f"the session did not finish ({log})")
    if not results.is_file():
        return problems or [f"no {results}"], []
    return problems, results.read_text().splitlines()


# Fields of each line of results.tsv after its key: how many, and the places that hold numbers
FIELDS = {"session": (2, []), "instance": (3, [2]), "driver": (2, []), "unannotated": (2, []),
          "annotation": (3, [0, 1, 2]), "slack": (4, [1, 2, 3]), "endpoints": (5, [2, 3]),
          "crossing": (6, [1, 2, 3]), "clock": (9, [1, 2, 3, 4, 5, 6, 7, 8]), "clock_level": (5, [1, 2, 3, 4]),
          "port_side": (5, [1, 2, 3, 4]), "port_skew": (2, [0, 1]), "end": (0, [])}


def parse(lines, source):
    facts = {}
    for number, line in enumerate(lines, 1):
        key, *fields = line.split("\t")
        if key not in FIELDS or len(fields) != FIELDS[key][0]:
            raise ValueError(f"{source}:{number}: unparsed line: {line}")
        try:
            fields = [float(field) if place in FIELDS[key][1] else field for place, field in enumerate(fields)]
        except ValueError:
            raise ValueError(f"{source}:{number}: unparsed number: {line}") from None
        facts.setdefault(key, []).append(fields)
    if "end" not in facts:
        raise ValueError(f"{source}: cut short, no end line")
    return facts


def judge(mode, corner, problems, lines):
    label = f"{mode} {corner}"
    print(f"\n{label}")
    source = args.out / mode / corner / "results.tsv"
    try:
        facts = parse(lines, source) if lines else None
    except ValueError as error:
        problems.append(str(error))
        facts = None
    if facts is None:
        for problem in problems or ["no results"]:
            print(f"  {problem}")
        print(f"FLAT FAIL {label}: the session gave no full results")
        return {}, False

    def rows(key, *match):
        return [row for row in facts.get(key, []) if tuple(row[:len(match)]) == match]

    def one(key, *match):
        found = rows(key, *match)
        if len(found) != 1:
            raise KeyError(f"{source}: {len(found)} '{' '.join([key, *match])}' lines, not one")
        return found[0]

    summary = {}
    try:
        for lane in args.lanes:
            _, cell, cells = one("instance", lane)
            if cells == 0:
                problems.append(f"{lane} ({cell}) holds no cell")
        unannotated, partial, unloaded = one("annotation")
        print(f"  parasitics: {unannotated:.0f} loaded drivers unannotated, {partial:.0f} in part, "
              f"{unloaded:.0f} drivers without a load left out")
        if unannotated or partial:
            named = [row[1] for row in facts.get("unannotated", [])][:5]
            problems.append(f"{unannotated + partial:.0f} loaded drivers lack parasitics, such as {' '.join(named)}")
        for side, word in (("max", "setup"), ("min", "hold")):
            _, wns, count, failing = one("slack", side)
            levels = ", ".join(f"{level} {total:.0f} at {worst}" for _, level, total, _, worst in rows("endpoints", side))
            print(f"  {word:5} WNS {wns:9.2f} ps over {count:.0f} endpoints, {failing:.0f} failing; by level {levels}")
            summary[word] = wns
            if wns < 0:
                problems.append(f"{word} WNS {wns:.2f} ps")
            for lane in args.lanes:
                if one("endpoints", side, lane)[2] == 0:
                    problems.append(f"no {word} endpoint in {lane}: the lane is not timed flat")
            _, slack, crossing, failing, start, end = one("crossing", side)
            print(f"  {word:5} across the lane edge {slack:9.2f} ps, {crossing:.0f} endpoints, {failing:.0f} failing:"
                  f" {start} -> {end}")
            summary[f"{word}_edge"] = slack
        name, earliest, latest, skew, unclocked, flops, mean, _, _ = one("clock")
        print(f"  {name}: insertion {earliest:.2f} to {latest:.2f} ps, mean {mean:.2f}, skew {skew:.2f} over {flops:.0f} flops")
        for level, count, level_mean, low, high in rows("clock_level"):
            print(f"    {level:10} {count:6.0f} flops, mean {level_mean:8.2f}, {low:8.2f} to {high:8.2f} ps")
        if unclocked:
            problems.append(f"{unclocked:.0f} {name} flops have no clock arrival")
        _, top_count, top_mean, top_low, top_high = one("port_side", args.design)
        _, lane_count, lane_mean, lane_low, lane_high = one("port_side", "lanes")
        difference, pair = one("port_skew")
        print(f"  port registers: {args.design} {top_count:.0f} at {top_low:.2f} to {top_high:.2f} (mean {top_mean:.2f}),"
              f" lanes {lane_count:.0f} at {lane_low:.2f} to {lane_high:.2f} (mean {lane_mean:.2f}) ps")
        print(f"  port skew: lanes - top {difference:.2f} ps, worst pair {pair:.2f} ps")
        summary.update(skew=skew, port_skew=pair, latest=latest)
        for cell, library in facts.get("driver", []):
            print(f"  driving cell {cell} from {library}")
    except KeyError as error:
        problems.append(error.args[0])
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"FLAT {verdict} {label}: setup {summary.get('setup', float('nan')):.2f} ps,"
          f" hold {summary.get('hold', float('nan')):.2f} ps")
    return summary, not problems


sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    outcomes = dict(zip(sessions, pool.map(lambda session: run(*session), sessions)))
verdicts = {session: judge(*session, *outcomes[session]) for session in sessions}

print(f"\n{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'edge su':>9} {'edge ho':>9} {'latest':>8} {'skew':>7} {'port':>7}")
for (mode, corner), (summary, good) in verdicts.items():
    figures = [summary.get(key, float("nan")) for key in ("setup", "hold", "setup_edge", "hold_edge", "latest", "skew", "port_skew")]
    print(f"{mode:6} {corner:6} {figures[0]:9.2f} {figures[1]:9.2f} {figures[2]:9.2f} {figures[3]:9.2f}"
          f" {figures[4]:8.2f} {figures[5]:7.2f} {figures[6]:7.2f} {'' if good else 'FAIL'}")
failed = [" ".join(session) for session, (_, good) in verdicts.items() if not good]
if failed:
    fail(f"{len(failed)} of {len(sessions)} sessions: {', '.join(failed)}")
print(f"FLAT PASS {len(sessions)} sessions, every slack positive")
