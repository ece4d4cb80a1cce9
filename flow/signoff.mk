# SIGN-OFF
# Both levels are rebuilt to GDS first. The tile's run must come first, since
# the top's levels check reads its report.
SIGNOFF_OUT = build/signoff
# A run that renews runs/signoff.csv passes SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top signoff-checks

signoff: signoff-tile signoff-top signoff-checks

signoff-tile: tile-final tile-gds tile-views
	signoff run signoff/ldec_tile.toml $(SIGNOFF_FLAGS) -j 4 --out $(SIGNOFF_OUT)/ldec_tile

# Sign-off reads the top's synthesis (files.synth) and the design's RTL, which for an ECO is the
# patched copy; a metal ECO's layout needs neither, so both are named here.
signoff-top: signoff-tile top-final top-gds $(TB)/synth/ldec_top.v $(TOP_SOURCE_DONE)
	signoff run signoff/ldec_top.toml $(SIGNOFF_FLAGS) -j 4 --out $(SIGNOFF_OUT)/ldec_top

signoff-checks: signoff-top
	$(MAKE) tile-check top-check check-scan-tile check-scan-top check-reset check-slvt check-flat-timing check-latency \
	    check-phy-ir check-sram-power check-bench-tile check-writeback check-carry-path check-spares \
	    $(if $(strip $(ECO_BASE)),base-digests) \
	    $(if $(and $(strip $(ECO_BASE)),$(filter metal,$(ECO_KIND))),top-eco-changes)
