#!/usr/bin/env python3
# Manifest of a hand-off folder: every file with its sha256 and size, the commit and the build date
import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"MANIFEST FAIL {message}")
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Writes FOLDER/MANIFEST, and fails on a missing or unexpected file")
parser.add_argument("folder", type=Path)
parser.add_argument("files", nargs="+", type=Path, help="every file the hand-off holds")
parser.add_argument("--exclude", action="append", default=[], help="a subfolder with a hand-off of its own")
parser.add_argument("--notes", type=Path, help="a file of lines for the header")
args = parser.parse_args()

manifest = args.folder / "MANIFEST"
manifest.unlink(missing_ok=True)
expected = {path.resolve() for path in args.files}
excluded = [(args.folder / name).resolve() for name in args.exclude]
present = {path.resolve() for path in args.folder.rglob("*") if path.is_file() and path != manifest
           and not any(path.resolve().is_relative_to(folder) for folder in excluded)}
if missing := sorted(expected - present):
    fail(f"missing: {' '.join(str(path) for path in missing[:5])}")
if stray := sorted(present - expected):
    fail(f"{len(stray)} files that this build did not write: {' '.join(str(path) for path in stray[:5])}")

commit = git("rev-parse", "HEAD").strip()
changes = git("status", "--porcelain").splitlines()
lines = [
    f"# hand-off of {commit}" + (f", with {len(changes)} local changes:" if changes else ", without local changes"),
    *[f"#   {change}" for change in changes],
    *[f"# {note}" for note in (args.notes.read_text().splitlines() if args.notes else [])],
    f"# built {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}",
    "# sha256, bytes, file",
]
for path in sorted(expected, key=lambda path: path.relative_to(args.folder.resolve()).parts):
    lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {path.relative_to(args.folder.resolve())}")
manifest.write_text("\n".join(lines) + "\n")
print(f"MANIFEST PASS {manifest}: {len(expected)} files of {commit[:7]}{' with local changes' if changes else ''}")
