#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = (0.59, 0.65)
ASPECT = (1.24, 1.26)
STRIP_DENSITY = 0.60
HALO = 5.0
CHANNEL = (70.0, 90.0)
CHAINS = 16
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)")


def read_lef(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            sizes[name] = (width, height)
            if "CLASS BLOCK" in body:
                ys = [float(y) for pin, shapes in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S)
                      if "USE SIGNAL" in shapes or "USE" not in shapes
                      for y in re.findall(r"RECT\s+\S+\s+(\S+)\s+\S+\s+\S+", shapes)]
                pin_edges[name] = "bottom" if max(ys) < height / 2 else "top"
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            section = None
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and section is None:
            section = words[0]
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        record, statement = statement.split(), ""
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(record))
            design["components"][record[1]] = {
                "master": record[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) if place else None,
                "y": float(place.group(3)) if place else None,
                "orient": place.group(4) if place else None}
        elif section == "PINS":
            text = " ".join(record)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][record[1]] = {
                "x": float(place.group(1)) if place else None, "y": float(place.group(2)) if place else None,
                "layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL"}
        elif section == "BLOCKAGES" and record[1] == "PLACEMENT":
            numbers = [float(n) for n in re.findall(r"-?\d+", " ".join(record))]
            if "+ SOFT" not in " ".join(record) and "+ PARTIAL" not in " ".join(record):
                design["blockages"].append(tuple(numbers[-4:]))
        elif section == "NETS":
            text = " ".join(record)
            design["nets"][record[1]] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
    return design


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"export (\w+)\s*\??=\s*(.*)", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def check(args):
    failures = []

    def expect(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    sizes, pin_edges = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] * r[3] for r in rows) / dbu,
            max(r[1] for r in rows) / dbu + sizes["sg13g2_inv_1"][1])
    die = tuple(v / dbu for v in design["die"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # SHAPE
    aspect = core_width / core_height
    expect(ASPECT[0] <= aspect <= ASPECT[1], f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f} "
           f"east-west to north-south (target 1.25, {ASPECT[0]:.2f} to {ASPECT[1]:.2f})")

    # UTILIZATION
    boxes = {}
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        boxes[name] = (x, y, x + width, y + height)
    unplaced = [n for n, c in design["components"].items() if c["x"] is None]
    expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    macros = {n: boxes[n] for n, c in design["components"].items() if c["master"] in pin_edges}
    cells = {n: b for n, b in boxes.items() if n not in macros
             and not re.match(r"sg13g2_(fill|decap)", design["components"][n]["master"])}
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cells.values())
    utilization = (macro_area + cell_area) / (core_width * core_height)
    expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"utilization {100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
           f"target 62%, {100 * UTILIZATION[0]:.0f}% to {100 * UTILIZATION[1]:.0f}%)")

    # STRIPS
    logic = core_width - 2 * 740.0
    edges = [core[0], core[0] + logic * 380 / 1510]
    edges += [edges[1] + 740.0, edges[1] + 740.0 + logic * 820 / 1510]
    edges += [edges[3] + 740.0, core[2]]
    strips = ["west logic", "column A", "middle logic", "column B", "east logic"]

    # MACROS
    expect(len(macros) == 24, f"{len(macros)} macros")
    expect(all(design["components"][n]["orient"] in ("N", "FS") for n in macros),
           "macro orientations R0 or MX only: " + ", ".join(
               f"{n} {design['components'][n]['orient']}" for n in macros
               if design["components"][n]["orient"] not in ("N", "FS")))
    for name, box in sorted(macros.items()):
        component = design["components"][name]
        faces_up = (pin_edges[component["master"]] == "bottom") == (component["orient"] == "FS")
        partners = [other for other, b in macros.items() if other != name and abs(b[0] - box[0]) < 1.0
                    and CHANNEL[0] <= (b[1] - box[3] if faces_up else box[1] - b[3]) <= CHANNEL[1]]
        facing = [p for p in partners if ((pin_edges[design["components"][p]["master"]] == "bottom")
                                          == (design["components"][p]["orient"] == "FS")) != faces_up]
        expect(len(facing) == 1, f"{name} faces a partner across a channel of {CHANNEL[0]:.0f}-{CHANNEL[1]:.0f} um")
        key = re.search(r"(?:^|\.)([PEC])(\d)[ab]?\.u_macro$", name)
        center = (box[0] + box[2]) / 2
        if key:
            strip = "column A" if key.group(1) == "P" or (key.group(1) == "E" and int(key.group(2)) < 3) else \
                "column B" if key.group(1) == "E" else "middle logic"
            index = strips.index(strip)
            inside = edges[index] <= box[0] and box[2] <= edges[index + 1]
            if strip == "middle logic":
                inside = inside and box[1] >= core[1] + core_height / 2
            expect(inside, f"{name} in {strip}" + (" north half" if strip == "middle logic" else ""))
        keep_out = [(box[0] - HALO, box[1] - HALO, box[0], box[3] + HALO),
                    (box[2], box[1] - HALO, box[2] + HALO, box[3] + HALO),
                    (box[0], box[1] - HALO, box[2], box[1]) if faces_up else (box[0], box[3], box[2], box[3] + HALO)]
        intruders = [n for n, b in cells.items() if any(overlap(b, k) > 0 for k in keep_out)]
        blocked = all(sum(overlap(k, (b[0] / dbu, b[1] / dbu, b[2] / dbu, b[3] / dbu))
                          for b in design["blockages"]) >= 0.99 * overlap(k, k) for k in keep_out
                      if k[0] >= core[0] and k[2] <= core[2] and k[1] >= core[1] and k[3] <= core[3])
        expect(not intruders and blocked,
               f"{name} keep-out of {HALO:.0f} um on its back and sides blocked and clear"
               + (f" ({len(intruders)} cells inside)" if intruders else ""))

    # STRIP DENSITY
    for index, strip in enumerate(strips):
        area = (edges[index], core[1], edges[index + 1], core[3])
        free = overlap(area, area) - sum(overlap(area, b) for b in macros.values()) \
            - sum(overlap(area, (b[0] / dbu, b[1] / dbu, b[2] / dbu, b[3] / dbu)) for b in design["blockages"])
        used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cells.values()
                   if edges[index] <= (b[0] + b[2]) / 2 < edges[index + 1])
        expect(used / free <= STRIP_DENSITY, f"{strip} placed density {100 * used / free:.1f}%")

    # PINS
    east_strip = edges[4]
    sides = [
        (r"voxel_", "west", lambda x, y: x <= die[0] + 1),
        (r"vertex_", "east, southern half", lambda x, y: x >= die[2] - 1 and y < (die[1] + die[3]) / 2),
        (r"triangle_", "east, northern half", lambda x, y: x >= die[2] - 1 and y > (die[1] + die[3]) / 2),
        (r"lookup_", "north, east end", lambda x, y: y >= die[3] - 1 and x >= east_strip),
        (r"reg_|clk_reg$|rst_reg_n$", "south, under column A",
         lambda x, y: y <= die[1] + 1 and edges[1] <= x <= edges[2]),
        (r"scan_|test_mode$|rst_n$", "south", lambda x, y: y <= die[1] + 1),
        (r"clk$", "southwest corner", lambda x, y: y <= die[1] + 1 and x <= die[0] + 0.05 * (die[2] - die[0])),
    ]
    for pattern, side, rule in sides:
        names = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and re.match(pattern, n)]
        wrong = [n for n in names if design["pins"][n]["x"] is None
                 or not rule(design["pins"][n]["x"] / dbu, design["pins"][n]["y"] / dbu)]
        expect(names and not wrong, f"{len(names)} pins {pattern} on the {side}"
               + (f": {', '.join(wrong[:4])}" if wrong else ""))

    # ROUTING LAYERS
    layers = {p["layer"] for p in design["pins"].values() if p["use"] == "SIGNAL"} | design["wire_layers"]
    expect(layers <= SIGNAL_LAYERS, "signal pins and wires on " + ", ".join(sorted(layers)))
    expect(settings.get("MAX_ROUTING_LAYER") == "Metal5", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    fastroute = open(args.config.replace("config.mk", "fastroute.tcl")).read()
    expect(re.search(r"set_routing_layers -signal Metal\d-Metal5\b", fastroute) is not None,
           "global route signal layers end at Metal5")

    # SCAN CHAINS
    pins_of = defaultdict(dict)
    drivers, loads = {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net
                loads[net].append((instance, pin))

    def domain(port):
        found, nets, seen = set(), [pins_of_port[port]] if port in pins_of_port else [], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                master = design["components"][instance]["master"]
                if SCAN_FLOP.match(master) and pin == "CLK":
                    found.add(instance)
                elif PASS_THROUGH.match(master):
                    nets += [n for p, n in pins_of[instance].items() if p in ("X", "Y", "GCLK")]
        return found

    pins_of_port = {pin: net for net, connections in design["nets"].items() for instance, pin in connections
                    if instance == "PIN"}
    register_flops, core_flops = domain("clk_reg"), domain("clk")
    flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])}
    driver_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin in ("Q", "Q_N"):
                driver_of[net] = instance
    first_stages = {n for n in flops if driver_of.get(pins_of[n].get("D")) in flops
                    and (driver_of[pins_of[n]["D"]] in register_flops) != (n in register_flops)}
    def reached(net):
        # The scan pins and the scan data pins that a net reaches through buffers and delay cells.
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found += [("PIN", port) for port, port_net in pins_of_port.items()
                      if port_net == net and port.startswith("scan_out")]
            for instance, pin in loads[net]:
                master = design["components"][instance]["master"]
                if pin == "SCD":
                    found.append((instance, pin))
                elif PASS_THROUGH.match(master):
                    nets += [n for p, n in pins_of[instance].items() if p in ("X", "Y")]
        return found

    stitched, chains = set(), []
    for index in range(CHAINS):
        targets, chain = reached(pins_of_port.get(f"scan_in[{index}]")), []
        while len(targets) == 1 and targets[0][0] != "PIN" and targets[0][0] not in stitched:
            chain.append(targets[0][0])
            stitched.add(targets[0][0])
            targets = reached(pins_of[targets[0][0]].get("Q"))
        ends_at_port = targets == [("PIN", f"scan_out[{index}]")]
        chains.append(chain)
        expect(chain and ends_at_port, f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
    expect(stitched == flops, f"every scan flop on a chain ({len(flops - stitched)} left out)")
    expect(set(chains[-1]) == register_flops and not any(set(c) & register_flops for c in chains[:-1]),
           f"the {len(register_flops)} clk_reg flops alone on chain {CHAINS - 1}")
    expect(not any(c and c[-1] in first_stages for c in chains), "no chain ends on a synchronizer's first stage")
    expect(len(core_flops) + len(register_flops) == len(flops), "every scan flop clocked by clk or clk_reg")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings "
                                     "to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
