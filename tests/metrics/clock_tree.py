#!/usr/bin/env python3
# Insertion delay and skew per clock from report_clock_latency: clock_tree.py REPORT MAX_SKEW MAX_INSERTION CLOCK...
import re
import sys
from pathlib import Path


def fail(message):
    print(f"CLOCK FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: clock_tree.py REPORT MAX_SKEW MAX_INSERTION CLOCK... (limits in the report's time unit)")
report = Path(sys.argv[1])
max_skew = float(sys.argv[2])
max_insertion = float(sys.argv[3])
clocks = sys.argv[4:]
if not report.is_file():
    fail(f"{report} not found")

# Each clock has a block per transition, closed by its latency and skew lines:
#   Clock core_clk / rise -> rise / min max / ... / 453.48 686.59 latency / 233.10 skew
figures = {}
clock = transition = None
latency = None
number = r"(-?\d+(?:\.\d+)?)"
for line_number, line in enumerate(report.read_text().splitlines(), 1):
    text = line.strip()
    if match := re.fullmatch(r"Clock (\S+)", text):
        clock, transition = match.group(1), None
    elif match := re.fullmatch(r"(rise|fall) -> (rise|fall)", text):
        transition = text
    elif clock and transition and (match := re.fullmatch(rf"{number}\s+{number}\s+latency", text)):
        latency = (float(match.group(1)), float(match.group(2)))
    elif clock and transition and latency and (match := re.fullmatch(rf"{number}\s+skew", text)):
        figures.setdefault(clock, []).append((transition, latency[0], latency[1], float(match.group(1))))
        latency = transition = None
    elif transition and text.endswith("skew"):
        fail(f"{report}:{line_number}: unparsed line: {text}")

print(f"{'clock':10} {'edges':14} {'min':>8} {'max':>8} {'skew':>8}")
problems = []
for name in clocks:
    edges_found = sorted(edges for edges, *_ in figures.get(name, []))
    if edges_found != ["fall -> fall", "rise -> rise"]:
        problems.append(f"{name} has latencies for {edges_found or 'no edges'} in {report}, not for both edges")
        continue
    for edges, low, high, skew in figures[name]:
        print(f"{name:10} {edges:14} {low:8.1f} {high:8.1f} {skew:8.1f}")
        if skew > max_skew:
            problems.append(f"{name} {edges}: skew {skew:g} above {max_skew:g}")
        if high > max_insertion:
            problems.append(f"{name} {edges}: insertion delay {high:g} above {max_insertion:g}")
if problems:
    for problem in problems:
        print(problem)
    fail(f"{report}: {len(problems)} problems")
print(f"CLOCK PASS {report}: {len(clocks)} clocks within skew {max_skew:g} and insertion delay {max_insertion:g}")
