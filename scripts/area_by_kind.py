#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = [
    ("antenna diodes", re.compile(r"^macro_diode_|^ANTENNA")),
    ("clock trunk", re.compile(r"^clock_(trunk|tap|macro_tap)_")),
    ("clock tree", re.compile(r"^clkbuf_|^clkload|^clock_gate_feed_")),
    ("clock pads", re.compile(r"^clock_(pad|apart)_")),
    ("clock gate copies", re.compile(r"^clock_gate_copy_")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|gain|buffer)\d")),
    ("resized or remapped", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]


def read_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            sizes[name] = width * height
            if "CLASS BLOCK" in body:
                blocks.add(name)
    return sizes, blocks


def read_components(path):
    components = {}
    section = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not section:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        components[words[1]] = words[2]
    return components


def core_area(path):
    """The rows' bounding box in um2, with the row height of the kit's core site."""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("ROW "):
            words = line.split()
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            x0, y0 = min(x0, x), min(y0, y)
            x1, y1 = max(x1, x + count * step), max(y1, y + 3.78 * units)
        if line.startswith("COMPONENTS"):
            break
    return (x1 - x0) * (y1 - y0) / units ** 2


def kind_of(name, master, blocks):
    if master in blocks:
        return "macros"
    if re.match(r"sg13g2_(fill|decap)", master):
        return "fill"
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Cell count and area by kind at each stage of a layout.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("stages", nargs="+", help="LABEL=DEF")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    order = ["logic"] + [kind for kind, _ in KINDS] + ["tie cells"]
    table = []
    utilizations = []
    for stage in args.stages:
        label, path = stage.split("=", 1)
        counts = {kind: [0, 0.0] for kind in order}
        macro_area = 0.0
        for name, master in read_components(path).items():
            if master not in sizes:
                sys.exit(f"area_by_kind: no LEF size for {master} ({name})")
            kind = kind_of(name.replace("\\", ""), master, blocks)
            if kind == "macros":
                macro_area += sizes[master]
            if kind in ("macros", "fill"):
                continue
            counts[kind][0] += 1
            counts[kind][1] += sizes[master]
        utilizations.append((sum(c[1] for c in counts.values()) + macro_area) / core_area(path))
        table.append((label, counts))

    header = ["kind"] + [label for label, _ in table]
    rows = [[kind] + [f"{counts[kind][0]:,} / {counts[kind][1] / 1e6:.3f}" for _, counts in table] for kind in order]
    rows.append(["all"] + [f"{sum(c[0] for c in counts.values()):,} / "
                           f"{sum(c[1] for c in counts.values()) / 1e6:.3f}" for _, counts in table])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    rows.append(["utilization"] + [f"{value:.1%}" for value in utilizations])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
