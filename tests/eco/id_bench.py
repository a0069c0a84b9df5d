#!/usr/bin/env python3
# The top bench's ID and IDCODE tests on a top and a lane netlist, the simulator in SIM_RUN_CMD:
# id_bench.py [--expect-fail] --out DIR TB_DIR TOP_NETLIST LANE_NETLIST MODEL...
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TOP = "mirid_rsc"
LANE = "rsc_lane"

# The bench's runs that read the two values: registers reads ID at 0x000
# (reset value, after a write, a byte read and the address map), tap_bist
# reads IDCODE (after power-up, after a TMS reset, after loading IDCODE, its
# length, a paused shift and after trst_n with tck stopped).
RUNS = [("registers", "ID"), ("tap_bist", "IDCODE")]

# The bench's messages for a wrong value; those with two groups give the
# expected and the seen 32-bit word.
MISMATCHES = {
    "ID": [
        re.compile(r"register ID\b[^:]*at 000: expected ([0-9a-f]{8}), seen ([0-9a-f]{8})$"),
        re.compile(r"byte read of ID: expected ([0-9a-f]{8}), seen ([0-9a-f]{8})$"),
        re.compile(r"register word 000\b[^:]*at 000: expected ([0-9a-f]{8}), seen ([0-9a-f]{8})$"),
    ],
    "IDCODE": [
        re.compile(r"IDCODE [^:]*: expected ([0-9a-f]{8}), seen ([0-9a-f]{8})$"),
        re.compile(r"IDCODE register with code 0001: shifted out [0-9a-f]+ for [0-9a-f]+, expected [0-9a-f]+$"),
        re.compile(r"IDCODE shifted with a pause after \d+ bits: out [0-9a-f]+ for [0-9a-f]+$"),
    ],
}
ERROR = re.compile(r"^ERROR: (?:cycle \d+: )?(.*)$")


def verdict(passed, message):
    print(f"ID BENCH {'PASS' if passed else 'FAIL'} {message}")
    sys.exit(0 if passed else 1)


def fail(message):
    verdict(False, message)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        fail(f"arguments: {message}")


parser = Parser(description="The top bench's ID and IDCODE tests on gate-level netlists; with --expect-fail it "
                            "passes only when both values differ from the bench's")
parser.add_argument("--out", required=True, help="build folder")
parser.add_argument("--expect-fail", action="store_true",
                    help="pass only when both runs fail on the ID register and the IDCODE, and on nothing else")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulator run")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the bench's files")
parser.add_argument("--pkg", help="rsc_pkg source (default: rtl/rsc_pkg.sv beside the bench folder)")
parser.add_argument("tb", help="bench folder: the repository's tb/ or a patched copy's")
parser.add_argument("top_netlist", help=f"netlist of {TOP}")
parser.add_argument("lane_netlist", help=f"netlist of {LANE}")
parser.add_argument("models", nargs="+", help="memory models and the fault package (the Makefile's mirid_rsc.models)")
args = parser.parse_args()

command = os.environ.get("SIM_RUN_CMD", "")
if not command:
    fail("SIM_RUN_CMD does not name the simulator")
tb = Path(args.tb).resolve()
if not tb.is_dir():
    fail(f"bench folder {args.tb} not found")

# The bench's top and files from the design description, each taken by its name from the bench folder
try:
    bench = json.loads(Path(args.design).read_text())["bench"]
    bench_top = bench["top"]
    bench_files = [tb / Path(name).name for name in bench["files"]]
    # The bench sets no timescale; sign-off's default is design.json's, else 1ns/1ps. Without it the
    # simulator's own unit made the bench's half-nanosecond clocks run into its watchdog.
    timescale = bench.get("timescale") or "1ns/1ps"
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no bench in {args.design}: {error}")
pkg = Path(args.pkg).resolve() if args.pkg else tb.parent / "rtl" / "rsc_pkg.sv"
for source in [pkg, *bench_files, Path(args.top_netlist), Path(args.lane_netlist), *map(Path, args.models)]:
    if not source.is_file():
        fail(f"{source} not found")
for netlist, module in ((args.top_netlist, TOP), (args.lane_netlist, LANE)):
    if not re.search(rf"^module\s+{module}\b", Path(netlist).read_text(), re.M):
        fail(f"{netlist} has no module {module}")

# A model that the bench also lists (the fault package) is read once, from the bench folder.
bench_names = {path.name for path in bench_files}
models = [Path(model).resolve() for model in args.models if Path(model).name not in bench_names]
expected_values = {}
bench_text = bench_files[-1].read_text()
for name, key in (("ID", "DESIGN_ID"), ("IDCODE", "TAP_IDCODE")):
    match = re.search(rf"\b{key}\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", bench_text)
    expected_values[name] = match.group(1).replace("_", "").lower() if match else "?"

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
cells = out / "cells.v"
with open(out / "cells.log", "w") as log:
    if subprocess.run([sys.executable, ROOT / "tests" / "scan" / "cell_models.py", cells], stdout=log,
                      stderr=subprocess.STDOUT).returncode != 0:
        fail(f"no cell models, see {out / 'cells.log'}")

# Both runs at once, each in a session of its own so that a time-out ends its whole group.
sources = [str(pkg), str(Path(args.top_netlist).resolve()), str(Path(args.lane_netlist).resolve()),
           *map(str, models), "-v", str(cells), *map(str, bench_files)]
jobs = {}
for test, _ in RUNS:
    run = [*shlex.split(command), "--timescale", timescale, "--top", bench_top, *sources, f"+test={test}"]
    (out / f"{test}.cmd").write_text(f"cd {out} && {shlex.join(run)}\n")
    log = open(out / f"{test}.log", "w")
    jobs[test] = (subprocess.Popen(run, cwd=out, stdout=log, stderr=subprocess.STDOUT, start_new_session=True),
                  log, time.monotonic())
status = {}
try:
    while len(status) < len(jobs):
        time.sleep(0.5)
        for test, (process, log, start) in jobs.items():
            if test in status:
                continue
            code = process.poll()
            if code is None and time.monotonic() - start > args.timeout:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            elif code is None:
                continue
            log.close()
            status[test] = (code, time.monotonic() - start)
finally:
    # Interrupted: end the runs that this script started.
    for test, (process, _, _) in jobs.items():
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()

# Each run must reach the bench's own end: its summary line, then one verdict.
problems = []
found = {}
for test, value in RUNS:
    code, seconds = status[test]
    log_path = out / f"{test}.log"
    lines = log_path.read_text(errors="replace").splitlines()
    errors = [ERROR.match(line).group(1) for line in lines if ERROR.match(line)]
    for message in errors[:12]:
        print(f"  {test}: {message}")
    verdicts = [line.strip() for line in lines if re.fullmatch(r"\s*BENCH (PASS|FAIL)\s*", line)]
    summary = [line for line in lines if line.startswith(f"bench: test={test} ")]
    print(f"  {test}: {verdicts[-1] if verdicts else 'no verdict'}, {len(errors)} errors, exit {code}, {seconds:.0f} s")
    if code is None:
        problems.append(f"{test} timed out after {args.timeout} s, see {log_path}")
        continue
    if code != 0 or len(summary) != 1 or len(verdicts) != 1:
        problems.append(f"{test} did not reach its end (exit {code}, {len(verdicts)} verdicts), see {log_path}")
        continue
    if not args.expect_fail:
        if verdicts[0] != "BENCH PASS" or errors:
            problems.append(f"{test}: {verdicts[0]} with {len(errors)} errors, see {log_path}")
        continue
    # Expected failure: every message is a mismatch of this run's value, and the words agree.
    if verdicts[0] != "BENCH FAIL":
        problems.append(f"{test} passed, so the bench does not tell {value} apart, see {log_path}")
        continue
    pairs = set()
    others = []
    for message in errors:
        match = next((m for pattern in MISMATCHES[value] if (m := pattern.match(message))), None)
        if match is None:
            others.append(message)
        elif match.groups():
            pairs.add(match.groups())
    if others:
        problems.append(f"{test} failed on more than {value}: {others[0]}, see {log_path}")
    elif len(pairs) != 1 or any(expected == seen for expected, seen in pairs):
        problems.append(f"{test}: {value} mismatches do not agree on one expected and one read value: "
                        f"{sorted(pairs)}, see {log_path}")
    else:
        expected, seen = pairs.pop()
        found[value] = f"{value} reads {seen} where the bench expects {expected} ({len(errors)} messages)"

where = f"{args.tb} on {args.top_netlist}"
if problems:
    fail(f"{where}: " + "; ".join(problems))
if args.expect_fail:
    verdict(True, f"{where}: fails as expected, on both values and nothing else: {found['ID']}; {found['IDCODE']}")
verdict(True, f"{where}: ID {expected_values['ID']} and IDCODE {expected_values['IDCODE']} read as the bench expects "
              f"({', '.join(f'{test} {status[test][1]:.0f} s' for test, _ in RUNS)})")
