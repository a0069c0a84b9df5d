#!/usr/bin/env python3
# Checks that a written SDC stands alone: no source, no variable, no path into the machine's tools or kit
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"SDC FAIL {message}")
    sys.exit(1)


# The line without its braced words. Flop names from synthesis hold a '$',
# which is literal inside braces and a variable outside them.
def unbraced(line):
    kept = []
    depth = 0
    escaped = False
    for character in line:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
            continue
        elif character == "}" and depth:
            depth -= 1
            continue
        if not depth:
            kept.append(character)
    if depth:
        return None
    return "".join(kept)


parser = argparse.ArgumentParser(description="Fails on an SDC that needs anything beyond the design and its libraries")
parser.add_argument("sdc", type=Path)
parser.add_argument("--design", required=True, help="the current_design the file must name")
args = parser.parse_args()

if not args.sdc.is_file() or args.sdc.stat().st_size == 0:
    fail(f"{args.sdc} is missing or empty")
text = args.sdc.read_text()
findings = []
for number, line in enumerate(text.splitlines(), 1):
    for path in ("/opt", "/usr"):
        if path in line:
            findings.append(f"{number}: {path}")
    if line.lstrip().startswith("#"):
        continue
    bare = unbraced(line)
    if bare is None:
        findings.append(f"{number}: unbalanced braces")
    elif "$" in bare:
        findings.append(f"{number}: variable")
    elif re.match(r"\s*source\b", bare):
        findings.append(f"{number}: source")
if findings:
    fail(f"{args.sdc}: {len(findings)} findings, first {'; '.join(findings[:5])}")
if not re.search(rf"^current_design {re.escape(args.design)}$", text, re.M):
    fail(f"{args.sdc}: no current_design {args.design}")
clocks = len(re.findall(r"^create_clock ", text, re.M))
if not clocks:
    fail(f"{args.sdc}: no clock")
print(f"SDC PASS {args.sdc}: {len(text.splitlines())} lines, {clocks} clocks")
