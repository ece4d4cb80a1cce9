# LDEC_TILE
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD   ?= build/ldec_tile
TILE_RTL     ?= $(sort $(wildcard rtl/tile/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv))) \
                $(sort $(wildcard rtl/common/*.sv))
TILE_SDC     ?= constraints/ldec_tile_func.sdc
TILE_VTS     ?= LVT RVT SLVT
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

TILE_FLOW    = flow/ldec_tile
TILE_SCRIPTS = flow/common/stage.tcl flow/common/pins.tcl flow/common/scan.tcl \
               $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/setup.tcl tools/tools.mk
T = $(TILE_BUILD)

NLDM = $(PLATFORM_DIR)/lib/NLDM
tile_libs = $(foreach vt,$(TILE_VTS), \
    $(firstword $(wildcard $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
    $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib

export PLATFORM_DIR TOOL_THREADS
pnr_env = SDC_MODE=flow TILE_SDC=$(TILE_SDC) TILE_VTS="$(TILE_VTS)" TILE_DONT_USE='$(TILE_DONT_USE)'

# A stage reruns when the content of its inputs or its settings changes. The stamp is rewritten only
# when the hash moves, and make looks at its date again after running its recipe.
content_stamp = mkdir -p $(@D); \
    { printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run a layout script, and show the end of its log if it fails.
pnr_stage = mkdir -p $(T)/logs $(@D); \
    $(pnr_env) TILE_RESULTS=$(@D) $(1) $(PNR_RUN) $(TILE_FLOW)/$(2).tcl > $(T)/logs/$(notdir $(basename $@)).log 2>&1 \
    || { tail -20 $(T)/logs/$(notdir $(basename $@)).log; exit 1; }

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-views tile-check tile-check-bad tile-early FORCE
FORCE:
.DELETE_ON_ERROR:

tile-synth: $(T)/synth/ldec_tile.v
tile-floorplan: $(T)/floorplan/2_2_pdn.odb
tile-place: $(T)/place/3_2_place.odb
tile-cts: $(T)/cts/4_cts.odb
tile-views: $(T)/views/ldec_tile_SS.lib $(T)/views/ldec_tile_FF.lib

# SYNTHESIS
$(T)/stamps/synth: FORCE
	@$(call content_stamp,$(TILE_RTL) $(TILE_SDC) $(TOOL_FILES),$(SYNTH_RUN) $(TILE_RTL) $(tile_libs) $(TILE_DONT_USE))

$(T)/synth/ldec_tile.v: $(T)/stamps/synth
	@mkdir -p $(T)/logs $(@D)
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	TOOL_THREADS=$(TOOL_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	    $(SYNTH_RUN) ldec_tile $(@D) $(TILE_SDC) $(@D)/files.f $(tile_libs) > $(T)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(T)/logs/1_synth.log; exit 1; }
	grep -A4 '^cells' $(T)/logs/1_synth.log

# FLOORPLAN AND GRID
$(T)/stamps/2_1_floorplan: $(T)/synth/ldec_tile.v FORCE
	@$(call content_stamp,$< $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/floorplan.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/floorplan/2_1_floorplan.odb: $(T)/stamps/2_1_floorplan
	@$(call pnr_stage,TILE_NETLIST=$(T)/synth/ldec_tile.v,floorplan)
	grep -E '^(macro row|pin channels|pins|scan):' $(T)/logs/2_1_floorplan.log

$(T)/stamps/2_2_pdn: $(T)/floorplan/2_1_floorplan.odb FORCE
	@$(call content_stamp,$(T)/floorplan/2_1_floorplan.def $(TILE_SCRIPTS) $(TILE_FLOW)/pdn.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/floorplan/2_2_pdn.odb: $(T)/stamps/2_2_pdn
	@$(call pnr_stage,TILE_DB_IN=$(T)/floorplan/2_1_floorplan.odb,pdn)

# PLACEMENT AND SCAN
$(T)/stamps/3_1_gpl_scan: $(T)/floorplan/2_2_pdn.odb FORCE
	@$(call content_stamp,$(T)/floorplan/2_2_pdn.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/place_global.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/place/3_1_gpl_scan.odb: $(T)/stamps/3_1_gpl_scan
	@$(call pnr_stage,TILE_DB_IN=$(T)/floorplan/2_2_pdn.odb,place_global)
	grep '^scan:' $(T)/logs/3_1_gpl_scan.log

$(T)/stamps/3_2_place: $(T)/place/3_1_gpl_scan.odb FORCE
	@$(call content_stamp,$(T)/place/3_1_gpl_scan.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/place_detail.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/place/3_2_place.odb: $(T)/stamps/3_2_place
	@$(call pnr_stage,TILE_DB_IN=$(T)/place/3_1_gpl_scan.odb,place_detail)
	grep -E '^(worst slack|tns|cells:)' $(T)/logs/3_2_place.log

# CLOCK TREE
$(T)/stamps/4_cts: $(T)/place/3_2_place.odb FORCE
	@$(call content_stamp,$(T)/place/3_2_place.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/cts.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/cts/4_cts.odb: $(T)/stamps/4_cts
	@$(call pnr_stage,TILE_DB_IN=$(T)/place/3_2_place.odb,cts)
	grep -E '^(worst slack|tns)' $(T)/logs/4_cts.log

# VIEWS
# Early views of the tile from the clock tree stage, for the top.
$(T)/stamps/views: $(T)/cts/4_cts.odb FORCE
	@$(call content_stamp,$(T)/cts/4_cts.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/views.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/views/ldec_tile_SS.lib: $(T)/stamps/views
	@$(call pnr_stage,SDC_MODE=views TILE_CORNER=SS TILE_DB_IN=$(T)/cts/4_cts.odb,views)

$(T)/views/ldec_tile_FF.lib: $(T)/stamps/views
	@$(call pnr_stage,SDC_MODE=views TILE_CORNER=FF TILE_DB_IN=$(T)/cts/4_cts.odb,views)

# CHECKS
tile-check: $(T)/place/3_2_place.odb
	CHECK_DEF=$(T)/place/3_2_place.def openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|Error)|passed, ' ; test $${PIPESTATUS[0]} -eq 0

# The check must refuse a floorplan that breaks the plan.
tile-check-bad:
	@mkdir -p $(T)
	CHECK_DEF=tests/cases/check_floorplan_bad.def openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|Error)|passed, ' > $(T)/check_floorplan_bad.log; \
	    status=$${PIPESTATUS[0]}; \
	    sed -E 's/^([0-9]+) passed, ([0-9]+) failed$$/bad case refused by \2 checks, passed by \1/' $(T)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad floorplan"; exit 1; fi; \
	    for check in utilization macro_channels macro_orients keep_outs pins layers scan_chains; do \
	        grep -q "^FAIL $$check:" $(T)/check_floorplan_bad.log || { echo "bad case not caught by $$check"; exit 1; }; \
	    done

tile-early: $(T)/place/3_2_place.odb
	test -f signoff/ldec_tile.toml
	signoff run signoff/ldec_tile.toml --early $(T)/place/3_2_place.def

CI_TARGETS += tile-check-bad tile-check
