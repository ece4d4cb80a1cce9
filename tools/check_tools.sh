#!/usr/bin/env bash
set -uo pipefail

# TEAM TOOLS
# gatesyn synthesis, laypnr layout, poppy simulation, eqcheck equivalence
team_tools=(gatesyn laypnr poppy eqcheck)

# OPEN TOOLS AND SIGN-OFF
# openroad for the own checks and pictures, yosys and verilator under sign-off, klayout for pictures
open_tools=(openroad yosys verilator klayout signoff)

missing=0
for tool in "${team_tools[@]}" "${open_tools[@]}"; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=$((missing + 1))
    fi
done
if [ "$missing" -gt 0 ]; then
    exit 1
fi

# VERSIONS
# The first line of each, to hold against tools/README.rst.
for tool in "${team_tools[@]}"; do
    if ! output=$("$tool" --version 2>&1); then
        echo "$tool --version failed: $output"
        exit 1
    fi
    echo "${output%%$'\n'*}"
done
