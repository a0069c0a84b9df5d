#!/usr/bin/env python3
"""Liberty files that hold only the spare cells, for mapping an ECO's logic.

The spare kinds and masters come from the spare placement script. Each kit
file that has one of them is copied with its header and those cells alone.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"SPARE LIBRARY FAIL {message}")
    sys.exit(1)


def spare_masters(script):
    text = Path(script).read_text()
    block = re.search(r"set spare_cells \{(.*?)\}", text, re.S)
    if block is None:
        fail(f"no spare_cells in {script}")
    words = block.group(1).split()
    return sorted({master for master in words[1::2]})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="script that places the spare groups")
    parser.add_argument("--suffix", default="_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    wanted = {master + arguments.suffix for master in spare_masters(arguments.spares)}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    found = set()
    for path in arguments.libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            continue
        kept = []
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else text.rstrip().rfind("}")
            if match.group(1) in wanted:
                kept.append(text[match.start():end])
                found.add(match.group(1))
        if kept:
            name = Path(path).name.removesuffix(".gz")
            (out / name).write_text(text[:starts[0].start()] + "".join(kept).rstrip() + "\n}\n")
    missing = wanted - found
    if missing:
        fail(f"no Liberty for {sorted(missing)}")
    print(f"spare cells: {' '.join(sorted(found))}")


if __name__ == "__main__":
    main()
