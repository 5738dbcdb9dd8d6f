#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--scale", type=float, required=True, help="factor on every wire capacitance")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Ground and coupling capacitances and each net's total are scaled. Resistances and the
# pins' own loads stay.
section = None
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * args.scale:.6g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            line = " ".join(words[:-1]) + f" {float(words[-1]) * args.scale:.6g}\n"
        target.write(line)
