# LDEC_TILE
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD   ?= build/ldec_tile
# A trial of a change builds from its own copy of rtl/ into its own TILE_BUILD.
TILE_RTL_DIR ?= rtl
TILE_RTL     ?= $(sort $(wildcard $(TILE_RTL_DIR)/tile/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(TILE_RTL_DIR)/tile/*.sv))) \
                $(sort $(wildcard $(TILE_RTL_DIR)/common/*.sv))
TILE_SDC     ?= constraints/ldec_tile_func.sdc
TILE_VTS     ?= LVT RVT SLVT
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

TILE_FLOW    = flow/ldec_tile
TILE_SCRIPTS = flow/common/stage.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/spare_group.tcl \
               $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/setup.tcl tools/tools.mk $(PNR_HOOKS)
T = $(TILE_BUILD)

NLDM = $(PLATFORM_DIR)/lib/NLDM
tile_libs = $(foreach vt,$(TILE_VTS), \
    $(firstword $(wildcard $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
    $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib

export PLATFORM_DIR TOOL_THREADS PNR_HOOKS
pnr_env = FLOW_SETUP=$(TILE_FLOW)/setup.tcl SDC_MODE=flow TILE_SDC=$(TILE_SDC) TILE_VTS="$(TILE_VTS)" TILE_DONT_USE='$(TILE_DONT_USE)'

# A stage reruns when the content of its inputs or its settings changes. The stamp is rewritten only
# when the hash moves, and make looks at its date again after running its recipe.
content_stamp = mkdir -p $(@D); \
    { printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new.$$$$; \
    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Run a layout script, and show the end of its log if it fails.
pnr_stage = mkdir -p $(T)/logs $(@D); \
    $(pnr_env) TILE_RESULTS=$(@D) $(1) $(PNR_RUN) $(2) > $(T)/logs/$(notdir $(basename $@)).log 2>&1 \
    || { tail -20 $(T)/logs/$(notdir $(basename $@)).log; exit 1; }

.PHONY: tile-synth tile-floorplan tile-spares tile-place tile-cts tile-hold tile-grt tile-route tile-final tile-gds tile-report tile-views tile-check tile-check-bad tile-early FORCE
FORCE:
.DELETE_ON_ERROR:

tile-synth: $(T)/synth/ldec_tile.v
tile-floorplan: $(T)/floorplan/2_2_pdn.odb
tile-spares: $(T)/place/3_1_spares.odb
tile-place: $(T)/place/3_2_place.odb
tile-cts: $(T)/cts/4_cts.odb
tile-hold: $(T)/cts/4_2_hold.odb
tile-grt: $(T)/route/5_1_grt.odb
tile-route: $(T)/route/5_2_route.odb
tile-final: $(T)/final/ldec_tile.odb
tile-gds: $(T)/final/ldec_tile.gds
tile-report: $(T)/reports/timing.txt
tile-views: $(T)/views/ldec_tile.lef $(T)/views/ldec_tile_SS.lib $(T)/views/ldec_tile_TT.lib $(T)/views/ldec_tile_FF.lib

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
	@$(call pnr_stage,TILE_NETLIST=$(T)/synth/ldec_tile.v,$(TILE_FLOW)/floorplan.tcl)
	grep -E '^(macro row|pin channels|pins|scan):' $(T)/logs/2_1_floorplan.log

$(T)/stamps/2_2_pdn: $(T)/floorplan/2_1_floorplan.odb FORCE
	@$(call content_stamp,$(T)/floorplan/2_1_floorplan.def $(TILE_SCRIPTS) $(TILE_FLOW)/pdn.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/floorplan/2_2_pdn.odb: $(T)/stamps/2_2_pdn
	@$(call pnr_stage,TILE_DB_IN=$(T)/floorplan/2_1_floorplan.odb,$(TILE_FLOW)/pdn.tcl)

# PLACEMENT AND SCAN
$(T)/stamps/3_1_gpl_scan: $(T)/floorplan/2_2_pdn.odb FORCE
	@$(call content_stamp,$(T)/floorplan/2_2_pdn.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/place_global.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/place/3_1_gpl_scan.odb: $(T)/stamps/3_1_gpl_scan
	@$(call pnr_stage,TILE_DB_IN=$(T)/floorplan/2_2_pdn.odb,$(TILE_FLOW)/place_global.tcl)
	grep '^scan:' $(T)/logs/3_1_gpl_scan.log

# SPARE CELLS
# Groups are placed fixed among the spread cells, before legalization and the clock tree.
$(T)/stamps/3_1_spares: $(T)/place/3_1_gpl_scan.odb FORCE
	@$(call content_stamp,$(T)/place/3_1_gpl_scan.def $(TILE_SCRIPTS) flow/common/spares.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/place/3_1_spares.odb: $(T)/stamps/3_1_spares
	@$(call pnr_stage,TILE_DB_IN=$(T)/place/3_1_gpl_scan.odb,flow/common/spares.tcl)
	grep '^spares:' $(T)/logs/3_1_spares.log

$(T)/stamps/3_2_place: $(T)/place/3_1_spares.odb FORCE
	@$(call content_stamp,$(T)/place/3_1_spares.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/place_detail.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/place/3_2_place.odb: $(T)/stamps/3_2_place
	@$(call pnr_stage,TILE_DB_IN=$(T)/place/3_1_spares.odb,$(TILE_FLOW)/place_detail.tcl)
	grep -E '^(worst slack|tns|cells:)' $(T)/logs/3_2_place.log

# CLOCK TREE
$(T)/stamps/4_cts: $(T)/place/3_2_place.odb FORCE
	@$(call content_stamp,$(T)/place/3_2_place.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/cts.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/cts/4_cts.odb: $(T)/stamps/4_cts
	@$(call pnr_stage,TILE_DB_IN=$(T)/place/3_2_place.odb,$(TILE_FLOW)/cts.tcl)
	grep -E '^(worst slack|tns)' $(T)/logs/4_cts.log

# HOLD
post_cts_env = TILE_CORNERS="SS FF"

$(T)/stamps/4_2_hold: $(T)/cts/4_cts.odb FORCE
	@$(call content_stamp,$(T)/cts/4_cts.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/hold.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/cts/4_2_hold.odb: $(T)/stamps/4_2_hold
	@$(call pnr_stage,$(post_cts_env) TILE_DB_IN=$(T)/cts/4_cts.odb,$(TILE_FLOW)/hold.tcl)
	grep '^slack' $(T)/logs/4_2_hold.log

# ROUTING
$(T)/stamps/5_1_grt: $(T)/cts/4_2_hold.odb FORCE
	@$(call content_stamp,$(T)/cts/4_2_hold.def $(TILE_SCRIPTS) $(TILE_SDC) flow/common/route_global.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/route/5_1_grt.odb: $(T)/stamps/5_1_grt
	@$(call pnr_stage,$(post_cts_env) TILE_DB_IN=$(T)/cts/4_2_hold.odb,flow/common/route_global.tcl)
	grep -E '^(slack|antennas)' $(T)/logs/5_1_grt.log
	@echo "gcell edges over capacity after repair: $$(grep -c '^violation type' $(T)/route/5_1_congestion_repair.rpt)"

$(T)/stamps/5_2_route: $(T)/route/5_1_grt.odb FORCE
	@$(call content_stamp,$(T)/route/5_1_grt.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/route_detail.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/route/5_2_route.odb: $(T)/stamps/5_2_route
	@$(call pnr_stage,$(post_cts_env) TILE_DB_IN=$(T)/route/5_1_grt.odb,$(TILE_FLOW)/route_detail.tcl)
	grep -E '^(slack|route violations)' $(T)/logs/5_2_route.log

# FILL AND FINAL DATABASE
TILE_FINAL_IN ?= $(T)/route/5_2_route.odb

$(T)/stamps/6_final: $(TILE_FINAL_IN) FORCE
	@$(call content_stamp,$(TILE_FINAL_IN:.odb=.def) $(TILE_SCRIPTS) $(TILE_SDC) flow/common/final.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

# A final database with empty sites, router violations or antenna faults is refused.
$(T)/final/ldec_tile.odb: $(T)/stamps/6_final
	@$(call pnr_stage,$(post_cts_env) TILE_DB_IN=$(TILE_FINAL_IN),flow/common/final.tcl)
	grep -E '^(fill|route violations|antennas):' $(T)/logs/ldec_tile.log
	! grep -qE '^(fill|route violations|antennas): [1-9]' $(T)/logs/ldec_tile.log

$(T)/final/ldec_tile.def $(T)/final/ldec_tile.v: $(T)/final/ldec_tile.odb ;

# GDS
# The fakeram macros have no layout in the kit and stay empty cells, as sign-off's black boxes.
tile_vt_tags = $(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(TILE_VTS))))
tile_gds = $(foreach tag,$(tile_vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(T)/final/ldec_tile.gds: $(T)/final/ldec_tile.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --top ldec_tile --def $< --platform $(PLATFORM_DIR) --out $@ \
	    --lef $(foreach tag,$(tile_vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --gds $(tile_gds) --black-box fakeram_256x128 fakeram_256x64 > $(T)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(T)/logs/6_gds.log; exit 1; }
	cat $(T)/logs/6_gds.log

# VIEWS
# The top's views of the tile, from the final database, one corner per session.
$(T)/stamps/views: $(T)/final/ldec_tile.odb FORCE
	@$(call content_stamp,$(T)/final/ldec_tile.def $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_FLOW)/views.tcl $(TILE_FLOW)/abstract.tcl,$(PNR_RUN) $(TILE_VTS) $(TILE_DONT_USE))

$(T)/views/ldec_tile_%.lib: $(T)/stamps/views
	@$(call pnr_stage,SDC_MODE=views TILE_CORNER=$* TILE_DB_IN=$(T)/final/ldec_tile.odb,$(TILE_FLOW)/views.tcl)

$(T)/views/ldec_tile.lef $(T)/views/ldec_tile.v $(T)/views/ldec_tile_SS.spef: $(T)/views/ldec_tile_SS.lib ;
$(T)/views/ldec_tile_TT.spef: $(T)/views/ldec_tile_TT.lib ;
$(T)/views/ldec_tile_FF.spef: $(T)/views/ldec_tile_FF.lib ;

# TIMING REPORT
# Both modes at SS and FF, on the extracted wires of the views stage.
$(T)/reports/timing.txt: $(T)/views/ldec_tile_SS.spef $(T)/views/ldec_tile_FF.spef $(TILE_FLOW)/report.tcl \
        constraints/ldec_tile_func.sdc constraints/ldec_tile_shift.sdc
	@mkdir -p $(@D)
	for mode in func shift; do for corner in SS FF; do \
	    $(pnr_env) SDC_MODE=$$mode TILE_SDC=constraints/ldec_tile_$$mode.sdc TILE_CORNER=$$corner \
	        TILE_SPEF=$(T)/views/ldec_tile_$$corner.spef TILE_DB_IN=$(T)/final/ldec_tile.odb TILE_RESULTS=$(@D) \
	        $(PNR_RUN) $(TILE_FLOW)/report.tcl > $(@D)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -hE '^(mode |slack |cells: |utilization: )| latency$$| skew$$' $(@D)/func_SS.log $(@D)/func_FF.log \
	    $(@D)/shift_SS.log $(@D)/shift_FF.log > $@
	cat $@

# PICTURES
# The highlights need the viewer, hence -gui on an offscreen display. The committed copy in doc/images
# is a palette picture, scaled down only if it is still over 500 kB.
PICTURES ?= build/pictures
picture_run = mkdir -p $(PICTURES); \
    QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(1)" IMAGE_DEF=$< IMAGE_FILE=$@ \
        openroad -gui -exit -no_splash $(2) > $(basename $@).log 2>&1 \
    || { tail -20 $(basename $@).log; exit 1; }
shrink_image = klayout -zz -rd source=$< -rd target=$@ -rd limit=500000 -r flow/common/shrink_image.py

tile_image_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(tile_vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: tile-images
tile-images: doc/images/ldec_tile.png

$(PICTURES)/ldec_tile.png: $(T)/final/ldec_tile.def $(TILE_FLOW)/image.tcl flow/common/image.tcl
	@$(call picture_run,$(tile_image_lefs),$(TILE_FLOW)/image.tcl)

doc/images/ldec_tile.png: $(PICTURES)/ldec_tile.png flow/common/shrink_image.py
	$(shrink_image)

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
