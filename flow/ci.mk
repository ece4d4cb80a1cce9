# CONTINUOUS INTEGRATION
CI_BUILD ?= build/ci
SIGNOFF_JOBS ?= $(TOOL_THREADS)
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

include tools/equiv.mk

.PHONY: ci-summary ci-list ci-tile-function ci-top-function tile-place-check tile-place-check-bad \
        ci-tile-early ci-top-early

# A run passes when sign-off ends PARTIAL, or OPEN with every failure on the pending list, which is
# sign-off's own verdict. Failed checks are printed either way, so open items stay visible. Sign-off
# calls the lock N/A when the locked copy is missing beside the checkout, and that fails here.
signoff_run = mkdir -p $(CI_BUILD); \
    signoff run $(1) -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/$(2) > $(CI_BUILD)/$(2).log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) |^ +(fail|error) ' $(CI_BUILD)/$(2).log | cut -c1-300; \
    test $$status -eq 0 && tail -1 $(CI_BUILD)/$(2).log | grep -qE '^SIGNOFF (PARTIAL|OPEN)' \
        && ! grep -qE '^ERROR |^N/A +lock ' $(CI_BUILD)/$(2).log

# FUNCTION
ci-tile-function:
	@$(call signoff_run,signoff/ldec_tile.toml --only $(SIGNOFF_FUNCTION),tile_function)

ci-top-function:
	@$(call signoff_run,signoff/ldec_top.toml --only $(SIGNOFF_FUNCTION),top_function)

# PLACED TILE
# Unconstrained endpoints, objects that the SDC names but cannot find, illegal macros and open supply
# pins, in both modes.
place_check = mkdir -p $(CI_BUILD)/$(1); \
    CHECK_DEF=$(2) CHECK_SDC=$(3) CHECK_LOG_DIR=$(CI_BUILD)/$(1) \
        $(PNR_RUN) scripts/check_place.tcl > $(CI_BUILD)/$(1)/run.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|Error)|passed, ' $(CI_BUILD)/$(1)/run.log

tile-place-check: $(T)/place/3_2_place.odb
	@for mode in func shift; do \
	    echo "mode $$mode"; \
	    $(call place_check,place_check_$$mode,$(T)/place/3_2_place.def,constraints/ldec_tile_$$mode.sdc); \
	    test $$status -eq 0 || failed=1; \
	done; test -z "$$failed"

# The check must refuse a layout and SDC with one fault of each kind.
tile-place-check-bad:
	@$(call place_check,place_check_bad,tests/cases/check_place_bad.def,tests/cases/check_place_bad.sdc); \
	    if [ $$status -eq 0 ]; then echo "check_place passed a bad layout"; exit 1; fi; \
	    for check in sdc_objects constrained macros placement supplies; do \
	        grep -q "^FAIL $$check:" $(CI_BUILD)/place_check_bad/run.log || { echo "bad case not caught by $$check"; exit 1; }; \
	    done

# EARLY SIGN-OFF
# The top is not placed in CI, so its synthesized netlist stands in.
ci-tile-early: $(T)/place/3_2_place.odb
	@$(call signoff_run,signoff/ldec_tile.toml --early $(T)/place/3_2_place.def,tile_early)

# No top target runs the tile's flow, so the tile's views come first here: synthesis reads the SS
# view and sign-off all three.
ci-top-early: $(T)/views/ldec_tile_SS.lib $(T)/views/ldec_tile_TT.lib $(T)/views/ldec_tile_FF.lib \
        $(TB)/synth/ldec_top.v
	@$(call signoff_run,signoff/ldec_top.toml --early $(TB)/synth/ldec_top.v,top_early)

# SUMMARY
# make ci hands every target to the summary script, which runs them all even after a failure. The
# function runs build nothing under build/ldec_*, so each takes a lane of its own beside the flow.
# Every other target goes into the flow lane, in order, because two make calls on one stage would
# race.
# A metal ECO release also rebuilds its base, makes its change and proves the final top against the
# patched RTL.
CI_ECO_TARGETS = $(if $(and $(strip $(ECO_BASE)),$(filter metal,$(ECO_KIND))),base-digests-bad top-eco-metal-bad eco-equiv eco-equiv-bad)
CI_FLOW_LANE = tile-place tile-place-check tile-check check-spares-tile tile-equiv ci-tile-early ci-top-early \
               top-check-bad top-check-floorplan $(CI_ECO_TARGETS)
CI_OWN_LANES = ci-tile-function ci-top-function
CI_TARGETS  += tile-place tile-place-check tile-place-check-bad check-spares-tile tile-equiv ci-tile-early \
               ci-top-early top-check-bad top-check-floorplan $(CI_ECO_TARGETS) $(CI_OWN_LANES)
CI_CHECKS   := $(CI_TARGETS)
CI_LANES     = "$(filter $(CI_CHECKS),$(CI_FLOW_LANE)) $(filter-out $(CI_FLOW_LANE) $(CI_OWN_LANES),$(CI_CHECKS))" \
               $(filter $(CI_CHECKS),$(CI_OWN_LANES))
CI_TARGETS  := ci-summary

# The design files of an ECO name its patched sources, which are made once before the lanes start.
ci-summary: $(TOP_SOURCE_DONE)
	@CI_LOGS=$(CI_BUILD)/logs scripts/ci_summary.sh $(CI_LANES)

ci-list:
	@echo $(CI_CHECKS)
