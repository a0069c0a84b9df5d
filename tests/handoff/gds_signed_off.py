#!/usr/bin/env python3
# Checks that a hand-off stream is the very file on which sign-off passed drc and lvs
import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"GDS SIGNOFF FAIL {message}")
    sys.exit(1)


def sha256(path):
    if not path.is_file():
        fail(f"{path} not found")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Compares a hand-off stream with the build's and with what sign-off's report read")
parser.add_argument("handoff", type=Path, help="the stream in the hand-off")
parser.add_argument("--gds", type=Path, required=True, help="the build's stream, as the sign-off configuration names it")
parser.add_argument("--report", type=Path, required=True, help="the level's sign-off report.json")
args = parser.parse_args()

ours, built = sha256(args.handoff), sha256(args.gds)
if ours != built:
    fail(f"{args.handoff} differs from {args.gds}")
if not args.report.is_file():
    fail(f"{args.report} not found")
try:
    report = json.loads(args.report.read_text())
    inputs, checks = report["inputs"], report["checks"]
except (ValueError, KeyError) as error:
    fail(f"{args.report}: unreadable ({error})")
read = [name for name, digest in inputs.items() if digest == ours]
if not read:
    fail(f"{args.report} read no file with the sha256 of {args.handoff}")
for name in ("drc", "lvs"):
    status = checks.get(name, {}).get("status")
    if status != "pass":
        fail(f"{args.report}: {name} is {status}")
print(f"GDS SIGNOFF PASS {args.handoff}: sha256 {ours[:16]}, as {' '.join(read)} on which drc and lvs passed")
