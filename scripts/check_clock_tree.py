#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from statistics import mean

MAX_INSERTION = 3.0
MAX_SKEW = 0.6
CORNERS = ("slow", "typ", "fast")


def read_arrivals(paths):
    arrivals = defaultdict(lambda: defaultdict(list))
    parasitics = {}
    for path in paths:
        with open(path) as stream:
            if stream.readline().strip() != "corner,parasitics,clock,kind,arrival_ns,pin":
                raise SystemExit(f"FAIL  {path} is not a file of clock arrivals")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split(",", 5)
                try:
                    corner, source, clock, kind, arrival, pin = fields
                    arrival = float(arrival)
                except ValueError:
                    raise SystemExit(f"FAIL  {path}:{number} unreadable: {line.strip()[:80]}")
                if kind not in ("register", "macro") or not abs(arrival) < 1e3:
                    raise SystemExit(f"FAIL  {path}:{number} has no arrival at {pin}")
                arrivals[corner][clock].append((kind, arrival, pin))
                parasitics[corner] = source
    return arrivals, parasitics


def main():
    parser = argparse.ArgumentParser(description="Holds clock insertion delay and skew over every sink, "
                                     "macro clock pins included, to their limits at every corner.")
    parser.add_argument("arrivals", nargs="+", help="arrival files written by scripts/clock_arrivals.tcl")
    args = parser.parse_args()
    arrivals, parasitics = read_arrivals(args.arrivals)

    failures = []
    missing = [corner for corner in CORNERS if corner not in arrivals]
    if missing:
        failures.append(f"no arrivals at the {', '.join(missing)} corner")

    # INSERTION AND SKEW
    print(f"limits: insertion delay {MAX_INSERTION:.2f} ns, skew {MAX_SKEW:.2f} ns over registers and macros")
    print(f"{'corner':<6} {'clock':<8} {'sinks':>6} {'macros':>6} {'earliest':>8} {'latest':>8} {'skew':>6} "
          f"{'registers':>9} {'macros':>7} {'offset':>7}  result")
    for corner in CORNERS:
        for clock, sinks in sorted(arrivals.get(corner, {}).items()):
            times = [arrival for _, arrival, _ in sinks]
            registers = [arrival for kind, arrival, _ in sinks if kind == "register"]
            macros = [arrival for kind, arrival, _ in sinks if kind == "macro"]
            earliest, latest = min(times), max(times)
            skew = latest - earliest
            offset = f"{mean(macros) - mean(registers):7.3f}" if macros and registers else f"{'-':>7}"
            macro_mean = f"{mean(macros):7.3f}" if macros else f"{'-':>7}"
            register_mean = f"{mean(registers):9.3f}" if registers else f"{'-':>9}"
            latest_pin = max(sinks, key=lambda sink: sink[1])[2]
            problems = []
            if latest > MAX_INSERTION:
                problems.append(f"insertion {latest:.3f} ns at {latest_pin}")
            if skew > MAX_SKEW:
                earliest_pin = min(sinks, key=lambda sink: sink[1])[2]
                problems.append(f"skew {skew:.3f} ns from {earliest_pin} to {latest_pin}")
            print(f"{corner:<6} {clock:<8} {len(sinks):>6} {len(macros):>6} {earliest:8.3f} {latest:8.3f} "
                  f"{skew:6.3f} {register_mean} {macro_mean} {offset}  {'FAIL' if problems else 'pass'}")
            failures += [f"{corner} {clock}: {problem}" for problem in problems]
        if corner in arrivals and "clk" not in arrivals[corner]:
            failures.append(f"{corner}: no sink of clk")

    # VERDICT
    print("parasitics: " + ", ".join(f"{corner} {source}" for corner, source in sorted(parasitics.items())))
    print("offset is the mean arrival at the macros less that at the registers, in ns")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("clock tree " + ("FAIL" if failures else "within limits at every corner"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
