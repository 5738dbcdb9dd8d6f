#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path
from statistics import median

# The sign-off drop analysis runs at the workload's power. 1.2% there is 1.5% at 1.25 times.
LIMIT_PCT = 1.2
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")


def output_pins(lef_paths):
    outputs = set()
    for path in lef_paths:
        text = open(path).read()
        for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            for pin, shapes in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"DIRECTION OUTPUT", shapes):
                    outputs.add((master, pin))
    return outputs


def clock_cells(def_path, outputs):
    # Clock buffers and inverters drive a net that the tree builder marked as a clock net,
    # and clock gates are found by their master.
    masters, cells = {}, set()
    section, connections, is_clock, in_connections = None, [], False, False
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            masters[name] = words[2]
            if CLOCK_GATE.match(words[2]):
                cells.add(name)
        elif section == "NETS":
            if words[0] == "-":
                connections, is_clock, in_connections = [], False, True
            if in_connections:
                connections += re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0])
                in_connections = "+" not in line and not line.rstrip().endswith(";")
            is_clock = is_clock or re.search(r"\+ USE CLOCK\b", line) is not None
            if line.rstrip().endswith(";") and is_clock:
                for instance, pin in connections:
                    instance = instance.replace("\\", "")
                    if (masters.get(instance), pin) in outputs:
                        cells.add(instance)
    return {cell: masters[cell] for cell in cells}


def read_voltages(path):
    voltages = {}
    with open(path) as stream:
        rows = csv.DictReader(stream)
        if not rows.fieldnames or not {"Instance", "Voltage", "X location", "Y location"} <= set(rows.fieldnames):
            raise SystemExit(f"FAIL  {path} has no Instance, Voltage and location columns")
        for row in rows:
            try:
                volts = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL  {path}: unreadable row for {row.get('Instance')}")
            name = row["Instance"].replace("\\", "")
            voltages.setdefault(name, []).append((volts, place))
    return voltages


def main():
    parser = argparse.ArgumentParser(description="Holds every clock buffer and clock gate to its own "
                                     "static drop limit, rail by rail, from the sign-off drop results.")
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv files from the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the sign-off run read")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF, for output pins")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power corner, V")
    args = parser.parse_args()

    rails = sorted(Path(args.ir).glob("*.voltage.csv"))
    if not rails:
        print(f"FAIL  no IR results in {args.ir}: run the sign-off drop analysis first")
        return 1
    if not Path(args.def_file).is_file():
        print(f"FAIL  no layout {args.def_file}")
        return 1
    cells = clock_cells(args.def_file, output_pins(args.lef))
    gates = sum(1 for master in cells.values() if CLOCK_GATE.match(master))
    if not cells:
        print(f"FAIL  no clock buffer or clock gate in {args.def_file}")
        return 1
    print(f"{len(cells)} clock buffers and gates ({gates} gates), limit {LIMIT_PCT}% of {args.supply} V")

    # DROP PER RAIL
    # A rail whose nodes sit near 0 V is a ground rail, and its drop is the rise above 0 V.
    failures = 0
    for path in rails:
        rail = path.name.removesuffix(".voltage.csv")
        voltages = read_voltages(path)
        nominal = args.supply if median(v for rows in voltages.values() for v, _ in rows) > args.supply / 2 else 0.0
        missing = sorted(set(cells) - set(voltages))
        drops = sorted(((max(abs(v - nominal) for v, _ in voltages[cell]), cell) for cell in cells if cell in voltages),
                       reverse=True)
        over = [(drop, cell) for drop, cell in drops if 100 * drop / args.supply > LIMIT_PCT]
        worst, worst_cell = drops[0] if drops else (0.0, "none")
        place = voltages[worst_cell][0][1] if worst_cell in voltages else (0.0, 0.0)
        good = not missing and not over
        failures += not good
        print(f"{'ok   ' if good else 'FAIL '} {rail}: worst clock cell {100 * worst / args.supply:.2f}% "
              f"({1e3 * worst:.1f} mV) at {worst_cell} ({cells.get(worst_cell, '-')}, {place[0]:g}, {place[1]:g}), "
              f"{len(over)} over the limit")
        for drop, cell in over[:10]:
            print(f"      {cell} ({cells[cell]}) {100 * drop / args.supply:.2f}%")
        if missing:
            print(f"      {len(missing)} clock cells without a voltage, first {missing[0]}")
    print("clock cell drop " + ("FAIL" if failures else f"within {LIMIT_PCT}% on every rail"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
