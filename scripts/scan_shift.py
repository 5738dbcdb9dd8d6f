#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbp\w*\s", re.M)
SCRIPTS = Path(__file__).resolve().parent


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split(None, 3)
        if len(words) < 3 or words[0] != "chain":
            raise SystemExit(f"FAIL  unreadable line in {path}: {line[:80]}")
        names = [braced.replace("\\", "") or plain
                 for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", words[3] if len(words) > 3 else "")]
        if len(names) != int(words[2]):
            raise SystemExit(f"FAIL  chain {words[1]} lists {len(names)} flops but counts {words[2]}")
        chains[int(words[1])] = names
    return chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def reconnect(text, instance, net):
    # Returns the netlist with the scan data pin of one instance on another net, and the old net.
    start = text.find(f" {verilog_name(instance)} (")
    if start < 0:
        raise SystemExit(f"FAIL  {instance} is not in the netlist")
    end = text.index(";", start)
    block = text[start:end]
    old = re.search(r"\.SCD\(([^()]*)\)", block)
    if not old:
        raise SystemExit(f"FAIL  {instance} has no scan data pin")
    block = block[:old.start()] + f".SCD({net})" + block[old.end():]
    return text[:start] + block + text[end:], old.group(1)


def inject(text, chains, fault):
    # Cuts the middle link of chain 0, or swaps the middle links of chains 0 and 1.
    first = chains[0][len(chains[0]) // 2]
    if fault == "cut":
        text, _ = reconnect(text, first, "")
        print(f"fault: scan data pin of {first} (chain 0) left open")
        return text
    second = chains[1][len(chains[1]) // 2]
    text, first_net = reconnect(text, first, "SCAN_SWAP_PLACEHOLDER")
    text, second_net = reconnect(text, second, first_net)
    text = text.replace(".SCD(SCAN_SWAP_PLACEHOLDER)", f".SCD({second_net})")
    print(f"fault: scan data pins of {first} (chain 0) and {second} (chain 1) swapped")
    return text


def main():
    parser = argparse.ArgumentParser(description="Shifts a walking one, a walking zero and a random run "
                                     "through every scan chain of a layout netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by the stitching step")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the cell models")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", choices=["cut", "swap"], help="break a chain on purpose")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        print(f"FAIL  chain file lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        return 1

    # NETLIST
    text = open(args.netlist).read()
    flops = len(SCAN_FLOP.findall(text))
    listed = sum(len(names) for names in chains.values())
    if flops != listed:
        print(f"FAIL  netlist has {flops} scan flops, chain file lists {listed}")
        return 1
    netlist = Path(args.netlist).resolve()
    if args.fault:
        netlist = work / "faulty.v"
        netlist.write_text(inject(text, chains, args.fault))

    # CELL MODELS
    cells = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                    f"write_verilog -noattr {cells}"], check=True)

    # BUILD
    # Build messages go to a log, because the netlist alone gives thousands of width warnings.
    build_log = work / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(work / "obj"),
               str(SCRIPTS / "scan_shift_tb.sv"), str(netlist), str(cells), str(SCRIPTS / "clock_gate_cell.v"),
               *args.models]
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode:
            print(f"FAIL  the simulator build failed, see {build_log}")
            return 1

    # SHIFT
    lengths = [f"+length{index}={len(chains[index])}" for index in range(CHAINS)]
    run = subprocess.run([str(work / "obj" / "Vscan_shift_tb"), *lengths],
                         capture_output=True, text=True, timeout=600)
    (work / "shift.log").write_text(run.stdout + run.stderr)
    results = {int(m[0]): tuple(map(int, m[1:])) for m in re.findall(
        r"^chain (\d+) length \d+ arrival (-?\d+) compared (\d+) mismatches (\d+) first (-?\d+)$",
        run.stdout, re.M)}
    if run.returncode or "shift done" not in run.stdout or sorted(results) != list(range(CHAINS)):
        print(f"FAIL  the shift run did not finish, see {work / 'shift.log'}")
        return 1

    # REPORT
    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'out after':>9} {'bits':>6} {'wrong':>6}  result")
    for index in range(CHAINS):
        length = len(chains[index])
        arrival, compared, mismatches, first = results[index]
        good = arrival == length and mismatches == 0 and compared == 3 * length + 2
        failed += not good
        note = f"  first wrong bit {first}" if mismatches else ""
        print(f"{index:>5} {length:>6} {arrival:>9} {compared:>6} {mismatches:>6}  "
              f"{'pass' if good else 'FAIL'}{note}")
    print(f"scan shift: {CHAINS - failed} of {CHAINS} chains pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
