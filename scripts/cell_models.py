#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit ships RVT models only, and each file repeats the same primitives. Write one file with every
# primitive once and each module under the RVT, LVT and SLVT names.
#
# Flops and latches get 10 ps on their outputs. Without it, a flop behind a deeper zero-delay clock
# tree can take its neighbour's new value, depending on the simulator's event order. Clock gates stay
# without delay so that every leaf of the tree switches in the same time step.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
block = re.compile(r"^\s*(primitive|module)\b.*?^\s*end\1\b", re.M | re.S)
storage = re.compile(r"module (DFF|SDF|DHL|DLL)")
output_gate = re.compile(r"^(\s*)buf \((QN?), ", re.M)

primitives = {}
modules = []
for path in sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")):
    for match in block.finditer(path.read_text()):
        text = match.group(0)
        name = re.match(r"\s*\w+\s+(\w+)", text).group(1)
        if match.group(1) == "primitive":
            primitives.setdefault(name, text)
        else:
            if storage.match(text.lstrip()):
                text = output_gate.sub(r"\1buf #0.01 (\2, ", text)
            modules.append(text)
if not modules:
    sys.exit(f"no cell models in {source}")

with target.open("w") as out:
    out.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        out.write(text + "\n")
    for vt in ("R", "L", "SL"):
        for text in modules:
            out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n")
        # physical cells that routed netlists list without ports
        for name in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            out.write(f"module {name}_ASAP7_75t_{vt}; endmodule\n")
print(f"{len(modules)} cell models in three flavours, {len(primitives)} primitives: {target}")
