#!/usr/bin/env python3
"""Worst static drop at the PHY's supply pins, from sign-off's IR voltages."""
import argparse
import csv
import sys
from pathlib import Path


def worst_drop(path, instance, supply, ground):
    worst = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for field in ("Instance", "Terminal", "Voltage"):
            if field not in (rows.fieldnames or []):
                sys.exit(f"{path}: no column {field}")
        for row in rows:
            if row["Instance"] != instance:
                continue
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Terminal"])
    if worst is None:
        sys.exit(f"{path}: no pin of {instance}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--instance", default="u_phy")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        drop, terminal = worst_drop(Path(args.ir) / f"{net}.voltage.csv", args.instance, args.supply, ground)
        percent = 100.0 * drop / args.supply
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} at {args.instance}/{terminal}: {1000 * drop:.2f} mV, "
              f"{percent:.2f}% (limit {args.limit_pct}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
