#!/usr/bin/env python3
# Each lane's power under the top's workload, and how often the staging banks write one and read the other
import argparse
import concurrent.futures
import json
import mmap
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TOP = "mirid_rsc"
LANE = "rsc_lane"
REGFILE = "fakeregfile_128x64"
SRAM = "fakeram_256x128"
WRAPPER = "lane_power_tb"
BANKS = 2
SLICES = 4
PERIOD_PS = 1000
# Sign-off wants the activity of 95% of the pins
ANNOTATED_SHARE = 0.95


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


def need(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} not found")
    return Path(path)


def modules(sources):
    found = {}
    for source in sources:
        text = Path(source).read_text()
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
            found[match.group(1)] = (Path(source), match.group(2))
    return found


def instances(body, cell):
    return [name.strip().lstrip("\\") for name in re.findall(rf"^\s*{cell}\s+(\\\S+|\w+)\s*\(", body, re.M)]


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else f"\\{name} "


parser = argparse.ArgumentParser(
    description="Simulates the top's workload on the final netlists, dumps the lanes and the staging macros' enables over "
                "the bench's measured window, and gives each lane's power in sta and the staging banks' overlap.",
    epilog="SIM_RUN_CMD gives the simulator's command line, and FLOW_HOME the kit. Results go to OUT/lane_power.csv, "
           "OUT/staging.csv and OUT/summary.txt.")
parser.add_argument("--out", required=True, type=Path, help="folder for the run")
parser.add_argument("--lanes", nargs="+", default=[f"u_lane{n}" for n in range(4)])
parser.add_argument("--frames", type=int, default=0, help="segments of the workload (default: the bench's own)")
parser.add_argument("--vcd", type=Path, help="analyze this VCD of an earlier run instead of simulating")
parser.add_argument("--scope", default=f"{WRAPPER}/bench/dut/{{lane}}", help="scope of a lane in the VCD, for sta")
parser.add_argument("--spef", type=Path, default=ROOT / "build/rsc_lane/views/rsc_lane_typical.spef")
parser.add_argument("--sdc", type=Path, default=Path("constraints/rsc_lane/func.sdc"),
                    help="the lane's constraints, from the project root")
parser.add_argument("--limits", type=Path, default=ROOT / "signoff/rsc_lane.limits.toml")
parser.add_argument("--signoff-lane", type=Path, help="report.json of the lane's own sign-off run, for comparison")
parser.add_argument("--jobs", type=int, default=4, help="sta sessions at a time, one thread each")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
parser.add_argument("--sta-timeout", type=int, default=1800, help="seconds for each sta session")
parser.add_argument("sources", nargs="+", help="both final netlists and the memory models")
args = parser.parse_args()

# Inputs
sources = [need(source, "source").resolve() for source in args.sources]
need(args.spef, "lane parasitics")
need(ROOT / args.sdc, "lane constraints")
need(args.limits, "lane limits")
if args.signoff_lane:
    need(args.signoff_lane, "lane sign-off report")
if args.vcd:
    need(args.vcd, "VCD")
design = json.loads(need(ROOT / "design.json", "design").read_text())
bench = design["bench"]
if bench["plusargs"][0] != "+test=workload":
    fail(f"the bench's first run is {bench['plusargs'][0]}, not +test=workload")
bench_files = [ROOT / name for name in bench["files"]]
bench_source = need(ROOT / "tb" / f"{bench['top']}.sv", "bench").read_text()
warm = re.search(r"int warm = (\d+);", bench_source)
default_frames = re.search(r'test_name == "workload"\)\s*line_rate\(\d+, frame_count > 0 \? frame_count : (\d+)', bench_source)
if not warm or not default_frames:
    fail(f"the measured part of the workload run is not found in {bench['top']}")
warm = int(warm.group(1))
frames = args.frames or int(default_frames.group(1))
if frames <= warm:
    fail(f"{frames} segments leave nothing after the bench's {warm} of warm-up")

lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
libraries = []
for vt in ("RVT", "LVT", "SLVT"):
    libraries += [lib_dir / f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
                  lib_dir / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  lib_dir / f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
                  lib_dir / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
                  lib_dir / f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
for library in libraries:
    need(library, "Liberty")
regfile_library = need(lib_dir / f"{REGFILE}.lib", "Liberty")

limits = tomllib.loads(args.limits.read_text())
try:
    regfile_limit_mw = float(limits["power"]["macro_mw"][REGFILE])
except (KeyError, TypeError, ValueError):
    fail(f"{args.limits} gives no [power] macro_mw.{REGFILE}")

# Lanes and staging macros in the netlists
bodies = modules(sources)
for name in (TOP, LANE):
    if name not in bodies:
        fail(f"module {name} is in none of the sources")
lane_netlist = bodies[LANE][0]
regfiles = instances(bodies[LANE][1], REGFILE)
if not regfiles:
    fail(f"{LANE} holds no {REGFILE}")
missing = sorted(set(args.lanes) - set(instances(bodies[TOP][1], LANE)))
if missing:
    fail(f"no lane instance {' '.join(missing)} in {TOP}")
macros = {}
for name in instances(bodies[TOP][1], SRAM):
    place = re.search(r"g_slice\[(\d+)\]\.g_bank\[(\d+)\]", name)
    if not place:
        fail(f"staging macro {name} names no slice and bank")
    macros[name] = int(place.group(2))
if sorted(macros.values()) != sorted(list(range(BANKS)) * SLICES):
    fail(f"{len(macros)} staging macros, not {SLICES} in each of {BANKS} banks")

args.out.mkdir(parents=True, exist_ok=True)
out = args.out.resolve()
times = {}
rate = None

# With the kit's clock-edge arc on the register files' read data, sta gave those nets no switching power
# (none against 2.5 mW a lane), so the copy that we read makes the arc combinational, as sign-off's own
# power run does. The arc's timing does not enter a power figure.
text = regfile_library.read_text()
text, edges = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational;", text)
if edges != 1:
    fail(f"{regfile_library} has {edges} clock-edge arcs, not the one of its read data; the kit has changed")
(out / "liberty").mkdir(exist_ok=True)
(out / "liberty" / regfile_library.name).write_text(text)
libraries.append(out / "liberty" / regfile_library.name)

# Simulation of the workload, dumping over the bench's measured window
if args.vcd:
    vcd = args.vcd.resolve()
else:
    command = os.environ.get("SIM_RUN_CMD", "")
    if not command:
        fail("SIM_RUN_CMD does not name the simulator")
    vcd = out / "workload.vcd"
    vcd.unlink(missing_ok=True)
    cells = out / "cells.v"
    with open(out / "cells.log", "w") as log:
        if subprocess.run([sys.executable, HERE.parent / "scan" / "cell_models.py", cells], stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            fail(f"no cell models, see {out / 'cells.log'}")

    lanes = ", ".join(f"bench.dut.{lane}" for lane in args.lanes)
    pins = ", ".join(f"bench.dut.{escaped(name)}.{pin}" for name in sorted(macros) for pin in ("ce_in", "we_in"))
    # The bench leaves its time unit open, and at a unit of 1 ns its half periods of 0.5 ns
    # round up to a 2 ns clock, so this file comes first and sets 1ns/1ps for those after it.
    wrapper = out / f"{WRAPPER}.sv"
    wrapper.write_text("\n".join([
        "// Generated by tests/power/lane_power.py; do not edit",
        "`timescale 1ns/1ps",
        f"module {WRAPPER};",
        f"  {bench['top']} bench ();",
        "",
        "  int frames;",
        "  int ended = 0;",
        "  bit open = 1'b0;",
        "",
        "  initial",
        f"    if (!$value$plusargs(\"frames=%d\", frames) || frames <= 0) frames = {int(default_frames.group(1))};",
        "",
        "  // A garbage frame of one beat goes ahead of the segments",
        "  always @(posedge bench.core_clk) begin",
        "    if (bench.rx_tvalid === 1'b1 && bench.rx_tready === 1'b1) begin",
        f"      if (!open && ended == {1 + warm}) begin",
        f"        $dumpfile(\"{vcd}\");",
        f"        $dumpvars(2, {lanes});",
        f"        $dumpvars(1, bench.core_clk, {pins});",
        "        open = 1'b1;",
        "        $display(\"POWER WINDOW OPEN at segment %0d\", ended - 1);",
        "      end",
        "      if (bench.rx_tlast === 1'b1) begin",
        "        ended++;",
        "        if (open && ended == frames + 1) begin",
        "          $dumpoff;",
        "          $display(\"POWER WINDOW CLOSED after segment %0d\", ended - 2);",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
        ""]))

    extra = [str(path) for path in bench_files if path.resolve() not in sources]
    run = [*shlex.split(command), "--top", WRAPPER, str(wrapper), str(ROOT / "rtl/rsc_pkg.sv"), *map(str, sources), *extra,
           "-v", str(cells), bench["plusargs"][0], *([f"+frames={args.frames}"] if args.frames else [])]
    (out / "sim.cmd").write_text(shlex.join(run) + "\n")
    log_path = out / "sim.log"
    start = time.time()
    try:
        with open(log_path, "w") as log:
            ran = subprocess.run(run, cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation timed out after {args.timeout} s, see {log_path}")
    times["simulation"] = time.time() - start
    text = log_path.read_text(errors="replace")
    if ran.returncode != 0 or "BENCH PASS" not in text.splitlines():
        fail(f"the workload run failed (exit {ran.returncode}), see {log_path}")
    for mark in ("POWER WINDOW OPEN", "POWER WINDOW CLOSED"):
        if mark not in text:
            fail(f"no '{mark}' in {log_path}: the window was not found")
    figure = re.search(r"^FIGURE rx_beats_per_kcycle (\d+)", text, re.M)
    if not figure:
        fail(f"no receive rate in {log_path}")
    rate = int(figure.group(1))
    need(vcd, "VCD")


# The VCD's window, and the staging enables sampled just before each rising edge of core_clk. Only the
# timestamps and the watched enables are read from the body. The simulator's own VCD is cut at its $dumpoff.
def scan_vcd(path, own):
    stack = []
    clock = None
    watched = {}
    scopes = set()
    with open(path, "rb") as stream:
        body = 0
        for raw in stream:
            body += len(raw)
            words = raw.split()
            if not words:
                continue
            if words[0] == b"$scope":
                stack.append(words[2].decode())
                if len(stack) == 4:
                    scopes.add(stack[3])
            elif words[0] == b"$upscope":
                stack.pop()
            elif words[0] == b"$var":
                identifier, name = words[3], words[4].decode()
                if stack[-1:] == ["bench"] and name == "core_clk":
                    clock = identifier
                elif len(stack) == 4 and stack[3] in macros and name in ("ce_in", "we_in"):
                    watched.setdefault(identifier, []).append((macros[stack[3]], stack[3], name))
            elif words[0] == b"$enddefinitions":
                break
    if clock is None:
        fail(f"{path}: no core_clk of the bench")
    seen = {(name, pin) for pins in watched.values() for _, name, pin in pins}
    if len(seen) != 2 * len(macros):
        fail(f"{path}: {len(seen)} enables of the {len(macros)} staging macros, not {2 * len(macros)}")
    absent = [lane for lane in args.lanes if lane not in scopes]
    if absent:
        fail(f"{path}: no scope of {' '.join(absent)}")

    counts = dict.fromkeys(["cycles", "write", "read", "write_read_other", "write_read_same"], 0)
    unknown = 0
    disagree = 0

    def sample(snapshot):
        nonlocal unknown, disagree
        state = {}
        for identifier, pins in watched.items():
            for bank, name, pin in pins:
                state.setdefault(bank, {}).setdefault(name, {})[pin] = snapshot[identifier]
        counts["cycles"] += 1
        written = []
        read = []
        for bank, names in sorted(state.items()):
            kinds = set()
            for pins in names.values():
                enable, write = pins["ce_in"], pins["we_in"]
                if enable not in b"01" or (enable == b"1" and write not in b"01"):
                    unknown += 1
                    return
                kinds.add("idle" if enable == b"0" else "write" if write == b"1" else "read")
            if len(kinds) > 1:
                disagree += 1
            kind = kinds.pop()
            if kind == "write":
                written.append(bank)
            elif kind == "read":
                read.append(bank)
        counts["write"] += bool(written)
        counts["read"] += bool(read)
        counts["write_read_other"] += any(w != r for w in written for r in read)
        counts["write_read_same"] += any(w == r for w in written for r in read)

    names = sorted({clock, *watched}, key=len, reverse=True)
    pattern = re.compile(rb"^(?:#(\d+)|([01xzXZ])(" + b"|".join(re.escape(name) for name in names) + rb"))\r?$", re.M)
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as text:
        stop = text.find(b"\n$dumpoff", body - 1)
        limit = len(text) if stop < 0 else stop + 1
        changes = sum(text[place:min(place + (1 << 26), limit)].count(b"\n") for place in range(body, limit, 1 << 26))
        values = dict.fromkeys(watched, b"x")
        clock_value = b"x"
        start = end = mark = None
        snapshot = {}
        rose = False
        rises = []
        for match in pattern.finditer(text, body, limit):
            if match.group(1) is not None:
                if rose:
                    sample(snapshot)
                    rose = False
                end = int(match.group(1))
                mark = match.start()
                if start is None:
                    start = end
                snapshot = dict(values)
                continue
            value = match.group(2).lower()
            identifier = match.group(3)
            if identifier == clock:
                if value == b"1" and clock_value == b"0" and end != start:
                    rose = True
                    rises.append(end)
                clock_value = value
            if identifier in values:
                values[identifier] = value
        if rose:
            sample(snapshot)

    if stop >= 0:
        if not own:
            fail(f"{path} goes on after $dumpoff; give the VCD of a finished run of this script")
        with open(path, "r+b") as stream:
            stream.truncate(mark)
            stream.seek(mark)
            stream.write(f"#{end}\n".encode())
    if start is None or len(rises) < 2:
        fail(f"{path}: no clock edges in the window")
    period = (rises[-1] - rises[0]) / (len(rises) - 1)
    if abs(period - PERIOD_PS) > 0.01 * PERIOD_PS:
        fail(f"{path}: core_clk period {period:.1f} ps in the window, not {PERIOD_PS}")
    if changes <= 2 * len(rises):
        fail(f"{path}: no activity besides the clock ({changes} lines in the window)")
    if disagree:
        fail(f"{path}: the macros of one bank disagree on their enables in {disagree} cycles")
    if unknown:
        fail(f"{path}: staging enables unknown in {unknown} cycles")
    return {"start": start, "end": end, "period": period, "changes": changes, "counts": counts}


started = time.time()
window = scan_vcd(vcd, own=not args.vcd)
times["vcd scan"] = time.time() - started
cycles = window["counts"]["cycles"]


# sta, one session a lane
def session(lane):
    folder = out / "sta" / lane
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.tsv"
    results.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_OUT=str(folder), POWER_LIBS=" ".join(str(path) for path in libraries),
                       POWER_NETLIST=str(lane_netlist.resolve()), POWER_TOP=LANE, POWER_SPEF=str(args.spef.resolve()),
                       POWER_ROOT=str(ROOT), POWER_SDC=str(args.sdc), POWER_SCOPE=args.scope.format(lane=lane),
                       POWER_VCD=str(vcd), POWER_MACRO=REGFILE, POWER_CLOCK="core_clk")
    log = folder / "session.log"
    try:
        with log.open("w") as stream:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(HERE / "lane_power.tcl")],
                                    cwd=folder, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.sta_timeout).returncode
    except subprocess.TimeoutExpired:
        return f"{lane}: sta took over {args.sta_timeout} s ({log})"
    except OSError as error:
        return f"{lane}: sta did not start: {error}"
    text = log.read_text(errors="replace")
    if status != 0 or "POWER SESSION DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith(("POWER ERROR", "Error"))]
        return f"{lane}: the sta session failed (exit {status}): {' '.join(errors[:2])} ({log})"
    return None


def read_json(path):
    try:
        return json.loads(path.read_text().replace("\\[", "[").replace("\\]", "]"))
    except (OSError, ValueError) as error:
        fail(f"unread report {path}: {error}")


def power_switching(folder):
    try:
        return read_json(folder / "power.json")["Total"]["switching"]
    except (KeyError, TypeError):
        fail(f"unread report {folder / 'power.json'}")


def lane_figures(lane):
    folder = out / "sta" / lane
    facts = {}
    for number, line in enumerate((folder / "results.tsv").read_text().splitlines(), 1):
        key, *fields = line.split("\t")
        try:
            facts[key] = [int(field) for field in fields]
        except ValueError:
            fail(f"{folder / 'results.tsv'}:{number}: unparsed line: {line}")
    if set(facts) != {"annotation", "cells", "tree", "end"}:
        fail(f"unread report {folder / 'results.tsv'}: lines {' '.join(sorted(facts))}")
    annotated, unannotated = facts["annotation"]
    cells, files = facts["cells"]
    if facts["tree"][0] == 0:
        fail(f"{lane}: no clock tree from core_clk")
    if annotated == 0:
        fail(f"{lane}: the VCD annotates no pin under scope {args.scope.format(lane=lane)}")
    if annotated < ANNOTATED_SHARE * (annotated + unannotated):
        fail(f"{lane}: the VCD annotates {annotated} of {annotated + unannotated} pins")
    if power_switching(folder) <= 0:
        fail(f"{lane}: no activity in the VCD under scope {args.scope.format(lane=lane)}")
    if files != len(regfiles):
        fail(f"{lane}: sta finds {files} register files, the netlist {len(regfiles)}")
    power = read_json(folder / "power.json")
    macros_power = read_json(folder / "macros.json")
    tree = read_json(folder / "tree.json")
    try:
        total = {kind: power["Total"][kind] * 1e3 for kind in ("internal", "switching", "leakage", "total")}
        clock = sum(entry["total"] for entry in tree) * 1e3
        each = [entry["total"] * 1e3 for entry in macros_power]
    except (KeyError, TypeError) as error:
        fail(f"unread report {folder}: {error}")
    if len(each) != len(regfiles) or total["total"] <= 0:
        fail(f"unread report {folder}: {len(each)} register files, total {total['total']} mW")
    return {"lane": lane, "cells": cells, "pins annotated": annotated, "internal_mw": total["internal"],
            "switching_mw": total["switching"], "leakage_mw": total["leakage"], "total_mw": total["total"],
            "logic_mw": total["total"] - sum(each), "clock_mw": clock, "clock_pct": 100 * clock / total["total"],
            "regfiles_mw": sum(each), "regfile_mean_mw": sum(each) / len(each),
            "regfile_pct": 100 * sum(each) / total["total"], "with_limit_mw": total["total"] + len(each) * regfile_limit_mw}

started = time.time()
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    problems = [problem for problem in pool.map(session, args.lanes) if problem]
times["sta"] = time.time() - started
if problems:
    fail("; ".join(problems))
rows = [lane_figures(lane) for lane in args.lanes]

# The figure that sign-off counts for a lane at the top: its own run
signoff = None
if args.signoff_lane:
    report = read_json(args.signoff_lane)
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "macro_power_mw", "workload_ns"]
    absent = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if absent:
        fail(f"unread report {args.signoff_lane}: no {' '.join(absent)}")
    signoff = {name: float(figures[name]) for name in wanted}

    # Sign-off's power and macro figures hold the limits' power on top of Liberty's
    total = signoff["internal_power_mw"] + signoff["switching_power_mw"] + signoff["leakage_power_mw"]
    files = signoff["macro_power_mw"] - len(regfiles) * regfile_limit_mw
    if abs(total + len(regfiles) * regfile_limit_mw - signoff["power_mw"]) > 0.01 * signoff["power_mw"]:
        fail(f"{args.signoff_lane}: power_mw {signoff['power_mw']:.3f} is not Liberty's {total:.3f} mW and "
             f"{len(regfiles)} x {regfile_limit_mw:g} mW")
    rows.append({"lane": "own run", "cells": "", "pins annotated": "", "internal_mw": signoff["internal_power_mw"],
                 "switching_mw": signoff["switching_power_mw"], "leakage_mw": signoff["leakage_power_mw"],
                 "total_mw": total, "logic_mw": total - files, "clock_mw": signoff["clock_power_mw"],
                 "clock_pct": 100 * signoff["clock_power_mw"] / total, "regfiles_mw": files,
                 "regfile_mean_mw": files / len(regfiles), "regfile_pct": 100 * files / total,
                 "with_limit_mw": signoff["power_mw"]})

# Tables
columns = ["lane", "cells", "pins annotated", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "logic_mw",
           "clock_mw", "clock_pct", "regfiles_mw", "regfile_mean_mw", "regfile_pct", "with_limit_mw"]


def cell(value, width=0, digits=3):
    return f"{value:{width}.{digits}f}" if isinstance(value, float) else f"{value:>{width}}"


with open(out / "lane_power.csv", "w") as table:
    table.write(",".join(columns) + "\n")
    for row in rows:
        table.write(",".join(cell(row[column]) for column in columns) + "\n")
counts = window["counts"]
staging = [("window cycles", cycles), ("any bank written", counts["write"]), ("any bank read", counts["read"]),
           ("one bank written and the other read", counts["write_read_other"]),
           ("one bank written and read", counts["write_read_same"])]
with open(out / "staging.csv", "w") as table:
    table.write("figure,cycles,fraction\n")
    for name, count in staging:
        table.write(f"{name},{count},{count / cycles:.4f}\n")

source = f"{vcd} of an earlier run" if args.vcd else f"{bench['plusargs'][0]}, {frames} segments"
lines = [f"Workload {source}, window after segment {warm}: "
         f"{window['start'] / 1000:.1f} to {window['end'] / 1000:.1f} ns, {cycles} cycles of {window['period']:.1f} ps",
         "",
         f"{'lane':8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'logic':>7} {'clock':>6} "
         f"{'clock%':>6} {'files':>7} {'file':>6} {'files%':>6} {'+limits':>8}"]
for row in rows:
    lines.append(" ".join([f"{row['lane']:8}", cell(row["internal_mw"], 9), cell(row["switching_mw"], 9),
                           cell(row["leakage_mw"], 8), cell(row["total_mw"], 8), cell(row["logic_mw"], 7),
                           cell(row["clock_mw"], 6), cell(row["clock_pct"], 6, 1),
                           cell(row["regfiles_mw"], 7), cell(row["regfile_mean_mw"], 6), cell(row["regfile_pct"], 6, 1),
                           cell(row["with_limit_mw"], 8)]))
lines += ["", "mW at the typical corner. clock: the clock tree (buffers, inverters and clock gates from core_clk),",
          f"files: the register files by Liberty, file: their mean, +limits: with {regfile_limit_mw:g} mW added to each of",
          f"the {len(regfiles)} files as sign-off adds it."]
if signoff:
    lines += [f"own run: the lane's sign-off ({args.signoff_lane}) on its own bench over {signoff['workload_ns']:.0f} ns,"
              f" power_mw {signoff['power_mw']:.3f} and macro_power_mw {signoff['macro_power_mw']:.3f} with the limits"
              f" added."]
lines += ["", "Staging banks, sampled before each rising edge of core_clk:"]
lines += [f"  {name:38} {count:7d} {count / cycles:7.4f}" for name, count in staging]
lines += ["", "Run times: " + ", ".join(f"{name} {value:.0f} s" for name, value in times.items())]
if rate is not None:
    lines.append(f"Bench: rx_beats_per_kcycle {rate}")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
measured = [row for row in rows if row["lane"] in args.lanes]
print(f"POWER PASS {len(measured)} lanes over {cycles} cycles, lane power {min(row['total_mw'] for row in measured):.2f} to "
      f"{max(row['total_mw'] for row in measured):.2f} mW, write one bank and read the other in "
      f"{counts['write_read_other'] / cycles:.1%} of cycles")
