# HAND-OFF
# The chip's views of both levels, from their final databases, each read back by the tool that will
# use it. No target here runs a layout stage.
HANDOFF ?= build/handoff
HO = $(HANDOFF)
HANDOFF_CORNERS = SS TT FF
HANDOFF_BLOCKS = ldec_tile ldec_top rx_phy
handoff_tech_lef = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ho_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: handoff handoff-check-bad handoff-shares-bad

# Each input must exist and be at least as new as what it was made from. Argument pairs are
# MADE:SOURCE.
ho_present = for file in $(1); do test -s $$file || { echo "missing $$file, build it first"; exit 1; }; done
ho_not_older = for pair in $(1); do \
    if [ $${pair\#*:} -nt $${pair%%:*} ]; then echo "$${pair%%:*} is older than $${pair\#*:}, rebuild it first"; exit 1; fi; \
    done

# Run one readback into its own log, and pass only on exit 0 with a clean count.
handoff_check = mkdir -p $(HO)/check; \
    ( $(2) ) > $(HO)/check/$(1).log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|model|timing|Error)|^\[ERROR' $(HO)/check/$(1).log | sed 's|^|$(1): |'; \
    test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(HO)/check/$(1).log

# TILE
ho_tile_views = $(TILE_LEF) $(TILE_VIEWS)/ldec_tile.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/ldec_tile_$(corner).lib $(TILE_VIEWS)/ldec_tile_$(corner).spef)
ho_tile_sdc = constraints/ldec_tile_func.sdc constraints/ldec_tile_shift.sdc
ho_tile_files = $(addprefix $(HO)/ldec_tile/,$(notdir $(TILE_GDS) $(ho_tile_views) $(ho_tile_sdc)))

$(HO)/stamps/ldec_tile: FORCE
	@$(call ho_present,$(T)/final/ldec_tile.def $(T)/final/ldec_tile.odb $(TILE_GDS) $(ho_tile_views))
	@$(call ho_not_older,$(TILE_GDS):$(T)/final/ldec_tile.def $(addsuffix :$(T)/final/ldec_tile.odb,$(ho_tile_views)))
	@$(call content_stamp,$(T)/final/ldec_tile.def $(TILE_GDS) $(ho_tile_views) $(ho_tile_sdc),)

$(ho_tile_files) &: $(HO)/stamps/ldec_tile
	mkdir -p $(HO)/ldec_tile
	cp $(TILE_GDS) $(ho_tile_views) $(ho_tile_sdc) $(HO)/ldec_tile/

$(HO)/check/ldec_tile.json: $(HO)/stamps/ldec_tile scripts/handoff_facts.py
	@mkdir -p $(@D)
	python3 scripts/handoff_facts.py block --def $(T)/final/ldec_tile.def --cell ldec_tile \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --place fakeram_256x128 fakeram_256x64 --black-box fakeram_256x128 fakeram_256x64 \
	    --clocks clk --obs-layers M1 M2 M3 M4 M5 M6 --json $@

# TOP
# The top's timing models, abstract and netlist come from its final database with the same tile and
# PHY views that it was laid out with.
ho_top_inputs = $(addprefix $(TB)/final/ldec_top.,odb def gds spef)
ho_top_sources = $(TOP_SDC) $(TILE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/ldec_tile_$(corner).lib) \
    $(PHY_VIEWS) $(TOP_SCRIPTS) $(TOP_FLOW)/views.tcl flow/ldec_tile/abstract.tcl
ho_top_modes = func shift

$(HO)/stamps/ldec_top: FORCE
	@$(call ho_present,$(ho_top_inputs) $(TILE_GDS))
	@$(call ho_not_older,$(TB)/final/ldec_top.gds:$(TB)/final/ldec_top.def $(TB)/final/ldec_top.gds:$(TILE_GDS))
	@$(call content_stamp,$(filter-out %.odb,$(ho_top_inputs)) $(ho_top_sources),$(TOP_VTS))

$(HO)/ldec_top/ldec_top_%.lib: $(HO)/stamps/ldec_top
	@mkdir -p $(HO)/logs $(@D)
	@$(top_env) SDC_MODE=views TOP_CORNERS=$* TOP_DB_IN=$(TB)/final/ldec_top.odb TOP_SPEF=$(TB)/final/ldec_top.spef \
	    TOP_RESULTS=$(@D) TOP_REPORTS=$(HO)/logs $(PNR_RUN) $(TOP_FLOW)/views.tcl > $(HO)/logs/ldec_top_$*.log 2>&1 \
	    || { tail -20 $(HO)/logs/ldec_top_$*.log; exit 1; }
	grep '^abstract:' $(HO)/logs/ldec_top_$*.log || true

$(HO)/ldec_top/ldec_top.lef $(HO)/ldec_top/ldec_top.v: $(HO)/ldec_top/ldec_top_SS.lib ;

$(HO)/ldec_top/ldec_top.gds $(HO)/ldec_top/ldec_top.spef &: $(HO)/stamps/ldec_top
	mkdir -p $(@D)
	cp $(TB)/final/ldec_top.gds $(TB)/final/ldec_top.spef $(@D)/

# One copy per mode, which names the mode that ldec_top.sdc reads from SIGNOFF_MODE.
$(HO)/ldec_top/ldec_top_%.sdc: $(HO)/stamps/ldec_top
	@mkdir -p $(@D)
	{ echo '# Mode of this copy, read by the constraints below'; echo 'set ::env(SIGNOFF_MODE) $*'; cat $(TOP_SDC); } > $@

$(HO)/check/ldec_top.json: $(HO)/stamps/ldec_top scripts/handoff_facts.py
	@mkdir -p $(@D)
	python3 scripts/handoff_facts.py block --def $(TB)/final/ldec_top.def --cell ldec_top \
	    --lef $(TILE_LEF) $(PHY_LEF) --place ldec_tile rx_phy --black-box rx_phy fakeram_256x128 fakeram_256x64 \
	    --clocks clk axi_clk --obs-layers M1 M2 M3 M4 M5 M6 M7 M8 M9 --json $@

# PHY
ho_phy_files = $(addprefix $(HO)/rx_phy/,$(notdir $(PHY_VIEWS)))

$(ho_phy_files) $(HO)/rx_phy/rx_phy_figures.txt $(HO)/check/rx_phy.json &: $(PHY_VIEWS) scripts/gen_phy_views.py \
        scripts/handoff_facts.py
	mkdir -p $(HO)/rx_phy $(HO)/check
	cp $(PHY_VIEWS) $(HO)/rx_phy/
	python3 scripts/handoff_facts.py phy --json $(HO)/check/rx_phy.json --note $(HO)/rx_phy/rx_phy_figures.txt

# ABSTRACTS AND TIMING MODELS
# A fresh session for each corner's Liberty, with the block's LEF, in the timer that reads them at the
# chip.
ho_lib = $(HO)/$(1)/$(if $(filter rx_phy,$(1)),rx_phy_$(call ho_lower,$(2)),$(1)_$(2)).lib

define ho_view_check
$(HO)/check/$(1)_views_$(2).pass: $(HO)/check/$(1).json $(HO)/$(1)/$(1).lef $(call ho_lib,$(1),$(2)) scripts/check_views.tcl \
        scripts/readback.tcl
	@$$(call handoff_check,$(1)_views_$(2),VIEW_FACTS=$(HO)/check/$(1).json TECH_LEF=$(handoff_tech_lef) \
	    VIEW_LEF=$(HO)/$(1)/$(1).lef VIEW_LIB=$(call ho_lib,$(1),$(2)) openroad -exit -no_splash scripts/check_views.tcl)
	@touch $$@
endef
$(foreach block,$(HANDOFF_BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call ho_view_check,$(block),$(corner)))))

# GDS
# KLayout holds each GDS against its level's final DEF.
$(HO)/check/%_gds.pass: $(HO)/check/%.json scripts/check_gds.py
	@$(call handoff_check,$*_gds,$(PYTHON_EXE) scripts/check_gds.py $(HO)/$*/$*.gds --facts $<)
	@touch $@

$(HO)/check/ldec_tile_gds.pass: $(HO)/ldec_tile/ldec_tile.gds
$(HO)/check/ldec_top_gds.pass: $(HO)/ldec_top/ldec_top.gds

# NETLIST, PARASITICS AND CONSTRAINTS
# Every SPEF and mode's SDC of a level is read onto its netlist at SS, the tile with the kit's SRAM
# views, the top with the tile's and PHY's hand-off views. The SS SPEF goes last, since it stays.
ho_ldec_tile_netlist = $(HO)/ldec_tile/ldec_tile.v
ho_ldec_tile_macros = fakeram_256x128 fakeram_256x64
ho_ldec_tile_views =
ho_ldec_tile_spefs = $(HO)/ldec_tile/ldec_tile_TT.spef $(HO)/ldec_tile/ldec_tile_FF.spef $(HO)/ldec_tile/ldec_tile_SS.spef
ho_ldec_tile_clocks = clk
ho_ldec_top_netlist = $(HO)/ldec_top/ldec_top.v
ho_ldec_top_macros =
ho_ldec_top_views = $(HO)/ldec_tile/ldec_tile.lef $(HO)/ldec_tile/ldec_tile_SS.lib $(HO)/rx_phy/rx_phy.lef $(HO)/rx_phy/rx_phy_ss.lib
ho_ldec_top_spefs = $(HO)/ldec_top/ldec_top.spef
ho_ldec_top_clocks = clk axi_clk

ho_netlist_run = NETLIST_CELL=$(1) NETLIST=$(ho_$(1)_netlist) NETLIST_VTS="$(TOP_VTS)" NETLIST_MACROS="$(ho_$(1)_macros)" \
    NETLIST_LEFS="$(filter %.lef,$(ho_$(1)_views))" NETLIST_LIBS="$(filter %.lib,$(ho_$(1)_views))" \
    NETLIST_SPEFS="$(2)" NETLIST_SDC=$(HO)/$(1)/$(1)_$(3).sdc NETLIST_CLOCKS="$(ho_$(1)_clocks)" \
    openroad -exit -no_splash scripts/check_netlist.tcl

define ho_netlist_check
$(HO)/check/$(1)_netlist_$(2).pass: $(ho_$(1)_netlist) $(ho_$(1)_views) $(ho_$(1)_spefs) $(HO)/$(1)/$(1)_$(2).sdc \
        scripts/check_netlist.tcl scripts/readback.tcl
	@$$(call handoff_check,$(1)_netlist_$(2),$(call ho_netlist_run,$(1),$(if $(filter func,$(2)),$(ho_$(1)_spefs),$(lastword $(ho_$(1)_spefs))),$(2)))
	@touch $$@
endef
$(foreach block,ldec_tile ldec_top,$(foreach mode,$(ho_top_modes),$(eval $(call ho_netlist_check,$(block),$(mode)))))

# SPARE CELLS
# Each level's spares (instance, cell, location, orientation, used or free) from its final DEF. The
# readback holds the list to that layout, to the patch table of a metal-only ECO and to the handed-off
# netlist.
ho_spare_list = python3 scripts/check_spares.py --def $(2) --group flow/common/spare_group.tcl --lef $(spare_lefs) \
    --write-list $(HO)/$(1)/$(1)_spares.csv

$(HO)/ldec_tile/ldec_tile_spares.csv: $(HO)/stamps/ldec_tile scripts/check_spares.py flow/common/spare_group.tcl
	@mkdir -p $(@D)
	$(call ho_spare_list,ldec_tile,$(T)/final/ldec_tile.def)

$(HO)/ldec_top/ldec_top_spares.csv: $(HO)/stamps/ldec_top scripts/check_spares.py flow/common/spare_group.tcl
	@mkdir -p $(@D)
	$(call ho_spare_list,ldec_top,$(TB)/final/ldec_top.def) $(TOP_SPARE_USED)

$(HO)/check/ldec_tile_spares.pass: $(HO)/ldec_tile/ldec_tile_spares.csv $(ho_tile_files)
	@$(call handoff_check,ldec_tile_spares,$(call spare_check,ldec_tile,$(T)/final/ldec_tile.def,$<) \
	    --netlist $(HO)/ldec_tile/ldec_tile.v)
	@touch $@

$(HO)/check/ldec_top_spares.pass: $(HO)/ldec_top/ldec_top_spares.csv $(HO)/ldec_top/ldec_top.v
	@$(call handoff_check,ldec_top_spares,$(call spare_check,ldec_top,$(TB)/final/ldec_top.def,$<) \
	    $(TOP_SPARE_USED) --netlist $(HO)/ldec_top/ldec_top.v)
	@touch $@

# FIGURES
# Layout figures for the integration notes: outline, blocks, pin runs, and the clock figures of the
# reports written after this layout.
ho_checks = $(foreach block,$(HANDOFF_BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(HO)/check/$(block)_views_$(corner).pass)) \
    $(HO)/check/ldec_tile_gds.pass $(HO)/check/ldec_top_gds.pass \
    $(foreach block,ldec_tile ldec_top,$(foreach mode,$(ho_top_modes),$(HO)/check/$(block)_netlist_$(mode).pass)) \
    $(HO)/check/ldec_tile_spares.pass $(HO)/check/ldec_top_spares.pass

# The top's timing report gives the latency at each tile pin, which the clock share check needs. An ECO
# keeps its base's grid, whose log is in the base's build.
ho_grid_log = $(if $(strip $(ECO_BASE)),$(BASE_TOP),$(TB))/logs/2_2_pdn.log

$(HO)/figures.txt: $(HO)/stamps/ldec_top $(ho_checks) $(TB)/reports/timing.txt scripts/handoff_facts.py
	{ python3 scripts/handoff_facts.py figures --def $(TB)/final/ldec_top.def --lef $(TILE_LEF) $(PHY_LEF) \
	    --place ldec_tile rx_phy --row-master ldec_tile \
	    --report 'top report:$(TB)/reports/func_SS.log:^clock ' 'flat check:$(CHECKS)/flat/func_SS.log:^(insertion|skew) ' \
	        'top scan:$(CHECKS)/scan_top/trace.log:^chain ' \
	    --log 'tile scan:$(T)/logs/3_1_gpl_scan.log:^scan:' 'top grid:$(ho_grid_log):^(bumps|phy feed):' \
	    && grep -h '^model' $(HO)/check/ldec_tile_views_SS.log $(HO)/check/ldec_top_views_SS.log; } > $@

# CLOCK SHARES
# The top's latency at every tile pin and the tile model's clock tree path, from the figures, each
# against its share in the tile budgets.
ho_budgets = doc/budgets.rst
ho_shares = python3 scripts/handoff_facts.py shares --budgets $(ho_budgets) --top ldec_top --tile ldec_tile --figures

$(HO)/check/clock_shares.pass: $(HO)/figures.txt $(ho_budgets) scripts/handoff_facts.py
	@rm -f $@; $(call handoff_check,clock_shares,$(ho_shares) $<)
	@touch $@

handoff: $(ho_checks) $(HO)/figures.txt $(HO)/check/clock_shares.pass $(HO)/rx_phy/rx_phy_figures.txt \
        $(HO)/ldec_top/ldec_top.spef
	@cat $(HO)/figures.txt
	@echo "hand-off in $(HO): $$(cat $(HO)/check/*.log | grep -c '^PASS') passed, $$(cat $(HO)/check/*.log | grep -c '^FAIL') failed"

# BAD INPUTS
# Truncated and wrong copies of the top's views, each of which the readback must refuse.
ho_bad = $(HO)/bad
ho_bad_view = VIEW_FACTS=$(HO)/check/ldec_top.json TECH_LEF=$(handoff_tech_lef) VIEW_LEF=$(1) VIEW_LIB=$(2) \
    openroad -exit -no_splash scripts/check_views.tcl

handoff-check-bad: $(HO)/check/ldec_top.json $(HO)/ldec_top/ldec_top_SS.lib $(HO)/ldec_top/ldec_top_FF.lib \
        $(HO)/ldec_top/ldec_top_spares.csv \
        $(HO)/ldec_top/ldec_top.gds $(HO)/ldec_tile/ldec_tile.gds $(HO)/ldec_top/ldec_top.spef \
        $(HO)/ldec_top/ldec_top_func.sdc $(ho_ldec_top_views)
	@rm -rf $(ho_bad) && mkdir -p $(ho_bad)
	@head -n $$(( $$(wc -l < $(HO)/ldec_top/ldec_top.lef) / 2 )) $(HO)/ldec_top/ldec_top.lef > $(ho_bad)/ldec_top.lef
	@$(call expect_fail,$(call ho_bad_view,$(ho_bad)/ldec_top.lef,$(HO)/ldec_top/ldec_top_SS.lib),$(ho_bad)/lef_cut.log,'^FAIL lef read')
	@head -c $$(( $$(stat -c %s $(HO)/ldec_top/ldec_top_SS.lib) / 2 )) $(HO)/ldec_top/ldec_top_SS.lib > $(ho_bad)/ldec_top_SS.lib
	@$(call expect_fail,$(call ho_bad_view,$(HO)/ldec_top/ldec_top.lef,$(ho_bad)/ldec_top_SS.lib),$(ho_bad)/lib_cut.log,'^FAIL liberty read')
	@mkdir -p $(ho_bad)/wrong && cp $(HO)/ldec_top/ldec_top_FF.lib $(ho_bad)/wrong/ldec_top_SS.lib
	@$(call expect_fail,$(call ho_bad_view,$(HO)/ldec_top/ldec_top.lef,$(ho_bad)/wrong/ldec_top_SS.lib),$(ho_bad)/lib_wrong.log,'^FAIL liberty cell')
	@head -c $$(( $$(stat -c %s $(HO)/ldec_top/ldec_top.gds) / 2 )) $(HO)/ldec_top/ldec_top.gds > $(ho_bad)/ldec_top.gds
	@$(call expect_fail,$(PYTHON_EXE) scripts/check_gds.py $(ho_bad)/ldec_top.gds --facts $(HO)/check/ldec_top.json,$(ho_bad)/gds_cut.log,'^FAIL gds read')
	@$(call expect_fail,$(PYTHON_EXE) scripts/check_gds.py $(HO)/ldec_tile/ldec_tile.gds --facts $(HO)/check/ldec_top.json,$(ho_bad)/gds_wrong.log,'^FAIL gds top cell')
	@awk '/^\*D_NET/ { nets++ } nets > 3 { exit } { print }' $(HO)/ldec_top/ldec_top.spef > $(ho_bad)/ldec_top.spef
	@$(call expect_fail,$(call ho_netlist_run,ldec_top,$(ho_bad)/ldec_top.spef,func),$(ho_bad)/spef_cut.log,'^FAIL spef annotation')
	@awk -F, -v OFS=, 'NR == 2 { $$3 += 5.4 } { print }' $(HO)/ldec_top/ldec_top_spares.csv > $(ho_bad)/ldec_top_spares.csv
	@$(call expect_fail,$(call spare_check,ldec_top,$(TB)/final/ldec_top.def,$(ho_bad)/ldec_top_spares.csv) \
	    $(TOP_SPARE_USED) --netlist $(HO)/ldec_top/ldec_top.v,$(ho_bad)/spares_moved.log,'^FAIL placement')
	@grep -q ',used$$' $(HO)/ldec_top/ldec_top_spares.csv || test -z "$(TOP_SPARE_USED)" \
	    || { echo "no spare listed used after a metal ECO"; exit 1; }
	@sed 's/,used$$/,free/' $(HO)/ldec_top/ldec_top_spares.csv > $(ho_bad)/ldec_top_spares_free.csv
	@if [ -n "$(TOP_SPARE_USED)" ]; then \
	    $(call expect_fail,$(call spare_check,ldec_top,$(TB)/final/ldec_top.def,$(ho_bad)/ldec_top_spares_free.csv) \
	        $(TOP_SPARE_USED) --netlist $(HO)/ldec_top/ldec_top.v,$(ho_bad)/spares_free.log,'is listed free'); \
	fi

# Run 12's figures with one tile pin over the top's share and the tile's model over its own. Needs no
# build.
handoff-shares-bad:
	@mkdir -p $(HO)/bad_shares
	@$(call expect_fail,$(ho_shares) tests/cases/clock_shares_bad.txt,$(HO)/bad_shares/shares.log,'^FAIL clock share ldec_top')
	@grep -q '^FAIL clock share ldec_tile' $(HO)/bad_shares/shares.log || { echo "bad case not caught for ldec_tile"; exit 1; }
