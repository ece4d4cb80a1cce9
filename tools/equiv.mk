# EQUIVALENCE
# The placed tile, scan chains stitched, against its RTL. The job holds scan_en at 0, and scan_out is
# taken off the reference and off a copy of the netlist, since the RTL ties it to 0.
EQUIV_BUILD ?= build/ci/tile_equiv
EQUIV_JOB    = tools/ldec_tile_equiv.yaml
E = $(EQUIV_BUILD)
comma := ,
space := $(subst x,,x x)

.PHONY: tile-equiv

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. The findings name x (a read past the end of back_q),
# hence golden_x: dont_care in the job.
tile-equiv: $(T)/place/3_2_place.odb $(EQUIV_JOB)
	@rm -rf $(E)
	@mkdir -p $(E)/in
	@echo "reference from the RTL, scan_out removed"
	@$(SYNTH_TOOL) ref --top ldec_tile $(addprefix --lib ,$(tile_libs)) --remove-port scan_out \
	    --findings $(E)/in/ref.findings -o $(E)/in/ref.v $(TILE_RTL) > $(E)/ref.log 2>&1 \
	    || { tail -20 $(E)/ref.log; exit 1; }
	@echo "candidate $(T)/place/3_2_place.v, scan_out removed"
	@perl -0pe 's/,\s*scan_out\);/);/; s/\boutput \[3:0\] scan_out;/wire [3:0] scan_out;/' \
	    $(T)/place/3_2_place.v > $(E)/in/net.v
	@grep -q '^ wire \[3:0\] scan_out;' $(E)/in/net.v || { echo "scan_out not found in the placed netlist"; exit 1; }
	@cp -r $(T)/synth/stages $(E)/in/stages
	@{ cat $(EQUIV_JOB); echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(tile_libs:%='%')))]"; } > $(E)/job.yaml
	@cd "$$(realpath $(E))" && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|error' run.log | tail -5; exit $$status
