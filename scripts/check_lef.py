#!/usr/bin/env python3
import argparse
import re
import sys

# DEF ORIENTATIONS
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    units = 1000.0
    pins = {}
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS"):
                break
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for entry in " ".join(text).split(" ;"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        shapes = []
        layer = box = None
        for token in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if token.group(1):
                layer = token.group(1)
                box = [int(token.group(n)) for n in range(2, 6)]
                continue
            x, y, orient = int(token.group(6)), int(token.group(7)), token.group(8)
            corners = [ORIENT[orient](box[0], box[1]), ORIENT[orient](box[2], box[3])]
            xs = sorted(x + dx for dx, _ in corners)
            ys = sorted(y + dy for _, dy in corners)
            shapes.append((layer, round(xs[0] / units, 3), round(ys[0] / units, 3),
                           round(xs[1] / units, 3), round(ys[1] / units, 3)))
        pins[name.group(1).replace("\\", "")] = sorted(shapes)
    return pins


def lef_pins(path):
    pins = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                pins[name].sort()
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name].append((layer, *[round(float(value), 3) for value in words[1:5]]))
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="layout", required=True)
args = parser.parse_args()

layout = def_pins(args.layout)
abstract = lef_pins(args.lef)
faults = []
for name, shapes in sorted(layout.items()):
    if name not in abstract:
        faults.append(f"{name}: missing from the LEF")
    elif abstract[name] != shapes:
        faults.append(f"{name}: LEF {abstract[name]} against DEF {shapes}")
for name in sorted(set(abstract) - set(layout)):
    faults.append(f"{name}: in the LEF only")

for fault in faults[:20]:
    print(f"FAIL  {fault}")
if len(faults) > 20:
    print(f"      and {len(faults) - 20} more")
shapes = sum(len(shapes) for shapes in layout.values())
print(f"{'PASS' if not faults and layout else 'FAIL'}  {len(layout)} pins ({shapes} shapes) in the DEF, "
      f"{len(abstract)} in the LEF, {len(faults)} differ")
sys.exit(0 if not faults and layout else 1)
