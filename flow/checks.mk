# PROJECT CHECKS
# Checks that the sign-off run does not make. Each has a -bad twin that must see its check fail on a
# known fault.
include tools/checks.mk

CHECKS ?= build/checks
TILE_FINAL ?= build/ldec_tile/final
TILE_VIEWS ?= build/ldec_tile/views
TOP_BUILD  ?= build/ldec_top
ASAP7_DIR  ?= $(PLATFORM_DIR)

# The latest top layout: the final one once it exists, else the routed or clock-tree stage.
top_stage = $(firstword $(wildcard $(TOP_BUILD)/final/ldec_top.$(1) $(TOP_BUILD)/route/5_2_route.$(1) \
                                   $(TOP_BUILD)/cts/4_2_hold.$(1) $(TOP_BUILD)/cts/4_cts.$(1)))
TOP_FLAT_NETLIST ?= $(call top_stage,v)
TOP_FLAT_DEF     ?= $(call top_stage,def)
TOP_FLAT_SPEF    ?= $(firstword $(wildcard $(TOP_BUILD)/final/ldec_top.spef $(TOP_BUILD)/route/5_2_route.spef))

# A bad twin passes only when its check fails and says why.
expect_fail = if ( $(1) ) > $(2) 2>&1; then echo "check passed a bad input, see $(2)"; exit 1; fi; \
    grep -q $(3) $(2) || { echo "check failed without the expected message $(3), see $(2)"; exit 1; }; \
    echo "bad input refused: $$(grep -m1 $(3) $(2))"

.PHONY: check-slvt check-slvt-bad check-flat-timing check-flat-timing-bad check-reset check-reset-bad \
        check-latency check-latency-bad check-scan-tile check-scan-top check-scan-bad check-slvt-tile \
        check-phy-ir check-phy-ir-bad check-bench-tile check-bench-tile-bad bench-periods bench-periods-bad \
        power-probes check-writeback check-writeback-bad check-carry-path check-carry-path-bad \
        check-sram-power check-sram-power-bad

# BENCHES
# A bench run passes on exit 0 with its PASS line. Arguments: run folder, file list command, bench
# files, bench top.
bench_run = mkdir -p $(CHECKS)/$(1); \
    { $(2); printf '%s\n' $(3); } > $(CHECKS)/$(1)/files.f || exit 1; \
    $(call sim_check,$(CHECKS)/$(1)/files.f,$(4)) > $(CHECKS)/$(1)/sim.log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL)|[Ee]rror|ERROR' $(CHECKS)/$(1)/sim.log | head -20 | sed 's|^|$(1): |'; \
    test $$status -eq 0 && grep -q '^PASS' $(CHECKS)/$(1)/sim.log
rtl_files = ASAP7_DIR=$(ASAP7_DIR) scripts/rtl_files.sh $(1) $(2)
cell_models = $(CHECKS)/cells/asap7_cells.v

$(cell_models): scripts/cell_models.py
	@mkdir -p $(@D)
	scripts/cell_models.py $(ASAP7_DIR)/verilog/stdcell $@

# A copy of the RTL that the checks read, with one patch from tests/cases applied. An ECO's design
# files name the patched copy under $(ECO_SRC), so that copy is made and patched as well.
patched_rtl = rm -rf $(1) && mkdir -p $(1)/$(TOP_SOURCE_ROOT) && cp -r rtl $(1)/ && patch -s -d $(1) -p1 < $(2) \
    && { test "$(TOP_SOURCE_ROOT)" = . || { cp -r $(TOP_SOURCE_ROOT)/rtl $(1)/$(TOP_SOURCE_ROOT)/ \
        && patch -s -d $(1)/$(TOP_SOURCE_ROOT) -p1 < $(2); }; }

# RESET
# Both levels' RTL and the tile's synthesized netlist, from X, with each reset at its minimum length.
TILE_SYNTH_NETLIST ?= build/ldec_tile/synth/ldec_tile.v

check-reset: $(cell_models) $(TILE_SYNTH_NETLIST) $(TOP_SOURCE_DONE)
	@$(call bench_run,reset/tile_rtl,$(call rtl_files,ldec_tile,.),scripts/benches/tile_reset_tb.sv,tile_reset_tb) || failed=1; \
	$(call bench_run,reset/top_rtl,$(call rtl_files,ldec_top,.),scripts/benches/phy_source.sv scripts/benches/top_reset_tb.sv,top_reset_tb) || failed=1; \
	$(call bench_run,reset/tile_netlist,printf '%s\n' $(cell_models) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv,$(TILE_SYNTH_NETLIST) scripts/benches/tile_reset_tb.sv,tile_reset_tb) || failed=1; \
	test -z "$$failed"

# The tile's acknowledge flop without its reset.
check-reset-bad: $(TOP_SOURCE_DONE)
	@$(call patched_rtl,$(CHECKS)/reset_bad,tests/cases/reset_bad_tile.patch)
	@$(call expect_fail,$(call bench_run,reset_bad/sim,$(call rtl_files,ldec_tile,$(CHECKS)/reset_bad),scripts/benches/tile_reset_tb.sv,tile_reset_tb),$(CHECKS)/reset_bad.log,'FAIL end of reset')

# TILE BENCH
# Sign-off's simulator runs the bench's delayed drives in initial blocks as blocking delays, so in
# the run test=resets five drives in a row reach the next clock edge at 1.0 GHz and the tile takes a
# beat twice. Here the simulator runs that test at the design's period on the RTL and on the
# synthesized and final netlists, which start from X.
tile_period = $(shell python3 -c 'import json; print(json.load(open("designs/ldec_tile.json"))["clocks"][0]["period_ns"])')
tile_bench = mkdir -p $(CHECKS)/$(1); \
    { $(2); printf '%s\n' tb/ldec_model_pkg.sv tb/ldec_bench_pkg.sv tb/ldec_tile_tb.sv +test=resets +period_ns=$(tile_period); } \
        > $(CHECKS)/$(1)/files.f || exit 1; \
    $(call sim_check,$(CHECKS)/$(1)/files.f,ldec_tile_tb) > $(CHECKS)/$(1)/sim.log 2>&1; status=$$?; \
    { grep -E '^(ITEM|ERROR)' $(CHECKS)/$(1)/sim.log | head -6; grep -E '^BENCH ' $(CHECKS)/$(1)/sim.log | tail -1; } | sed 's|^|$(1): |'; \
    test $$status -eq 0 && test "$$(grep -E '^BENCH ' $(CHECKS)/$(1)/sim.log | tail -1)" = "BENCH PASS"
netlist_files = printf '%s\n' $(cell_models) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(1)

check-bench-tile: $(cell_models) $(TILE_SYNTH_NETLIST) $(TILE_FINAL)/ldec_tile.v
	@$(call tile_bench,bench_tile/rtl,$(call rtl_files,ldec_tile,.)) || failed=1; \
	$(call tile_bench,bench_tile/synth,$(call netlist_files,$(TILE_SYNTH_NETLIST))) || failed=1; \
	$(call tile_bench,bench_tile/final,$(call netlist_files,$(TILE_FINAL)/ldec_tile.v)) || failed=1; \
	test -z "$$failed"

# The tile's acknowledge flop without its reset.
check-bench-tile-bad: $(TOP_SOURCE_DONE)
	@$(call patched_rtl,$(CHECKS)/bench_tile_bad,tests/cases/reset_bad_tile.patch)
	@$(call expect_fail,$(call tile_bench,bench_tile_bad/sim,$(call rtl_files,ldec_tile,$(CHECKS)/bench_tile_bad)),$(CHECKS)/bench_tile_bad.log,'BENCH FAIL')

# BENCH PERIODS
# Every plusargs run of both designs on the RTL at each period, in the project's simulator and in
# sign-off's (the run commands of a `signoff run --only bench`, replayed with +period_ns changed).
# The tile's inputs are compared, run by run, with those that the tile bench of BENCH_AGAINST drove.
# Outside make signoff; run 22 is its record. bench-periods-bad replays the bench of BENCH_AGAINST in
# sign-off's simulator, which must fail.
BENCH_PERIODS ?= 0.8 0.9 1.0 1.1 1.142 1.2 1.5
BENCH_AGAINST ?= 3dc58c8
BENCH_JOBS    ?= 6
PERIODS_OUT   ?= $(CHECKS)/bench_periods
against_tree   = rm -rf $(PERIODS_OUT)/against && mkdir -p $(PERIODS_OUT)/against && \
    git archive $(BENCH_AGAINST) tb designs | tar -x -C $(PERIODS_OUT)/against

bench-periods:
	@mkdir -p $(PERIODS_OUT)
	@$(against_tree)
	@for d in ldec_tile ldec_top; do \
	    signoff run signoff/$$d.toml --only bench -j $(BENCH_JOBS) --out $(PERIODS_OUT)/bench_$$d \
	        > $(PERIODS_OUT)/bench_$$d.log 2>&1 || exit 1; tail -1 $(PERIODS_OUT)/bench_$$d.log; done
	ASAP7_DIR=$(ASAP7_DIR) scripts/bench_periods.py --mode project --periods $(BENCH_PERIODS) \
	    --sim "$(sim_bench_cmd)" --trace-against $(PERIODS_OUT)/against --jobs $(BENCH_JOBS) \
	    --out $(PERIODS_OUT) || failed=1; \
	scripts/bench_periods.py --mode signoff --periods $(BENCH_PERIODS) --jobs $(BENCH_JOBS) \
	    --signoff-out ldec_tile=$(PERIODS_OUT)/bench_ldec_tile ldec_top=$(PERIODS_OUT)/bench_ldec_top \
	    --out $(PERIODS_OUT) || failed=1; \
	test -z "$$failed"

bench-periods-bad:
	@$(against_tree)
	@cd $(PERIODS_OUT)/against && git -C $(CURDIR) archive $(BENCH_AGAINST) signoff rtl scripts | tar -x && \
	    signoff run signoff/ldec_tile.toml --only bench -j $(BENCH_JOBS) --out $(CURDIR)/$(PERIODS_OUT)/bad_bench \
	    > $(CURDIR)/$(PERIODS_OUT)/bad_bench.log 2>&1 || exit 1
	@$(call expect_fail,scripts/bench_periods.py --mode signoff --designs ldec_tile --periods 1.0 \
	    --signoff-out ldec_tile=$(PERIODS_OUT)/bad_bench --out $(PERIODS_OUT)/bad,$(PERIODS_OUT)/bad.log,'^FAIL .*test=resets')

# WRITE-BACK
# Every tile bench run in the project's simulator, with a check bound into the tile that compares
# each word a lane does not write back with a shadow of the banks. The bad twin drops the down join
# from lane 3's changed flag.
TILE_BENCH_RUNS = workload decode decode:seed=2 clusters long protocol registers latency random random:seed=3 \
                  dense resets
writeback_run = for run in $(TILE_BENCH_RUNS); do \
        folder=$(CHECKS)/$(1)/$${run/:/_}; mkdir -p $$folder; \
        { $(2); printf '%s\n' tb/ldec_model_pkg.sv tb/ldec_bench_pkg.sv tb/ldec_tile_tb.sv scripts/benches/writeback_check.sv \
            +test=$${run%%:*} $$(test "$${run\#*:}" = "$$run" || echo +$${run\#*:}) +period_ns=$(tile_period); } > $$folder/files.f; \
        $(call sim_check,$$folder/files.f,ldec_tile_tb) > $$folder/sim.log 2>&1; status=$$?; \
        echo "$$run: $$(grep -E '^BENCH ' $$folder/sim.log | tail -1), $$(grep -m1 -E 'writeback:' $$folder/sim.log)"; \
        test $$status -eq 0 && grep -q '^BENCH PASS' $$folder/sim.log || failed=1; \
    done; test -z "$$failed"

.PHONY: check-writeback check-writeback-bad

check-writeback:
	@$(call writeback_run,writeback,$(call rtl_files,ldec_tile,.))

check-writeback-bad:
	@$(call patched_rtl,$(CHECKS)/writeback_bad,tests/cases/power_probes/carry_down_join.patch)
	@$(call expect_fail,$(call writeback_run,writeback_bad/sim,$(call rtl_files,ldec_tile,$(CHECKS)/writeback_bad)),$(CHECKS)/writeback_bad.log,'which holds')

# CARRY PATH
# Shots that the tile bench lacks, each decoded wrongly when lane 3 loses a path bit in the carry
# buffer. The bad twin holds the path bit of word 6, slot 3 at 0.
carry_path_files = tb/ldec_model_pkg.sv tb/ldec_bench_pkg.sv scripts/benches/tile_carry_path_tb.sv

check-carry-path:
	@$(call bench_run,carry_path,$(call rtl_files,ldec_tile,.),$(carry_path_files),tile_carry_path_tb)

check-carry-path-bad: $(TOP_SOURCE_DONE)
	@$(call patched_rtl,$(CHECKS)/carry_path_bad,tests/cases/carry_path_bad.patch)
	@$(call expect_fail,$(call bench_run,carry_path_bad/sim,$(call rtl_files,ldec_tile,$(CHECKS)/carry_path_bad),$(carry_path_files),tile_carry_path_tb),$(CHECKS)/carry_path_bad.log,'FAIL carry path')

# POWER PROBES
# Each patch in tests/cases/power_probes takes one term out of a clock-gate enable or a write-back
# flag of the tile, and the tile bench runs on the changed RTL. The caught ones must fail it. The
# others change nothing the bench can see, for the reasons in the design review (rows P3 and P5),
# and must still pass, so that a change to the design or the bench shows here. Outside make signoff.
POWER_PROBES_CAUGHT = bank_gate derive_gate entry_gate_init act_gate_init select_gate \
                      carry_down_join up_join east_join growth
POWER_PROBES_ALIVE  = next_seed read_seed own_join round_gate_reset
PROBES_OUT ?= $(CHECKS)/power_probes

.PHONY: power-probes

power-probes:
	@for probe in $(POWER_PROBES_CAUGHT) $(POWER_PROBES_ALIVE); do \
	    tree=$(PROBES_OUT)/$$probe; rm -rf $$tree && mkdir -p $$tree; \
	    git archive HEAD signoff designs tb rtl | tar -x -C $$tree; \
	    git diff --cached --quiet HEAD -- rtl tb && git diff --quiet -- rtl tb \
	        || { echo "power-probes runs on the committed rtl/ and tb/: commit or stash first"; exit 1; }; \
	    patch -s -d $$tree -p1 < tests/cases/power_probes/$$probe.patch || exit 1; \
	    (cd $$tree && signoff run signoff/ldec_tile.toml --only bench -j $(BENCH_JOBS) --out $(CURDIR)/$$tree/out \
	        > $(CURDIR)/$$tree/bench.log 2>&1); \
	    verdict=$$(grep -E '^(PASS|FAIL|ERROR) +bench' $$tree/bench.log | cut -c1-60); \
	    echo "$$probe: $$verdict"; \
	    case " $(POWER_PROBES_CAUGHT) " in \
	        *" $$probe "*) echo "$$verdict" | grep -q '^FAIL' || failed=1 ;; \
	        *) echo "$$verdict" | grep -q '^PASS' || failed=1 ;; \
	    esac; \
	done; test -z "$$failed"

# SLVT SHARE
check-slvt:
	@test -n "$(TOP_FLAT_DEF)" || { echo "no top layout under $(TOP_BUILD)"; exit 1; }
	scripts/check_slvt.py --tile $(TILE_FINAL)/ldec_tile.def --top $(TOP_FLAT_DEF)

# The tile alone, as placed, for CI.
check-slvt-tile: $(T)/place/3_2_place.odb
	scripts/check_slvt.py --tile $(T)/place/3_2_place.def

check-slvt-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_fail,scripts/check_slvt.py --tile tests/cases/slvt_bad.def,$(CHECKS)/slvt_bad.log,'^FAIL tile')

# FLAT TIMING
# The tile enters as sign-off extracted it, where that run exists, else as the flow's views.
INSERTION_LIMIT_PS ?= 595
SKEW_LIMIT_PS      ?= 100
FLAT_SRAM_DERATE   ?= 1
TILE_SIGNOFF ?= build/signoff/ldec_tile
ifneq ($(wildcard $(TILE_SIGNOFF)/layout/final.v),)
TILE_FLAT_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
tile_flat_spef = $(TILE_SIGNOFF)/parasitics/$(1).spef
else
TILE_FLAT_NETLIST ?= $(TILE_VIEWS)/ldec_tile.v
tile_flat_spef = $(TILE_VIEWS)/ldec_tile_$(1).spef
endif
flat_env = PLATFORM_DIR=$(ASAP7_DIR) TOP_SDC=constraints/ldec_top.sdc \
    TILE_NETLIST=$(TILE_FLAT_NETLIST) TOP_NETLIST=$(TOP_FLAT_NETLIST) TOP_SPEF=$(TOP_FLAT_SPEF) \
    INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) FLAT_SRAM_DERATE=$(FLAT_SRAM_DERATE)
flat_run = mkdir -p $(CHECKS)/flat; \
    $(flat_env) FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) TILE_SPEF=$(or $(FLAT_TILE_SPEF),$(call tile_flat_spef,$(1))) \
        PHY_LIB=views/rx_phy/rx_phy_$(shell echo $(1) | tr A-Z a-z).lib \
        $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat/$(2)_$(1).log 2>&1

check-flat-timing:
	@test -n "$(TOP_FLAT_NETLIST)" || { echo "no top netlist under $(TOP_BUILD)"; exit 1; }
	@echo "top: $(TOP_FLAT_NETLIST), parasitics: $(or $(TOP_FLAT_SPEF),none)"
	@echo "tile: $(TILE_FLAT_NETLIST), parasitics: $(call tile_flat_spef,CORNER)"
	@mkdir -p $(CHECKS)/flat; for run in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    $(MAKE) --no-print-directory flat-timing-run FLAT_MODE=$$mode FLAT_CORNER=$$corner; \
	done | tee $(CHECKS)/flat/report.txt
	@test -z "$$(grep -E '^(FAIL|Error)' $(CHECKS)/flat/report.txt)" \
	    && test $$(grep -c '^PASS flat timing' $(CHECKS)/flat/report.txt) -eq 4

.PHONY: flat-timing-run
flat-timing-run:
	@$(call flat_run,$(FLAT_CORNER),$(FLAT_MODE)); status=$$?; \
	    grep -E '^(flat:|parasitics:|SRAM derate|setup:|hold:|insertion|skew|spread|top parasitics|PASS|FAIL|Error)' $(CHECKS)/flat/$(FLAT_MODE)_$(FLAT_CORNER).log; \
	    exit $$status

# A limit below the measured insertion must fail the run, and so must a tile SPEF cut after three nets
# and a run without the SRAM derates.
check-flat-timing-bad:
	@test -n "$(TOP_FLAT_NETLIST)" || { echo "no top netlist under $(TOP_BUILD)"; exit 1; }
	@$(call expect_fail,$(MAKE) --no-print-directory flat-timing-run FLAT_MODE=func FLAT_CORNER=SS \
	    INSERTION_LIMIT_PS=300 CHECKS=$(CHECKS)/bad,$(CHECKS)/flat_bad.log,'^FAIL insertion of clk')
	@mkdir -p $(CHECKS)/bad
	@awk '/^\*D_NET/ { nets++ } nets > 3 { exit } { print }' $(call tile_flat_spef,FF) > $(CHECKS)/bad/tile_three_nets.spef
	@$(call expect_fail,$(MAKE) --no-print-directory flat-timing-run FLAT_MODE=func FLAT_CORNER=FF \
	    FLAT_TILE_SPEF=$(CHECKS)/bad/tile_three_nets.spef CHECKS=$(CHECKS)/bad,$(CHECKS)/flat_bad_spef.log,'parasitics missing on')
	@$(call expect_fail,$(MAKE) --no-print-directory flat-timing-run FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_SRAM_DERATE=0 CHECKS=$(CHECKS)/bad,$(CHECKS)/flat_bad_derate.log,'FAIL SRAM derate -late')

# PHY TO INGEST LATENCY
check-latency: $(TOP_SOURCE_DONE)
	@$(call bench_run,latency,$(call rtl_files,ldec_top,.),scripts/benches/phy_source.sv scripts/benches/latency_tb.sv,latency_tb)

# One spine stage more on the way to tile 5.
check-latency-bad: $(TOP_SOURCE_DONE)
	@$(call patched_rtl,$(CHECKS)/latency_bad,tests/cases/latency_bad_spine.patch)
	@$(call expect_fail,$(call bench_run,latency_bad/sim,$(call rtl_files,ldec_top,$(CHECKS)/latency_bad),scripts/benches/phy_source.sv scripts/benches/latency_tb.sv,latency_tb),$(CHECKS)/latency_bad.log,'FAIL latency 8')

# SCAN SHIFT
# Chains are traced in the netlist first, and the bench then expects each pattern at its scan output
# after exactly the traced number of flops. Arguments: run folder, netlist, trace options, bench
# files, bench top.
TILE_SCAN_NETLIST ?= $(TILE_VIEWS)/ldec_tile.v
scan_run = mkdir -p $(CHECKS)/$(1); \
    scripts/scan_chains.py $(2) $(3) --json $(CHECKS)/$(1)/chains.json --include $(CHECKS)/$(1)/chains.svh \
        > $(CHECKS)/$(1)/trace.log 2>&1; status=$$?; cat $(CHECKS)/$(1)/trace.log; test $$status -eq 0 || exit 1; \
    $(call bench_run,$(1),printf '%s\n' +incdir+$(CHECKS)/$(1) +incdir+scripts/benches $(cell_models) \
        tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv,$(4),$(5))

check-scan-tile: $(cell_models) $(TILE_SCAN_NETLIST)
	@$(call scan_run,scan_tile,$(TILE_SCAN_NETLIST),--chains 4,$(TILE_SCAN_NETLIST) scripts/benches/tile_scan_tb.sv,tile_scan_tb)

# Tile chains are traced first, since each top chain passes through two of them.
check-scan-top: check-scan-tile
	@test -n "$(TOP_FLAT_NETLIST)" || { echo "no top netlist under $(TOP_BUILD)"; exit 1; }
	@echo "top: $(TOP_FLAT_NETLIST)"
	@$(call scan_run,scan_top,$(TOP_FLAT_NETLIST),--chains 16 --tile-chains $(CHECKS)/scan_tile/chains.json,\
	    scripts/benches/phy_source.sv $(TILE_SCAN_NETLIST) $(TOP_FLAT_NETLIST) scripts/benches/top_scan_tb.sv,top_scan_tb)

# A copy of the tile netlist with the scan input of the flop named in the case tied low. The trace
# must refuse it, and the bench, given the good netlist's chains, must see the broken chain.
# A scan mux is found by structure: a rebuilt and renamed mux must pass, a miswired one must not.
check-scan-bad: check-scan-tile
	@mkdir -p $(CHECKS)/scan_bad
	@scripts/scan_chains.py tests/cases/scan_mux/good.v --chains 1 --json $(CHECKS)/scan_bad/mux.json \
	    --include $(CHECKS)/scan_bad/mux.svh
	@$(call expect_fail,scripts/scan_chains.py tests/cases/scan_mux/bad.v --chains 1 --json $(CHECKS)/scan_bad/mux.json \
	    --include $(CHECKS)/scan_bad/mux.svh,$(CHECKS)/scan_mux_bad.log,'is not selected by scan_en')
	@scripts/tie_scan_input.py $(TILE_SCAN_NETLIST) tests/cases/scan_bad_cut.txt $(CHECKS)/scan_bad/ldec_tile.v
	@$(call expect_fail,$(call scan_run,scan_bad/trace,$(CHECKS)/scan_bad/ldec_tile.v,--chains 4,,),\
	    $(CHECKS)/scan_bad_trace.log,'not at a scan input')
	@mkdir -p $(CHECKS)/scan_bad/sim && cp $(CHECKS)/scan_tile/chains.svh $(CHECKS)/scan_bad/sim/
	@$(call expect_fail,$(call bench_run,scan_bad/sim,printf '%s\n' +incdir+$(CHECKS)/scan_bad/sim +incdir+scripts/benches \
	    $(cell_models) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv,\
	    $(CHECKS)/scan_bad/ldec_tile.v scripts/benches/tile_scan_tb.sv,tile_scan_tb),$(CHECKS)/scan_bad_sim.log,'FAIL chain')

# CONTINUOUS INTEGRATION
# The tile's checks and every bad twin that needs no top layout. The routed tile's views are built
# for the top's early run in CI already.
CI_TARGETS += check-reset check-reset-bad check-latency check-latency-bad check-slvt-tile check-slvt-bad \
              check-scan-tile check-scan-bad check-writeback check-writeback-bad check-carry-path \
              check-carry-path-bad

# IR AT THE PHY
# The top's share of the drop (2% of 3% per rail) also holds at the PHY's own supply pins, which sit
# under the bump cut.
SIGNOFF_OUT ?= build/signoff
PHY_IR_LIMIT_PCT ?= 2.0

check-phy-ir:
	scripts/phy_ir.py --ir $(SIGNOFF_OUT)/ldec_top/ir --limit-pct $(PHY_IR_LIMIT_PCT)

# A 16 mV drop on VDD at the PHY must fail.
check-phy-ir-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_fail,scripts/phy_ir.py --ir tests/cases/phy_ir_bad --limit-pct $(PHY_IR_LIMIT_PCT),$(CHECKS)/phy_ir_bad.log,'^FAIL VDD')

CI_TARGETS += check-phy-ir-bad check-bench-tile-bad

# SRAM POWER
# Each SRAM of the tile's sign-off run at no less than its estimate at 1.0 GHz (Tile budgets,
# section Power estimates), Liberty part and fixed part together.
sram_power = scripts/check_sram_power.py $(1) $(2) --estimate fakeram_256x128=6.86 \
    --estimate fakeram_256x64=3.43 --count fakeram_256x128=4 --count fakeram_256x64=1

check-sram-power:
	$(call sram_power,$(SIGNOFF_OUT)/ldec_tile/power/instances.tsv,signoff/ldec_tile.toml)

# The configuration's fixed parts must pass on a recorded instance table, and release 3.0's, sized
# for an SRAM clock on every edge, must fail.
check-sram-power-bad:
	@mkdir -p $(CHECKS)
	$(call sram_power,tests/cases/sram_power_instances.tsv,signoff/ldec_tile.toml)
	@$(call expect_fail,$(call sram_power,tests/cases/sram_power_instances.tsv,tests/cases/sram_power_bad.toml),$(CHECKS)/sram_power_bad.log,'^FAIL SRAM power')

CI_TARGETS += check-sram-power-bad

# SPARE CELLS
# Every function flop within 30 um of a complete spare group, and every spare where the spare stage
# fixed it, whole and tied low. Against the list that each level's spare stage wrote.
SPARE_REACH_UM ?= 30
# A functional ECO keeps the spares of its base, whose spare stage wrote the list.
TOP_SPARE_LIST = $(if $(strip $(ECO_BASE)),$(BASE_TOP),$(TOP_BUILD))/place/spares.csv
spare_lefs = $(foreach tag,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
spare_check = scripts/check_spares.py --name $(1) --def $(2) --placed $(3) --group flow/common/spare_group.tcl \
    --reach $(SPARE_REACH_UM) --lef $(spare_lefs)

.PHONY: check-spares check-spares-tile check-spares-bad

# After a metal-only ECO the base top is held to the rule, and the ECO's top names the spares of the
# patch table as used and measures the distance to the groups left complete.
TOP_SPARE_USED = $(if $(and $(strip $(ECO_BASE)),$(filter metal,$(ECO_KIND))),--used $(ECO_PATCH))

check-spares: $(if $(strip $(ECO_BASE)),$(ECO_BASE_STAMP))
	@test -n "$(TOP_FLAT_DEF)" || { echo "no top layout under $(TOP_BUILD)"; exit 1; }
	@$(call spare_check,ldec_tile,$(TILE_FINAL)/ldec_tile.def,$(T)/place/spares.csv) || failed=1; \
	$(if $(strip $(ECO_BASE)),$(call spare_check,ldec_top_base,$(BASE_TOP)/final/ldec_top.def,$(TOP_SPARE_LIST)) || failed=1;) \
	$(call spare_check,ldec_top,$(TOP_FLAT_DEF),$(TOP_SPARE_LIST)) $(TOP_SPARE_USED) || failed=1; \
	test -z "$$failed"

# The tile as placed, for CI.
check-spares-tile: $(T)/place/3_2_place.odb
	@$(call spare_check,ldec_tile,$(T)/place/3_2_place.def,$(T)/place/spares.csv)

# A group without its AO22, a moved NAND2, a function net on a spare input and a flop 70 um away.
check-spares-bad:
	@mkdir -p $(CHECKS)
	@$(call expect_fail,$(call spare_check,bad,tests/cases/spares_bad.def,tests/cases/spares_bad.csv),$(CHECKS)/spares_bad.log,'^FAIL distance')
	@for check in groups placement ties; do \
	    grep -q "^FAIL $$check:" $(CHECKS)/spares_bad.log || { echo "bad case not caught by $$check"; exit 1; }; \
	done

CI_TARGETS += check-spares-bad
