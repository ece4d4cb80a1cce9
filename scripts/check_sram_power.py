#!/usr/bin/env python3
import argparse
import sys
import tomllib

# Each SRAM must enter the power and IR analysis at no less than its estimate: its Liberty power on
# the workload (sign-off's instance table) plus the fixed power that the configuration adds.
parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("config", help="sign-off configuration with the [power] macro_mw table")
parser.add_argument("--estimate", action="append", required=True, metavar="CELL=MW")
parser.add_argument("--count", action="append", default=[], metavar="CELL=N")
args = parser.parse_args()

estimates = {cell: float(mw) for cell, mw in (item.split("=") for item in args.estimate)}
counts = {cell: int(n) for cell, n in (item.split("=") for item in args.count)}
with open(args.config, "rb") as handle:
    adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})

failed = False
seen = {cell: 0 for cell in estimates}
with open(args.instances) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        sys.exit(f"Error: unexpected header in {args.instances}: {header}")
    total_column = header.index("total_w")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            sys.exit(f"Error: unparsed line in {args.instances}: {line.strip()}")
        instance, cell = fields[0], fields[1]
        if cell not in estimates:
            continue
        seen[cell] += 1
        liberty = float(fields[total_column]) * 1e3
        added = float(adders.get(cell, 0.0))
        total = liberty + added
        verdict = "ok" if total >= estimates[cell] else "below"
        print(f"{instance} ({cell}): {liberty:.3f} mW Liberty + {added:.2f} mW added = {total:.3f} mW, "
              f"estimate {estimates[cell]:.2f} mW, {verdict}")
        if total < estimates[cell]:
            failed = True

for cell, number in seen.items():
    expected = counts.get(cell)
    if number == 0 or (expected is not None and number != expected):
        print(f"FAIL {cell}: {number} instances, expected {expected if expected is not None else 'some'}")
        failed = True

if failed:
    print("FAIL SRAM power below its estimate")
    sys.exit(1)
print("PASS every SRAM at or above its estimate")
