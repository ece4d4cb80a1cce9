#!/usr/bin/env python3
import re
import sys

# Copy a netlist with the scan input of each named flop tied low, which cuts its chain there.
netlist, names, output = sys.argv[1:]
text = open(netlist).read()
for name in open(names).read().split():
    statement = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\.SI\()[^)]*(\))")
    text, count = statement.subn(r"\g<1>1'b0\g<2>", text)
    if count != 1:
        sys.exit(f"{name}: {count} scan inputs found in {netlist}, expected 1")
    print(f"scan input of {name} tied low")
open(output, "w").write(text)
