#!/usr/bin/env python3
import argparse
import csv
import sys


def read_slack(path):
    with open(path, newline="") as handle:
        return {(row["corner"], row["port"], row["check"]): float(row["slack_ns"]) for row in csv.DictReader(handle)}


parser = argparse.ArgumentParser()
parser.add_argument("--flat", nargs="+", required=True)
parser.add_argument("--model", nargs="+", required=True)
parser.add_argument("--tolerance-ps", type=float, default=20.0)
parser.add_argument("--tolerance-pct", type=float, default=2.0)
args = parser.parse_args()

flat = {}
model = {}
for path in args.flat:
    flat.update(read_slack(path))
for path in args.model:
    model.update(read_slack(path))

# A difference passes within the larger of the two tolerances.
failed = 0
print(f"{'corner':6} {'port':22} {'check':5} {'flat':>9} {'model':>9} {'diff ps':>8}  result")
for key in sorted(flat):
    corner, port, check = key
    if key not in model:
        print(f"{corner:6} {port:22} {check:5} {flat[key]:9.4f} {'':>9} {'':>8}  FAIL (no model slack)")
        failed += 1
        continue
    difference = (model[key] - flat[key]) * 1000.0
    allowed = max(args.tolerance_ps, abs(flat[key]) * 10.0 * args.tolerance_pct)
    result = "pass" if abs(difference) <= allowed else "FAIL"
    failed += result == "FAIL"
    print(f"{corner:6} {port:22} {check:5} {flat[key]:9.4f} {model[key]:9.4f} {difference:8.1f}  {result}")
for key in sorted(set(model) - set(flat)):
    print(f"{key[0]:6} {key[1]:22} {key[2]:5} {'':>9} {model[key]:9.4f} {'':>8}  FAIL (no flat slack)")
    failed += 1

print(f"{'PASS' if failed == 0 and flat else 'FAIL'}  {len(flat)} arcs, {failed} outside "
      f"{args.tolerance_ps:g} ps or {args.tolerance_pct:g}%")
sys.exit(0 if failed == 0 and flat else 1)
