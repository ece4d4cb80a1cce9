# EQUIVALENCE
# A placed netlist, scan chains stitched, against its RTL. The job holds scan_en at 0, and scan_out is
# taken off the reference and off a copy of the netlist. The tile's RTL ties scan_out to 0, and in the
# top's netlist it comes from the top's own scan cells behind the tile chains.
EQUIV_BUILD     ?= build/ci/tile_equiv
EQUIV_JOB        = tools/ldec_tile_equiv.yaml
TOP_EQUIV_BUILD ?= build/ci/top_equiv
TOP_EQUIV_JOB    = tools/ldec_top_equiv.yaml
comma := ,
space := $(subst x,,x x)

.PHONY: tile-equiv top-equiv top-equiv-bad

# Arguments: folder, top, Liberty files, RTL, placed netlist, range of scan_out, synthesis stages, job.
# The checker refuses paths through a symbolic link and inputs in its own folder, so the inputs go one
# level down and the libraries are named by their real paths.
define equiv_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "reference from the RTL, scan_out removed"
	@$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(3)) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	@echo "candidate $(5), scan_out removed"
	@perl -0pe 's/,\s*scan_out\);/);/; s/\boutput \[$(6)\] scan_out;/wire [$(6)] scan_out;/' $(5) > $(1)/in/net.v
	@grep -q '^ wire \[$(6)\] scan_out;' $(1)/in/net.v || { echo "scan_out not found in $(5)"; exit 1; }
	@cp -r $(7) $(1)/in/stages
	@{ cat $(8); echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(3),'$(realpath $(lib))')))]"; } > $(1)/job.yaml
endef

# Only exit 0 passes.
equiv_run = cd "$$(realpath $(1))" && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
    grep -E 'Verdict|error' run.log | tail -5; exit $$status

# The findings name x (a read past the end of back_q), hence golden_x: dont_care in the job.
tile-equiv: $(T)/place/3_2_place.odb $(EQUIV_JOB)
	$(call equiv_inputs,$(EQUIV_BUILD),ldec_tile,$(tile_libs),$(TILE_RTL),$(T)/place/3_2_place.v,3:0,$(T)/synth/stages,$(EQUIV_JOB))
	@$(call equiv_run,$(EQUIV_BUILD))

# The tiles and the PHY are boxes, compared at their pins.
top-equiv: $(TB)/place/3_2_place.odb $(TOP_EQUIV_JOB)
	$(call equiv_inputs,$(TOP_EQUIV_BUILD),ldec_top,$(top_libs),$(TOP_RTL),$(TB)/place/3_2_place.v,15:0,$(TB)/synth/stages,$(TOP_EQUIV_JOB))
	@$(call equiv_run,$(TOP_EQUIV_BUILD))

# One word bit at an XOR cell of the CRC trees is moved to the next bit. No port shows that within the
# checker's random runs, so it ends with no relation between the registers (exit 2) rather than with
# a trace (exit 1). Both count as refused, a budget that runs out does not.
top-equiv-bad: $(TB)/place/3_2_place.odb $(TOP_EQUIV_JOB)
	$(call equiv_inputs,$(TOP_EQUIV_BUILD)_bad,ldec_top,$(top_libs),$(TOP_RTL),$(TB)/place/3_2_place.v,15:0,$(TB)/synth/stages,$(TOP_EQUIV_JOB))
	@python3 scripts/move_xor_input.py $(TOP_EQUIV_BUILD)_bad/in/net.v $(TOP_EQUIV_BUILD)_bad/in/net.v
	@$(call expect_fail,$(call equiv_run,$(TOP_EQUIV_BUILD)_bad),$(TOP_EQUIV_BUILD)_bad.log,\
	    'Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE (exit 2): no-proof\)')

# FUNCTIONAL ECO
# The ECO's final netlist against its RTL. The base's final netlist must fail against that RTL.
ECO_EQUIV_BUILD ?= build/eco/equiv

.PHONY: eco-equiv eco-equiv-bad

# A metal ECO's netlist comes from the base's synthesis and its RTL from the patched one, so neither
# synthesis's stages name both sides: its job has no hints (with the new synthesis's, the proof ended
# with no relation found).
ECO_EQUIV_STAGES = $(TB)/synth/stages
ECO_EQUIV_JOB    = $(if $(filter metal,$(ECO_KIND)),tools/ldec_top_eco_equiv.yaml,$(TOP_EQUIV_JOB))

eco-equiv: $(ECO_BASE_STAMP) $(TB)/final/ldec_top.odb $(ECO_EQUIV_JOB)
	$(call equiv_inputs,$(ECO_EQUIV_BUILD),ldec_top,$(top_libs),$(TOP_RTL),$(TB)/final/ldec_top.v,15:0,$(ECO_EQUIV_STAGES),$(ECO_EQUIV_JOB))
	@$(call equiv_run,$(ECO_EQUIV_BUILD))

eco-equiv-bad: $(ECO_BASE_STAMP) $(TB)/synth/ldec_top.v $(TOP_EQUIV_JOB)
	$(call equiv_inputs,$(ECO_EQUIV_BUILD)_bad,ldec_top,$(top_libs),$(TOP_RTL),$(BASE_TOP)/final/ldec_top.v,15:0,$(ECO_EQUIV_STAGES),$(ECO_EQUIV_JOB))
	@$(call expect_fail,$(call equiv_run,$(ECO_EQUIV_BUILD)_bad),$(ECO_EQUIV_BUILD)_bad.log,'Verdict: NOT-EQUIVALENT')
