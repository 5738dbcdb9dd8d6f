#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold slack, per corner, of the endpoints whose worst path starts "
                    "or ends at the named ports, from a sign-off run's endpoint tables.")
    parser.add_argument("--timing", required=True, help="the run's timing/MODE folder")
    parser.add_argument("--ports", required=True, help="regular expression for the port names")
    args = parser.parse_args()

    ports = re.compile(args.ports)
    corners = sorted(d for d in os.listdir(args.timing) if os.path.isfile(os.path.join(args.timing, d, "sta.tsv")))
    if not corners:
        sys.exit(f"port_paths: no sta.tsv under {args.timing}")
    print(f"{'corner':18} {'check':6} {'paths':>6} {'failing':>8} {'worst':>8}  endpoint <- startpoint")
    for corner in corners:
        worst = {}
        with open(os.path.join(args.timing, corner, "sta.tsv")) as table:
            for row in csv.reader(table, delimiter="\t"):
                if not row or row[0] != "slack":
                    continue
                if len(row) < 7:
                    sys.exit(f"port_paths: short slack row in {corner}: {row}")
                check, slack, endpoint, startpoint = row[1], float(row[4]), row[5], row[6]
                if not (ports.match(startpoint) or ports.match(endpoint)):
                    continue
                entry = worst.setdefault(check, [0, 0, None])
                entry[0] += 1
                entry[1] += slack < 0
                if entry[2] is None or slack < entry[2][0]:
                    entry[2] = (slack, endpoint, startpoint)
        if not worst:
            sys.exit(f"port_paths: no path of {args.ports} in {corner}")
        for check in ("max", "min"):
            if check not in worst:
                sys.exit(f"port_paths: no {check} path of {args.ports} in {corner}")
            count, failing, (slack, endpoint, startpoint) = worst[check]
            name = "setup" if check == "max" else "hold"
            print(f"{corner:18} {name:6} {count:6d} {failing:8d} {slack:8.3f}  {endpoint} <- {startpoint}")


if __name__ == "__main__":
    main()
