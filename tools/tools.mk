# TOOLS
TOOL_THREADS ?= 8

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# SYNTHESIS
# The script takes the top, the output folder, the SDC, a file list and the Liberty files.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_RUN = $(PNR_TOOL) -exit -no_splash -no_init -threads $(TOOL_THREADS)
# Procedures that the layout scripts call for the router's own check and for repair on extracted wires.
PNR_HOOKS = tools/pnr_hooks.tcl

# SIMULATION AND EQUIVALENCE
SIM_RUN   = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT)
