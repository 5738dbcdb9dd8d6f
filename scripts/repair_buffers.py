#!/usr/bin/env python3
"""Repair buffers of a layout's DEFs by the name that the layout tool's repair gave them:
load_slew (slew and capacitance), fanout, max_length (long wires), split, wire and gain
(buffer trees of design repair), rebuffer (setup repair) and the rest. Usage:
repair_buffers.py LABEL=DEF ..."""
import collections
import re
import sys

PATTERN = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|gain|buffer)\d")


def count(path):
    counts = collections.Counter()
    section = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if section and len(words) > 2 and words[0] == "-":
            match = PATTERN.match(words[1].replace("\\", ""))
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    stages = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not stages:
        sys.exit(__doc__)
    tables = [(label, count(path)) for label, path in stages]
    kinds = sorted({kind for _, counts in tables for kind in counts})
    print(f"{'kind':<12}" + "".join(f"{label:>12}" for label, _ in tables))
    for kind in kinds + ["all"]:
        row = [sum(counts.values()) if kind == "all" else counts[kind] for _, counts in tables]
        print(f"{kind:<12}" + "".join(f"{value:>12,}" for value in row))


if __name__ == "__main__":
    main()
