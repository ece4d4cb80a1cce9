#!/usr/bin/env bash
set -euo pipefail
design=$1
root=${2:-.}
cells=${ASAP7_DIR:?}/verilog/stdcell

# RTL under ROOT, without the PHY's port-only stub, since each bench brings its own PHY
python3 - "$design" "$root" <<'PY'
import json, sys
design, root = sys.argv[1:]
for path in json.load(open(f"designs/{design}.json"))["files"]:
    if not path.endswith("rx_phy.sv"):
        print(f"{root}/{path}")
PY
# SRAM models and the kit's clock gate
printf '%s\n' tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v
