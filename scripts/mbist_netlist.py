#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

MACROS = 24
NAMES = [f"P{i}" for i in range(4)] + [f"E{i}{half}" for i in range(8) for half in "ab"] + [f"C{i}" for i in range(4)]
# March C- writes and reads every address five times.
ACCESSES = 5 * 256
SCRIPTS = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="Runs memory BIST from the register port on a netlist and "
                                     "checks its result and the accesses that every macro took.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, four-state, without timing checks")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--fault", help="MACRO.ADDRESS.BIT.VALUE: a stuck bit in one macro's model")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"FAIL  no netlist at {netlist}")
        return 1

    # RUN
    plusargs = ["+macro_report"]
    if args.fault:
        if not re.fullmatch(r"\d+\.\d+\.\d+\.[01]", args.fault):
            print(f"FAIL  fault {args.fault} is not MACRO.ADDRESS.BIT.VALUE")
            return 1
        plusargs.append(f"+macro_fault={args.fault}.1.1")
        print(f"fault: macro {args.fault.split('.')[0]} stuck at {args.fault.split('.')[3]}, "
              f"address {args.fault.split('.')[1]} bit {args.fault.split('.')[2]}")
    models = [str(Path(model).resolve()) for model in args.models]
    command = [*shlex.split(args.simulator), "--top", "mbist_netlist_tb", *models, str(netlist.resolve()),
               str(SCRIPTS / "mbist_netlist_tb.sv"), *plusargs]
    (work / "run.cmd").write_text(shlex.join(command) + "\n")
    run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    log = work / "run.log"
    log.write_text(run.stdout + run.stderr)
    status = re.search(r"^BIST_STATUS 0x([0-9a-fA-FxXzZ]{8}) after (\d+) core cycles$", run.stdout, re.M)
    if run.returncode or not status:
        print(f"FAIL  the simulation did not finish, see {log}")
        return 1

    # RESULT
    failed = 0
    word = status.group(1)
    if not re.fullmatch(r"[0-9a-fA-F]{8}", word):
        print(f"FAIL  BIST_STATUS reads 0x{word}, with unknown bits")
        return 1
    value = int(word, 16)
    done, fail, first = value & 1, (value >> 1) & 1, (value >> 8) & 0x1F
    print(f"BIST_STATUS 0x{word}: done {done}, fail {fail}, first failing macro {first}, "
          f"{status.group(2)} core cycles")
    if not done or fail:
        failed += 1
        print(f"FAIL  BIST " + ("not done" if not done else f"fails, first failing macro {first} "
                                f"({NAMES[first] if first < MACROS else 'no such macro'})"))

    # ACCESSES
    seen = {}
    for match in re.finditer(r"^MACRO (-?\d+) (\S+) bist writes (\d+) reads (\d+) addresses written (\d+) "
                             r"read (\d+)$", run.stdout, re.M):
        seen[int(match[1])] = (match[2], *map(int, match.groups()[2:]))
    print(f"{'macro':>5} {'name':>4} {'writes':>6} {'reads':>6} {'written':>7} {'read':>5}  result")
    for number in range(MACROS):
        if number not in seen:
            print(f"{number:>5} {NAMES[number]:>4}  not in the netlist's macros  FAIL")
            failed += 1
            continue
        name, writes, reads, written, checked = seen[number]
        good = name == NAMES[number] and writes == reads == ACCESSES and written == checked == 256
        failed += not good
        print(f"{number:>5} {name:>4} {writes:>6} {reads:>6} {written:>7} {checked:>5}  {'pass' if good else 'FAIL'}")
    extra = sorted(set(seen) - set(range(MACROS)))
    if extra:
        print(f"FAIL  macros with no number: {extra}")
        failed += 1

    print(f"memory BIST on the netlist: {'pass' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
