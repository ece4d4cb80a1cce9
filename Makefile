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
	@echo "tile-synth ... tile-place   tile synthesis, floorplan and grid, placement with scan and spare cells"
	@echo "tile-cts tile-hold tile-grt tile-route tile-final tile-gds tile-views tile-report tile-images"
	@echo "                            tile clock tree to GDS, hand-off views and timing report"
	@echo "top-synth ... top-route     top synthesis, floorplan and grid, placement with scan and spare cells,"
	@echo "                            clock tree, hold and routing"
	@echo "top-final top-gds top-report top-flat top-images"
	@echo "                            fill, checks and GDS of the top, reports and pictures"
	@echo "eco-base                    the release named by ECO_BASE (empty in release 3.1), rebuilt from its commit for an ECO"
	@echo "eco-src                     the ECO's RTL and benches: the tree's with the patches in eco/"
	@echo "top-eco                     a netlist ECO on the base's final top, which top-final then fills (ECO_KIND=netlist)"
	@echo "top-eco-metal               the metal-only ECO by the pin table in eco/ on the base's final top (ECO_KIND=metal)"
	@echo "top-eco-changes top-eco-clock base-digests"
	@echo "                            rerouted nets and changed layers, the new clock sink, the base's digests"
	@echo "eco-equiv                   the ECO's final top proved against its RTL (needs ECO_BASE)"
	@echo "tile-check tile-place-check tile-equiv top-check top-equiv check-scan-tile check-scan-top"
	@echo "check-reset check-slvt check-flat-timing check-latency check-phy-ir check-spares"
	@echo "check-writeback check-carry-path check-sram-power"
	@echo "                            the project's own checks (each has a -bad twin that must fail)"
	@echo "power-probes bench-periods  the tile bench on RTL with one gate or write-back term taken out;"
	@echo "                            every bench run at seven periods in both simulators"
	@echo "ci                          every target that CI runs, ending with a passed/failed count"
	@echo "signoff                     both levels to GDS, the sign-off command on each, the own checks"
	@echo "handoff                     the views of both levels and the PHY in build/handoff, each read back"
