#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
INSTANCE = re.compile(r"^\(INSTANCE (\S+)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) (\w+)\)")
NOTE = re.compile(r"^NOTE block \d+ .* vertices (\d+) triangles (\d+) lookups (\d+)")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)")
SCALE_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

# Units by their instance below the top, in the order of the data flow
UNITS = [
    ("voxel input", r"u_voxel_input$"),
    ("slice store", r"u_slice_store$"),
    ("voxel lanes", r"g_voxel_lane\[\d+\]$"),
    ("vertex counter", r"u_vertex_counter$"),
    ("crossing compaction", r"u_crossing_compactor$"),
    ("divider lanes", r"g_divider_lane\[\d+\]$"),
    ("vertex output", r"u_vertex_output$"),
    ("edge-index caches", r"u_edge_index_cache$"),
    ("cube assembly", r"u_cube_assembler$"),
    ("surface-cube compaction", r"u_cube_compactor$"),
    ("emit lanes", r"g_emit_lane\[\d+\]$"),
    ("case tables", r"C\d$"),
    ("lookup unit", r"u_lookup_unit$"),
    ("triangle output", r"u_triangle_output$"),
]

SLICE_MACROS = [f"u_slice_store/P{m}" for m in range(4)]
CACHE_MACROS = [f"u_edge_index_cache/E{m}{half}" for m in range(8) for half in "ab"]
TABLE_MACROS = [f"C{m}" for m in range(4)]

ROWS = [
    ("run length, cycles", "run cycles", "{:.0f}"),
    ("window, cycles", "cycles", "{:.0f}"),
    ("net toggles a cycle", "toggles", "{:.0f}"),
] + [(f"  {label}", "unit " + label, "{:.0f}") for label, pattern in UNITS] + [
    ("gated clock edges a cycle", "gated clock edges", "{:.1f}"),
    ("P0-P3 writes a cycle", "P writes", "{:.3f}"),
    ("P0-P3 reads a cycle", "P reads", "{:.3f}"),
    ("E0a-E7b writes a cycle", "E writes", "{:.3f}"),
    ("E0a-E7b reads a cycle", "E reads", "{:.3f}"),
    ("C0-C3 reads a cycle", "C reads", "{:.3f}"),
    ("C0-C3 writes a cycle", "C writes", "{:.3f}"),
    ("crossings into divider lanes a cycle", "divider inputs", "{:.2f}"),
    ("divider lane clocks open", "divider gates", "{:.2f}"),
    ("emit lane clocks open", "emit gates", "{:.2f}"),
    ("triangles a cycle", "triangles", "{:.2f}"),
    ("lookups a cycle", "lookups", "{:.3f}"),
]

ESTIMATE_ROWS = [
    ("power estimate, mW", "estimate", "{:.1f}"),
    ("  macros", "estimate macros", "{:.1f}"),
    ("  clock network", "estimate clock", "{:.1f}"),
    ("  other cells", "estimate other", "{:.1f}"),
]


def read_saif(path):
    """Each net's time high in ps and toggle count, by path below the design, and the duration in ps."""
    nets = {}
    scope = []
    scale = 1.0
    duration = None
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            match = NET.match(line)
            if match:
                levels = [level for level in scope[2:] if level is not None]
                name = "/".join(levels + [match.group(1).replace("\\", "")])
                nets[name] = (int(match.group(3)) * scale, int(match.group(5)))
            elif INSTANCE.match(line):
                scope.append(INSTANCE.match(line).group(1).replace("\\", ""))
            elif line == "(NET":
                scope.append(None)
            elif line == ")" and scope:
                scope.pop()
            elif TIMESCALE.match(line):
                match = TIMESCALE.match(line)
                scale = int(match.group(1)) * SCALE_PS[match.group(2)]
            elif DURATION.match(line):
                duration = int(DURATION.match(line).group(1))
    if duration is None or not nets:
        sys.exit(f"{path}: no duration or no nets")
    return nets, duration * scale


def read_log(path):
    counts = {"vertices": 0, "triangles": 0, "lookups": 0}
    figures = {}
    verdict = None
    with open(path) as log:
        for line in log:
            match = NOTE.match(line)
            if match:
                for key, value in zip(counts, match.groups()):
                    counts[key] += int(value)
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH "):
                verdict = line.strip()
    if verdict != "BENCH PASS":
        sys.exit(f"{path}: the run did not end with BENCH PASS")
    return counts, figures


def read_signoff_power(folder):
    figures = json.loads((folder / "report.json").read_text())["figures"]
    macros = {}
    with open(folder / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"].endswith(".u_macro") and row["cell"].startswith("RM_"):
                name = row["instance"][:-len(".u_macro")].replace(".", "/")
                macros[name] = float(row["total_w"]) * 1000.0
    if sorted(macros) != sorted(SLICE_MACROS + CACHE_MACROS + TABLE_MACROS):
        sys.exit(f"{folder}: the power table does not list the 24 macros")
    return figures, macros


# The macro's Liberty power is an energy for each access, conditioned on its enable and
# read or write pins together. Taken from the pins' activity as independent, it goes with
# the square of the access rate. The clock network is held, and the other cells follow
# the net toggles.
def estimate(figures, reference, signoff):
    totals, macros = signoff
    macro_mw = sum(power * (figures["rate " + name] / reference["rate " + name]) ** 2
                   for name, power in macros.items())
    clock_mw = totals["clock_power_mw"]
    other_mw = (totals["power_mw"] - totals["macro_power_mw"] - clock_mw) * figures["toggles"] / reference["toggles"]
    return {"estimate": macro_mw + clock_mw + other_mw, "estimate macros": macro_mw,
            "estimate clock": clock_mw, "estimate other": other_mw}


def is_clock(name):
    return "clk" in name.rsplit("/", 1)[-1]


def measure(nets, cycles, period_ps):
    figures = {}

    def duty(name):
        if name not in nets:
            sys.exit(f"no net {name} in the activity file")
        return nets[name][0] / (cycles * period_ps)

    def mean(values):
        return sum(values) / len(values)

    # TOGGLES
    # The macros' behavioural models are left out, and clocks are counted as gated clock edges.
    data = {name: count for name, (high, count) in nets.items() if "/u_macro/" not in name and not is_clock(name)}
    figures["toggles"] = sum(data.values()) / cycles
    for label, pattern in UNITS:
        unit = re.compile(pattern)
        figures["unit " + label] = sum(count for name, count in data.items()
                                      if unit.match(name.split("/", 1)[0])) / cycles
    gates = [count for name, (high, count) in nets.items() if name.endswith("/gated_clk")]
    figures["gates"] = len(gates)
    figures["gated clock edges"] = sum(gates) / 2 / cycles

    # MACROS
    for name in SLICE_MACROS + CACHE_MACROS:
        figures["rate " + name] = duty(f"{name}/wr_en") + duty(f"{name}/rd_en")
    for name in TABLE_MACROS:
        figures["rate " + name] = duty(f"{name}/en")
    figures["P writes"] = mean([duty(f"{name}/wr_en") for name in SLICE_MACROS])
    figures["P reads"] = mean([duty(f"{name}/rd_en") for name in SLICE_MACROS])
    figures["E writes"] = mean([duty(f"{name}/wr_en") for name in CACHE_MACROS])
    figures["E reads"] = mean([duty(f"{name}/rd_en") for name in CACHE_MACROS])
    table_writes = mean([duty(f"{name}/write") for name in TABLE_MACROS])
    figures["C reads"] = mean([duty(f"{name}/en") for name in TABLE_MACROS]) - table_writes
    figures["C writes"] = table_writes

    # LANES
    figures["divider inputs"] = sum(duty(f"g_divider_lane[{n}]/u_divider_lane/in_valid") for n in range(8))
    figures["divider gates"] = mean([duty(f"g_divider_lane[{n}]/u_divider_lane/gate/enable") for n in range(8)])
    figures["emit gates"] = mean([duty(f"g_emit_lane[{n}]/u_emit_lane/gate/enable") for n in range(4)])
    return figures


def print_table(runs, columns, rows):
    cells = [[form.format(figures[key]) for figures in columns] for label, key, form in rows]
    width = max(len(label) for label, key, form in rows)
    column_width = [max(len(run), *(len(row[c]) for row in cells)) for c, run in enumerate(runs)]
    rule = "  ".join(["=" * width] + ["=" * w for w in column_width])
    print(rule)
    print("  ".join(["figure".ljust(width)] + [run.rjust(w) for run, w in zip(runs, column_width)]))
    print(rule)
    for (label, key, form), row in zip(rows, cells):
        print("  ".join([label.ljust(width)] + [cell.rjust(w) for cell, w in zip(row, column_width)]))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Switching activity of testbench runs over their windows")
    parser.add_argument("--dir", required=True, type=Path, help="folder of RUN.saif and RUN.log")
    parser.add_argument("--period-ns", type=float, default=6.25)
    parser.add_argument("--signoff", type=Path, help="sign-off output whose power is that of the first run")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    period_ps = args.period_ns * 1000.0
    columns = []
    logs = []
    for run in args.runs:
        nets, duration_ps = read_saif(args.dir / f"{run}.saif")
        counts, printed = read_log(args.dir / f"{run}.log")
        cycles = duration_ps / period_ps
        figures = measure(nets, cycles, period_ps)
        figures["cycles"] = cycles
        figures["run cycles"] = printed["cycles"]
        figures.update({key: count / cycles for key, count in counts.items()})
        columns.append(figures)
        logs.append(printed)

    starts = {printed.get("table_loaded_ns") for printed in logs} - {None}
    if len(starts) > 1:
        sys.exit(f"the runs end their table loads at different times: {sorted(starts)} ns")

    rows = ROWS
    if args.signoff:
        signoff = read_signoff_power(args.signoff)
        for figures in columns:
            figures.update(estimate(figures, columns[0], signoff))
        rows = ROWS + ESTIMATE_ROWS
    print_table(args.runs, columns, rows)
    print(f"{columns[0]['gates']} clock gates; windows from {args.dir}/RUN.saif")
    if args.signoff:
        print(f"estimate scaled from the sign-off power of {args.runs[0]} in {args.signoff}")
    else:
        print("no power estimate: no sign-off output of the first run was given")


if __name__ == "__main__":
    main()
