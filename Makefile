SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/ldec_tile/tile.mk
include flow/eco.mk
-include flow/ldec_top/top.mk
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk

.PHONY: help ci
ci: $(CI_TARGETS)

help:
	@echo "tile-synth ... tile-place   tile synthesis, floorplan and grid, placement with scan"
	@echo "tile-cts tile-hold tile-grt tile-route tile-final tile-gds tile-views tile-report tile-images"
	@echo "                            tile clock tree to GDS, hand-off views and timing report"
	@echo "base-1.0                    release 1.0's tile and top, rebuilt from their commit and held to its checksums"
	@echo "eco-src                     release 1.1's RTL and benches: the tree's with the patches in eco/"
	@echo "top-synth top-eco           release 1.1's top synthesis and its functional ECO on release 1.0's routed top"
	@echo "top-final top-gds top-report top-flat top-images"
	@echo "                            fill, checks and GDS of the ECO's top, reports and pictures"
	@echo "top-floorplan ... top-route the top laid out from scratch, which release 1.1 does not use"
	@echo "tile-check tile-place-check tile-equiv top-check top-equiv check-scan-tile check-scan-top"
	@echo "check-reset check-slvt check-flat-timing check-latency check-phy-ir tile-digest eco-equiv"
	@echo "                            the project's own checks (each has a -bad twin that must fail)"
	@echo "ci                          every target that CI runs, ending with a passed/failed count"
	@echo "signoff                     both levels to GDS, the sign-off command on each, the own checks"
	@echo "handoff                     the views of both levels and the PHY in build/handoff, each read back"
