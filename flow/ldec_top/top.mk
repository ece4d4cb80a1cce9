# LDEC_TOP
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_BUILD    ?= build/ldec_top
TOP_RTL      ?= $(sort $(wildcard rtl/common/*.sv)) \
                $(filter-out rtl/top/rx_phy.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_SDC      ?= constraints/ldec_top.sdc
TOP_VTS      ?= LVT RVT SLVT
TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# The tiles and the PHY enter as black boxes with their own views.
TILE_LEF     ?= build/ldec_tile/views/ldec_tile.lef
TILE_LIB     ?= build/ldec_tile/views/ldec_tile_SS.lib
PHY_LEF      ?= views/rx_phy/rx_phy.lef
PHY_LIB      ?= views/rx_phy/rx_phy_ss.lib
PHY_VIEWS     = views/rx_phy/rx_phy.lef views/rx_phy/rx_phy_ss.lib views/rx_phy/rx_phy_tt.lib views/rx_phy/rx_phy_ff.lib

TOP_FLOW     = flow/ldec_top
TOP_SCRIPTS  = flow/common/stage.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/setup.tcl tools/tools.mk
TB = $(TOP_BUILD)

top_libs = $(foreach vt,$(TOP_VTS), \
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
    $(TILE_LIB) $(PHY_LIB)

export PLATFORM_DIR TOOL_THREADS
# The flow times the functional clocks with scan_en left free, so shift paths get hold repair too.
top_env = SDC_MODE=flow TOP_REPORTS=$(TB)/reports TOP_SDC=$(TOP_SDC) TOP_VTS="$(TOP_VTS)" \
    TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB)

# Run a layout script; on failure show the end of its log.
top_stage = mkdir -p $(TB)/logs $(TB)/reports $(@D); \
    $(top_env) TOP_RESULTS=$(@D) $(1) $(PNR_RUN) $(TOP_FLOW)/$(2).tcl > $(TB)/logs/$(notdir $(basename $@)).log 2>&1 \
    || { tail -20 $(TB)/logs/$(notdir $(basename $@)).log; exit 1; }

.PHONY: top-synth top-floorplan top-place top-phy-views top-phy-views-check

top-synth: $(TB)/synth/ldec_top.v
top-floorplan: $(TB)/floorplan/2_2_pdn.odb
top-place: $(TB)/place/3_2_place.odb

# PHY VIEWS
top-phy-views:
	python3 scripts/gen_phy_views.py --out views/rx_phy

# The committed views must be what the generator writes.
top-phy-views-check:
	@mkdir -p $(TB)/phy_views
	python3 scripts/gen_phy_views.py --out $(TB)/phy_views
	for view in $(notdir $(PHY_VIEWS)); do cmp views/rx_phy/$$view $(TB)/phy_views/$$view || exit 1; done

# SYNTHESIS
$(TB)/stamps/synth: FORCE
	@$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOOL_FILES) $(TOP_FLOW)/top.mk $(TILE_LIB) $(PHY_LIB),$(TOP_RTL) $(top_libs) $(TOP_DONT_USE))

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
	@$(call top_stage,TOP_NETLIST=$(TB)/synth/ldec_top.v,floorplan)
	grep -E '^(spine|u_tile_|u_phy|rx_capture)' $(TB)/logs/2_1_floorplan.log

$(TB)/stamps/2_2_pdn: $(TB)/floorplan/2_1_floorplan.odb FORCE
	@$(call content_stamp,$(TB)/floorplan/2_1_floorplan.def $(TOP_SCRIPTS) $(TOP_FLOW)/pdn.tcl,$(TOP_VTS))

# pdn also writes power_sources.toml, the bump feed points for sign-off's [power] table.
$(TB)/floorplan/2_2_pdn.odb: $(TB)/stamps/2_2_pdn
	@$(call top_stage,TOP_DB_IN=$(TB)/floorplan/2_1_floorplan.odb,pdn)
	grep -E '^(phy feed|bumps):|PSM-0040' $(TB)/logs/2_2_pdn.log

# PLACEMENT
$(TB)/stamps/3_2_place: $(TB)/floorplan/2_2_pdn.odb FORCE
	@$(call content_stamp,$(TB)/floorplan/2_2_pdn.def $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_FLOW)/place.tcl,$(TOP_VTS))

$(TB)/place/3_2_place.odb: $(TB)/stamps/3_2_place
	@$(call top_stage,TOP_DB_IN=$(TB)/floorplan/2_2_pdn.odb,place)
	grep -E '^(wns|tns)|^Design area' $(TB)/logs/3_2_place.log

CI_TARGETS += top-phy-views-check
