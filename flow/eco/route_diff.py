#!/usr/bin/env python3
"""What an ECO changed between two DEF files of one block.

Prints the components added, removed, moved or given another master, the
nets whose connections or wires differ, and the layers and vias of the wire
pieces that differ. Exits 1 if a cell changed, or with --max-nets, if more
nets than that were rerouted.
"""
import argparse
import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ROUTE DIFF FAIL {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if match is None:
        fail(f"no {name} section in {path}")
    return match.group(1)


def entries(body):
    found = {}
    for item in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = item.split(None, 1)[0]
        found[name] = item.rstrip().rstrip(";")
    return found


def pieces(entry):
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)
    if len(routed) < 2:
        return collections.Counter()
    wires = re.split(r"\+\s*(?:SHAPE|USE|WEIGHT|SOURCE|PROPERTY)\b", routed[1])[0]
    return collections.Counter(" ".join(piece.split()) for piece in re.split(r"\bNEW\b", wires) if piece.strip())


def connections(entry):
    head = re.split(r"\+", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--max-nets", type=int)
    arguments = parser.parse_args()

    texts = [Path(path).read_text() for path in (arguments.base, arguments.revised)]
    paths = (arguments.base, arguments.revised)

    # Components
    components = []
    for text, path in zip(texts, paths):
        found = {}
        for name, entry in entries(section(text, "COMPONENTS", path)).items():
            master = entry.split()[1]
            place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            found[name] = (master, place.groups()[1:] if place else None)
        components.append(found)
    base, revised = components
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    moved = sorted(name for name in set(base) & set(revised) if base[name][1] != revised[name][1])
    resized = sorted(name for name in set(base) & set(revised) if base[name][0] != revised[name][0])
    print(f"components: {len(base)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved, {len(resized)} with another master")

    # Special nets (supplies) stay as they are
    special = [section(text, "SPECIALNETS", path) for text, path in zip(texts, paths)]
    print(f"special nets: {'unchanged' if special[0] == special[1] else 'changed'}")

    # Nets
    nets = [entries(section(text, "NETS", path)) for text, path in zip(texts, paths)]
    new_nets = sorted(set(nets[1]) - set(nets[0]))
    lost_nets = sorted(set(nets[0]) - set(nets[1]))
    rewired = []
    rerouted = []
    layers = collections.Counter()
    for name in sorted(set(nets[0]) | set(nets[1])):
        before = nets[0].get(name, "")
        after = nets[1].get(name, "")
        if before == after:
            continue
        if connections(before) != connections(after):
            rewired.append(name)
        old_pieces = pieces(before)
        new_pieces = pieces(after)
        if old_pieces != new_pieces:
            rerouted.append(name)
            for piece in (old_pieces - new_pieces) + (new_pieces - old_pieces):
                words = piece.split()
                layers[words[0]] += 1
                for word in words[1:]:
                    if re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("MASK", "RECT"):
                        layers[word] += 1
    print(f"nets: {len(nets[0])} in the base, {len(new_nets)} added, {len(lost_nets)} removed, "
          f"{len(rewired)} with other pins, {len(rerouted)} with other wires "
          f"({100.0 * len(rerouted) / max(len(nets[0]), 1):.3f}%)")
    print("rerouted: " + " ".join(rerouted))
    print("layers and vias of the changed wire pieces: " +
          " ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    if added or removed or moved or resized or special[0] != special[1]:
        print("ROUTE DIFF FAIL a cell or supply wire changed")
        sys.exit(1)
    if arguments.max_nets is not None and len(rerouted) > arguments.max_nets:
        print(f"ROUTE DIFF FAIL {len(rerouted)} nets rerouted, more than {arguments.max_nets}")
        sys.exit(1)
    print("ROUTE DIFF PASS metal and vias only")


if __name__ == "__main__":
    main()
