#!/usr/bin/env python3
"""Design description of a patched copy of the sources.

Every file that the patch changed is named at its copy, and every other file
keeps its own path, so that sign-off sees the unchanged RTL of a hardened
block as the same files that the block's own run judged.
"""
import argparse
import filecmp
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("copy", type=Path, help="root of the patched copy")
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    changed = []

    def place(path):
        copy = arguments.copy / path
        if not copy.is_file():
            return path
        if filecmp.cmp(path, copy, shallow=False):
            return path
        changed.append(path)
        return str(copy)

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    if not changed:
        print("DESIGN COPY FAIL the patch changed none of the design's files")
        sys.exit(1)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design of the patched copy: {' '.join(changed)} from {arguments.copy}")


if __name__ == "__main__":
    main()
