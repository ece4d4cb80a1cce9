SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/ldec_tile/tile.mk
-include flow/ldec_top/top.mk
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk

.PHONY: help ci
ci: $(CI_TARGETS)

help:
	@echo "tile-synth      synthesize ldec_tile"
	@echo "tile-floorplan  outline, macros, pins, taps, scan cells and power grid"
	@echo "tile-place      global placement, scan stitching, repair and legal placement"
	@echo "tile-cts        clock tree, with the SRAM clock pins on the register tree, and setup repair"
	@echo "tile-views      early LEF and SS and FF timing views of the tile, from the clock tree stage"
	@echo "tile-check      floorplan checks on the placed tile"
	@echo "tile-check-bad  the floorplan check must fail on tests/cases/check_floorplan_bad.def"
	@echo "tile-early      sign-off's early checks on the placed tile"
	@echo "ci              every target that CI runs"
