# LDEC_TOP
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_BUILD    ?= build/ldec_top
ifeq ($(strip $(ECO_BASE)),)
TOP_RTL      ?= $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/top/rx_phy.sv,$(sort $(wildcard rtl/top/*.sv)))
else
# An ECO's RTL is the patched copy, with any file that its patches create.
TOP_RTL      ?= $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.sv)) \
                $(filter-out rtl/top/rx_phy.sv,$(sort $(wildcard rtl/top/*.sv) $(filter rtl/top/%.sv,$(eco_created)))))
endif
TOP_SDC      ?= constraints/ldec_top.sdc
TOP_VTS      ?= LVT RVT SLVT
# Full adders served the top only as 3-input XNOR gates in the CRC trees of frame_check, with no
# carry read, and the proof against the RTL left the widest of those bits undecided.
TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* FAx1*

# The tiles and the PHY enter as black boxes with their own views.
TILE_VIEWS   ?= build/ldec_tile/views
TILE_LEF     ?= $(TILE_VIEWS)/ldec_tile.lef
TILE_LIB     ?= $(TILE_VIEWS)/ldec_tile_SS.lib
TILE_GDS     ?= build/ldec_tile/final/ldec_tile.gds
PHY_VIEWS_DIR = views/rx_phy
PHY_LEF      ?= $(PHY_VIEWS_DIR)/rx_phy.lef
PHY_LIB      ?= $(PHY_VIEWS_DIR)/rx_phy_ss.lib
PHY_VIEWS     = views/rx_phy/rx_phy.lef views/rx_phy/rx_phy_ss.lib views/rx_phy/rx_phy_tt.lib views/rx_phy/rx_phy_ff.lib

TOP_FLOW     = flow/ldec_top
TOP_HOOKS    = tools/pnr_net_layers.tcl
TOP_SCRIPTS  = flow/common/stage.tcl flow/common/scan.tcl flow/common/spare_group.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/setup.tcl \
               tools/tools.mk $(PNR_HOOKS) $(TOP_HOOKS)
TB = $(TOP_BUILD)

top_libs = $(foreach vt,$(TOP_VTS), \
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
    $(TILE_LIB) $(PHY_LIB)

export PLATFORM_DIR TOOL_THREADS PNR_HOOKS
# The flow times the functional clocks with scan_en left free, so shift paths get hold repair too.
top_env = FLOW_SETUP=$(TOP_FLOW)/setup.tcl SDC_MODE=flow TOP_HOOKS=$(TOP_HOOKS) TOP_REPORTS=$(TB)/reports TOP_SDC=$(TOP_SDC) TOP_VTS="$(TOP_VTS)" \
    TILE_LEF=$(TILE_LEF) TILE_VIEWS=$(TILE_VIEWS) PHY_LEF=$(PHY_LEF) PHY_VIEWS=$(PHY_VIEWS_DIR)

# Run a layout script; on failure show the end of its log.
top_layout_stage = mkdir -p $(TB)/logs $(TB)/reports $(@D); \
    $(top_env) TOP_RESULTS=$(@D) $(1) $(PNR_RUN) $(2) > $(TB)/logs/$(notdir $(basename $@)).log 2>&1 \
    || { tail -20 $(TB)/logs/$(notdir $(basename $@)).log; exit 1; }

.PHONY: top-eco top-check-floorplan top-synth top-floorplan top-power-sources top-power-sources-check top-spares top-place top-cts top-hold top-grt top-route top-final top-gds top-report top-flat top-images top-phy-views top-phy-views-check

top-synth: $(TB)/synth/ldec_top.v
top-floorplan: $(TB)/floorplan/2_2_pdn.odb
top-spares: $(TB)/place/3_1_spares.odb
top-place: $(TB)/place/3_2_place.odb
top-cts: $(TB)/cts/4_cts.odb
top-hold: $(TB)/cts/4_2_hold.odb
top-grt: $(TB)/route/5_1_grt.odb
top-route: $(TB)/route/5_2_route.odb
top-final: $(TB)/final/ldec_top.odb
top-gds: $(TB)/final/ldec_top.gds
top-report: $(TB)/reports/timing.txt
top-images: doc/images/ldec_top.png $(if $(strip $(ECO_BASE)),doc/images/ldec_top_eco.png)
ifeq ($(ECO_KIND),metal)
ECO_IMAGE_SCRIPT = $(TOP_FLOW)/eco_metal_image.tcl
else
ECO_IMAGE_SCRIPT = $(TOP_FLOW)/eco_image.tcl
endif

# PHY VIEWS
top-phy-views:
	python3 scripts/gen_phy_views.py --out views/rx_phy

# The committed views must be what the generator writes.
top-phy-views-check:
	@mkdir -p $(TB)/phy_views
	python3 scripts/gen_phy_views.py --out $(TB)/phy_views
	for view in $(notdir $(PHY_VIEWS)); do cmp views/rx_phy/$$view $(TB)/phy_views/$$view || exit 1; done

# SYNTHESIS
$(TB)/stamps/synth: $(TOP_SOURCE_DONE) $(TILE_LIB) $(TILE_LEF) $(TILE_VIEWS)/ldec_tile_TT.lib $(TILE_VIEWS)/ldec_tile_FF.lib FORCE
	@$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOOL_FILES) $(TILE_LIB) $(PHY_LIB),$(TOP_RTL) $(top_libs) $(TOP_DONT_USE) $(TOOL_THREADS))

$(TB)/synth/ldec_top.v: $(TB)/stamps/synth
	@mkdir -p $(TB)/logs $(@D)
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	SDC_MODE=flow TOOL_THREADS=$(TOOL_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	    $(SYNTH_RUN) ldec_top $(@D) $(TOP_SDC) $(@D)/files.f $(top_libs) > $(TB)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(TB)/logs/1_synth.log; exit 1; }
	grep -A4 '^cells' $(TB)/logs/1_synth.log

# FLOORPLAN AND GRID
$(TB)/stamps/2_1_floorplan: $(TB)/synth/ldec_top.v FORCE
	@$(call content_stamp,$< $(TOP_SCRIPTS) $(TOP_SDC) $(TILE_LEF) $(PHY_LEF) $(TOP_FLOW)/floorplan.tcl,$(TOP_VTS))

$(TB)/floorplan/2_1_floorplan.odb: $(TB)/stamps/2_1_floorplan
	@$(call top_layout_stage,TOP_NETLIST=$(TB)/synth/ldec_top.v,$(TOP_FLOW)/floorplan.tcl)
	grep -E '^(spine|u_tile_|u_phy|rx_capture)' $(TB)/logs/2_1_floorplan.log

$(TB)/stamps/2_2_pdn: $(TB)/floorplan/2_1_floorplan.odb FORCE
	@$(call content_stamp,$(TB)/floorplan/2_1_floorplan.def $(TOP_SCRIPTS) $(TOP_FLOW)/pdn.tcl,$(TOP_VTS))

# pdn also writes power_sources.toml, the bump feed points for sign-off's [power] table.
$(TB)/floorplan/2_2_pdn.odb: $(TB)/stamps/2_2_pdn
	@$(call top_layout_stage,TOP_DB_IN=$(TB)/floorplan/2_1_floorplan.odb,$(TOP_FLOW)/pdn.tcl)
	grep -E '^(phy feed|bumps):|PSM-0040' $(TB)/logs/2_2_pdn.log

# BUMP FEED POINTS
# Sign-off's IR check includes the committed copy, which must match what the grid stage writes.
TOP_POWER_SOURCES = $(TOP_FLOW)/power_sources.toml

top-power-sources: $(TB)/floorplan/2_2_pdn.odb
	cp $(TB)/floorplan/power_sources.toml $(TOP_POWER_SOURCES)

top-power-sources-check: $(TB)/floorplan/2_2_pdn.odb
	cmp $(TB)/floorplan/power_sources.toml $(TOP_POWER_SOURCES)

# PLACEMENT
$(TB)/stamps/3_1_place_scan: $(TB)/floorplan/2_2_pdn.odb FORCE
	@$(call content_stamp,$(TB)/floorplan/2_2_pdn.def $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/place.tcl,$(TOP_VTS))

$(TB)/place/3_1_place_scan.odb: $(TB)/stamps/3_1_place_scan
	@$(call top_layout_stage,TOP_DB_IN=$(TB)/floorplan/2_2_pdn.odb,$(TOP_FLOW)/place.tcl)
	grep -E '^scan' $(TB)/logs/3_1_place_scan.log

# SPARE CELLS
# Groups are placed fixed along the spine among the spread cells, before legalization and the clock tree.
$(TB)/stamps/3_1_spares: $(TB)/place/3_1_place_scan.odb FORCE
	@$(call content_stamp,$(TB)/place/3_1_place_scan.def $(TOP_SCRIPTS) flow/common/spares.tcl,$(TOP_VTS))

$(TB)/place/3_1_spares.odb: $(TB)/stamps/3_1_spares
	@$(call top_layout_stage,TOP_DB_IN=$(TB)/place/3_1_place_scan.odb,flow/common/spares.tcl)
	grep '^spares:' $(TB)/logs/3_1_spares.log

$(TB)/stamps/3_2_place: $(TB)/place/3_1_spares.odb FORCE
	@$(call content_stamp,$(TB)/place/3_1_spares.def $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/place_detail.tcl,$(TOP_VTS))

$(TB)/place/3_2_place.odb: $(TB)/stamps/3_2_place
	@$(call top_layout_stage,TOP_DB_IN=$(TB)/place/3_1_spares.odb,$(TOP_FLOW)/place_detail.tcl)
	grep -E '^(wns|tns|cells)|^Design area' $(TB)/logs/3_2_place.log

CI_TARGETS += top-phy-views-check

# CLOCK TREE
$(TB)/stamps/4_cts: $(TB)/place/3_2_place.odb FORCE
	@$(call content_stamp,$(TB)/place/3_2_place.def $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/cts.tcl,$(TOP_VTS))

$(TB)/cts/4_cts.odb: $(TB)/stamps/4_cts
	@$(call top_layout_stage,TOP_DB_IN=$(TB)/place/3_2_place.odb,$(TOP_FLOW)/cts.tcl)
	grep -E '^(phy|trunk|clock pin|worst slack)' $(TB)/logs/4_cts.log

# HOLD
top_post_cts_env = TOP_CORNERS="SS FF"

$(TB)/stamps/4_2_hold: $(TB)/cts/4_cts.odb FORCE
	@$(call content_stamp,$(TB)/cts/4_cts.def $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/hold.tcl,$(TOP_VTS))

$(TB)/cts/4_2_hold.odb: $(TB)/stamps/4_2_hold
	@$(call top_layout_stage,$(top_post_cts_env) TOP_DB_IN=$(TB)/cts/4_cts.odb,$(TOP_FLOW)/hold.tcl)
	grep '^slack' $(TB)/logs/4_2_hold.log

# ROUTING
$(TB)/stamps/5_1_grt: $(TB)/cts/4_2_hold.odb FORCE
	@$(call content_stamp,$(TB)/cts/4_2_hold.def $(TOP_SCRIPTS) $(TOP_SDC) flow/common/route_global.tcl,$(TOP_VTS))

$(TB)/route/5_1_grt.odb: $(TB)/stamps/5_1_grt
	@$(call top_layout_stage,$(top_post_cts_env) TOP_DB_IN=$(TB)/cts/4_2_hold.odb,flow/common/route_global.tcl)
	grep -E '^(slack|antennas)|GRT-0096|overflow' $(TB)/logs/5_1_grt.log | tail -8

$(TB)/stamps/5_2_route: $(TB)/route/5_1_grt.odb FORCE
	@$(call content_stamp,$(TB)/route/5_1_grt.def $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/route_detail.tcl,$(TOP_VTS))

$(TB)/route/5_2_route.odb: $(TB)/stamps/5_2_route
	@$(call top_layout_stage,$(top_post_cts_env) TOP_DB_IN=$(TB)/route/5_1_grt.odb,$(TOP_FLOW)/route_detail.tcl)
	grep -E '^(slack|route violations)' $(TB)/logs/5_2_route.log

# FUNCTIONAL ECO
# The new netlist, with the base's scan stitching, is made on the base's final top.
top-eco: $(TB)/eco/5_3_eco.odb

$(TB)/stamps/eco_netlist: $(TB)/synth/ldec_top.v $(ECO_BASE_STAMP) FORCE
	@$(call content_stamp,$< $(BASE_TOP)/final/ldec_top.v $(TILE_LEF) $(PHY_LEF) $(TOP_FLOW)/eco_netlist.py,)

$(TB)/eco/eco_netlist.v: $(TB)/stamps/eco_netlist
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/eco_netlist.py --synth $(TB)/synth/ldec_top.v --routed $(BASE_TOP)/final/ldec_top.v \
	    --lef $(TILE_LEF) $(PHY_LEF) --out $@ --new-flops $(@D)/new_flops.txt

$(TB)/stamps/5_3_eco: $(TB)/eco/eco_netlist.v FORCE
	@$(call content_stamp,$< $(TB)/eco/new_flops.txt $(BASE_TOP)/final/ldec_top.def $(BASE_TOP)/final/ldec_top.spef \
	    $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/eco.tcl,$(TOP_VTS))

$(TB)/eco/5_3_eco.odb: $(TB)/stamps/5_3_eco
	@$(call top_layout_stage,$(top_post_cts_env) TOP_DB_IN=$(BASE_TOP)/final/ldec_top.odb \
	    TOP_SPEF_IN=$(BASE_TOP)/final/ldec_top.spef ECO_NETLIST=$(TB)/eco/eco_netlist.v \
	    ECO_NEW_FLOPS=$(TB)/eco/new_flops.txt,$(TOP_FLOW)/eco.tcl)
	grep -E '^(eco:|slack|route violations)' $(TB)/logs/5_3_eco.log | grep -v '^eco: removed'

# METAL-ONLY ECO
# Spare-cell pins of the base's final top are reconnected by the table in eco/, and only the changed
# nets are routed. The stage adds, moves, resizes and removes no cell.
ECO_PATCH ?= $(sort $(wildcard eco/*_spares.txt))

.PHONY: top-eco-metal top-eco-metal-bad top-eco-changes top-eco-clock

top-eco-metal: $(TB)/eco/5_4_metal.odb

$(TB)/stamps/5_4_metal: $(ECO_BASE_STAMP) $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/ldec_tile_FF.lib FORCE
	@$(call content_stamp,$(ECO_PATCH) $(BASE_TOP)/final/ldec_top.def $(BASE_TOP)/final/ldec_top.spef \
	    $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/eco_metal.tcl,$(TOP_VTS))

$(TB)/eco/5_4_metal.odb: $(TB)/stamps/5_4_metal
	@test -n "$(ECO_PATCH)" || { echo "no patch table eco/*_spares.txt"; exit 1; }
	@$(call top_layout_stage,$(top_post_cts_env) TOP_DB_IN=$(BASE_TOP)/final/ldec_top.odb \
	    TOP_SPEF_IN=$(BASE_TOP)/final/ldec_top.spef ECO_PATCH=$(ECO_PATCH),$(TOP_FLOW)/eco_metal.tcl)
	grep -E '^(eco:|slack|route violations)' $(TB)/logs/5_4_metal.log | grep -v ' -> '

# The cells, nets and layers that the change touched, from the base's final DEF and this one: the
# layers named are the masks to make again.
top-eco-changes: $(TB)/final/ldec_top.def $(ECO_BASE_STAMP)
	python3 scripts/eco_changes.py --base $(BASE_TOP)/final/ldec_top.def --eco $< --nets $(TB)/eco/rerouted.txt \
	    | tee $(TB)/eco/changes.txt

# The leaf that takes the new clock sink, before and after the change, at SS and FF.
top-eco-clock: $(TB)/final/ldec_top.spef $(ECO_BASE_STAMP)
	@for corner in SS FF; do \
	    for side in base eco; do \
	        if [ $$side = base ]; then folder=$(BASE_TOP)/final; else folder=$(TB)/final; fi; \
	        $(top_env) SDC_MODE=func TOP_CORNERS=$$corner TOP_SPEF=$$folder/ldec_top.spef TOP_DB_IN=$$folder/ldec_top.odb \
	            TOP_RESULTS=$(TB)/eco ECO_PATCH=$(ECO_PATCH) $(PNR_RUN) $(TOP_FLOW)/eco_clock.tcl > $(TB)/eco/clock_$${side}_$$corner.log 2>&1 \
	            || { tail -20 $(TB)/eco/clock_$${side}_$$corner.log; exit 1; }; \
	        echo "$$side:"; grep -E '^(leaf|sink) |^clk .*skew|skew' $(TB)/eco/clock_$${side}_$$corner.log; \
	    done; \
	done | tee $(TB)/eco/clock.txt

# A table with a spent spare, a net that does not exist and a function pin left open must be
# refused before any edit.
# It runs as a second ECO on this one's result, whose spares are spent.
top-eco-metal-bad: $(TB)/eco/5_4_metal.odb
	@mkdir -p $(TB)/eco_bad
	@$(call expect_fail,$(top_env) $(top_post_cts_env) TOP_RESULTS=$(TB)/eco_bad TOP_DB_IN=$(TB)/eco/5_4_metal.odb \
	    TOP_SPEF_IN=$(TB)/eco/5_4_metal.spef ECO_PATCH=tests/cases/eco_patch_bad.txt \
	    $(PNR_RUN) $(TOP_FLOW)/eco_metal.tcl,$(TB)/eco_bad/run.log,'patch refused')
	@for fault in 'is not free' 'does not exist' 'left floating'; do \
	    grep -q "$$fault" $(TB)/eco_bad/run.log || { echo "bad patch not refused for: $$fault"; exit 1; }; \
	done

# The frozen check's exceptions are committed, and must be what the ECO wrote. Each ECO writes
# its own list with top-eco-except.
TOP_ECO_EXCEPT = $(TOP_FLOW)/eco_except.toml

.PHONY: top-eco-except top-eco-except-check top-eco-except-check-bad

top-eco-except: $(TB)/eco/5_3_eco.odb
	cp $(TB)/eco/frozen_except.toml $(TOP_ECO_EXCEPT)

top-eco-except-check: $(TB)/eco/5_3_eco.odb
	cmp $(TB)/eco/frozen_except.toml $(TOP_ECO_EXCEPT)

# A list with one removed cell left out must not pass.
top-eco-except-check-bad: $(TB)/eco/5_3_eco.odb
	@sed '0,/^    "_/{/^    "_/d}' $(TOP_ECO_EXCEPT) > $(TB)/eco/except_bad.toml
	@$(call expect_fail,cmp $(TB)/eco/frozen_except.toml $(TB)/eco/except_bad.toml,$(TB)/eco/except_bad.log,differ)

# FILL AND FINAL DATABASE
ifeq ($(strip $(ECO_BASE)),)
TOP_FINAL_IN ?= $(TB)/route/5_2_route.odb
else ifeq ($(ECO_KIND),netlist)
TOP_FINAL_IN ?= $(TB)/eco/5_3_eco.odb
else
TOP_FINAL_IN ?= $(TB)/eco/5_4_metal.odb
endif

$(TB)/stamps/6_final: $(TOP_FINAL_IN) FORCE
	@$(call content_stamp,$(TOP_FINAL_IN:.odb=.def) $(TOP_SCRIPTS) $(TOP_SDC) flow/common/final.tcl,$(TOP_VTS))

# A final database with empty sites, router violations or antenna faults is refused.
$(TB)/final/ldec_top.odb: $(TB)/stamps/6_final
	@$(call top_layout_stage,$(top_post_cts_env) TOP_DB_IN=$(TOP_FINAL_IN),flow/common/final.tcl)
	grep -E '^(fill|route violations|antennas):' $(TB)/logs/ldec_top.log
	! grep -qE '^(fill|route violations|antennas): [1-9]' $(TB)/logs/ldec_top.log

$(TB)/final/ldec_top.def $(TB)/final/ldec_top.v $(TB)/final/ldec_top.spef: $(TB)/final/ldec_top.odb ;

# GDS
# The tiles' layout is merged in. The PHY has none and stays an empty cell, as sign-off's black box.
top_vt_tags = $(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(TOP_VTS))))

# The tile's files enter by content only, so that no top target runs the tile's flow.
$(TB)/stamps/gds: $(TB)/final/ldec_top.def FORCE
	@$(call content_stamp,$(TB)/final/ldec_top.def flow/common/gds.py $(TILE_GDS) $(TILE_LEF),$(TOP_VTS))

$(TB)/final/ldec_top.gds: $(TB)/stamps/gds
	$(PYTHON_EXE) flow/common/gds.py --top ldec_top --def $(TB)/final/ldec_top.def --platform $(PLATFORM_DIR) --out $@ \
	    --lef $(foreach tag,$(top_vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	        $(TILE_LEF) $(PHY_LEF) \
	    --gds $(foreach tag,$(top_vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	    --block ldec_tile=$(TILE_GDS) --black-box rx_phy fakeram_256x128 fakeram_256x64 \
	    > $(TB)/logs/6_gds.log 2>&1 || { tail -20 $(TB)/logs/6_gds.log; exit 1; }
	cat $(TB)/logs/6_gds.log

# TIMING REPORT
# Both modes at SS and FF on the final extracted wires, one corner a session.
$(TB)/reports/timing.txt: $(TB)/final/ldec_top.spef $(TOP_FLOW)/report.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	for mode in func shift; do for corner in SS FF; do \
	    $(top_env) SDC_MODE=$$mode TOP_CORNERS=$$corner TOP_SPEF=$(TB)/final/ldec_top.spef \
	        TOP_DB_IN=$(TB)/final/ldec_top.odb TOP_RESULTS=$(@D) \
	        $(PNR_RUN) $(TOP_FLOW)/report.tcl > $(@D)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -hE '^(mode |slack |clock |phy |cells: )' $(@D)/func_SS.log $(@D)/func_FF.log \
	    $(@D)/shift_SS.log $(@D)/shift_FF.log > $@
	cat $@

# FLAT TIMING
# One flat analysis serves the flow and sign-off: the project's check on the final layouts.
top-flat: $(TB)/final/ldec_top.spef
	$(MAKE) --no-print-directory check-flat-timing

# PICTURES
top_image_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(top_vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(TILE_LEF) $(PHY_LEF)

$(PICTURES)/ldec_top.png: $(TB)/final/ldec_top.def $(TOP_FLOW)/image.tcl flow/common/image.tcl
	@$(call picture_run,$(top_image_lefs),$(TOP_FLOW)/image.tcl)

doc/images/ldec_top.png: $(PICTURES)/ldec_top.png flow/common/shrink_image.py
	$(shrink_image)

# A netlist ECO: the box that holds every cell that it added or resized, those cells highlighted. A
# metal ECO: the box that holds the pins of every rerouted net, with those nets, the used spares and
# the free ones.
$(PICTURES)/ldec_top_eco.png: export ECO_CELLS = $(TB)/eco/eco_cells.txt
$(PICTURES)/ldec_top_eco.png: export ECO_BOX = $(TB)/eco/eco_box.txt
$(PICTURES)/ldec_top_eco.png: export ECO_NETS = $(TB)/eco/rerouted.txt
$(PICTURES)/ldec_top_eco.png: export ECO_PATCH := $(ECO_PATCH)
$(PICTURES)/ldec_top_eco.png: $(TB)/final/ldec_top.def $(ECO_IMAGE_SCRIPT) flow/common/image.tcl \
        $(if $(filter metal,$(ECO_KIND)),top-eco-changes)
	@$(call picture_run,$(top_image_lefs),$(ECO_IMAGE_SCRIPT))

doc/images/ldec_top_eco.png: $(PICTURES)/ldec_top_eco.png flow/common/shrink_image.py
	$(shrink_image)

# FLOORPLAN CHECK
top_check = CHECK_DEF=$(1) TILE_LEF=$(TILE_LEF) PHY_LEF=$(PHY_LEF) openroad -exit -no_splash scripts/check_top_floorplan.tcl 2>&1 \
    | grep -E '^(PASS|FAIL|Error)|passed, '

top-check: $(TB)/final/ldec_top.odb $(TILE_LEF)
	$(call top_check,$(TB)/final/ldec_top.def); test $${PIPESTATUS[0]} -eq 0

# CI checks the floorplan stage, the first that places the tiles, the PHY and the pins.
top-check-floorplan: $(TB)/floorplan/2_1_floorplan.odb $(TILE_LEF)
	$(call top_check,$(TB)/floorplan/2_1_floorplan.def); test $${PIPESTATUS[0]} -eq 0

# The check must refuse the first outline (1.24:1) with the PHY moved off the west edge.
top-check-bad: $(TILE_LEF)
	@mkdir -p $(TB)
	@$(call expect_fail,$(call top_check,tests/cases/top_floorplan_bad.def); test $${PIPESTATUS[0]} -eq 0,$(TB)/check_floorplan_bad.log,'^FAIL aspect')
	@grep -q '^FAIL phy' $(TB)/check_floorplan_bad.log || { echo "bad case not caught by phy"; exit 1; }
