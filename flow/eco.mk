# FUNCTIONAL ECO
# An ECO changes a released top on its routed database. ECO_BASE names the
# commit of that release, and stays empty for a plain build. The change to the
# RTL and the benches stands in eco/ as patches, which make applies to a copy.
# Releases 3.0 and 3.1 are full implementations, so ECO_BASE is empty. Release 2.2, a metal-only ECO on
# release 2.1's routed top, builds from its own commit with the base it names.
ECO_BASE    ?=
# A netlist ECO (release 1.1) takes a new synthesis into the routed top; a metal ECO reconnects spare
# cells by the table in eco/.
ECO_KIND    ?= metal
ECO_BUILD    = build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
eco_created  = $(if $(ECO_PATCHES),$(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/||p}' $(ECO_PATCHES)))

.PHONY: eco-src eco-base eco-base-missing

eco-src: $(ECO_SRC)/.done

$(ECO_BUILD)/stamps/src: FORCE
	@$(call content_stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/.done: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

# BASE RELEASE
BASE_BUILD = build/base
BASE_SRC   = $(BASE_BUILD)/src
BASE_TILE  = $(BASE_SRC)/build/ldec_tile
BASE_TOP   = $(BASE_SRC)/build/ldec_top

eco-base-missing:
	@echo "ECO_BASE is empty: name the commit of the release that the ECO starts from, as in make top-eco ECO_BASE=<commit>"
	@exit 1

ifeq ($(strip $(ECO_BASE)),)

# Sources of the top and of its checks
TOP_SOURCE_ROOT = .
TOP_SOURCE_DONE =

# Every target that needs the base fails on this one.
ECO_BASE_STAMP = eco-base-missing

else

TOP_SOURCE_ROOT = $(ECO_SRC)
TOP_SOURCE_DONE = $(ECO_SRC)/.done
ECO_BASE_STAMP  = $(BASE_BUILD)/stamps/release
eco_base_commit := $(shell git rev-parse --verify --quiet '$(ECO_BASE)^{commit}')
base_layouts = $(BASE_TILE)/final/ldec_tile.def $(BASE_TILE)/final/ldec_tile.gds \
               $(BASE_TOP)/final/ldec_top.def $(BASE_TOP)/final/ldec_top.gds

# The sources are unpacked again only when ECO_BASE names another commit.
$(BASE_BUILD)/commit: FORCE
	@test -n "$(eco_base_commit)" || { echo "ECO_BASE=$(ECO_BASE) names no commit of this repository"; exit 1; }
	@mkdir -p $(@D)
	@echo $(eco_base_commit) | cmp -s - $@ || echo $(eco_base_commit) > $@

# git archive dates every file to its commit, so the Makefile is touched after unpacking.
$(BASE_SRC)/Makefile: $(BASE_BUILD)/commit
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git archive $(eco_base_commit) | tar -x -C $(BASE_SRC)
	touch $@

# The base is built by its own make, which must not see this build's ECO_BASE.
$(BASE_BUILD)/stamps/release: $(BASE_SRC)/Makefile FORCE
	$(MAKE) --no-print-directory -C $(BASE_SRC) ECO_BASE= tile-final tile-gds tile-views top-final top-gds top-report
	@$(call content_stamp,$(base_layouts),$(eco_base_commit))

endif

eco-base: $(ECO_BASE_STAMP)

# BASE DIGESTS
# An ECO release keeps the base's tile: its final DEF, netlist and GDS here, and those of the base
# build, must equal the digests recorded for the base release. So must the base's top, the start of
# the frozen check.
ECO_BASE_DIGESTS ?= runs/release_2_1.sha256
tile_layouts = build/ldec_tile/final/ldec_tile.def build/ldec_tile/final/ldec_tile.gds build/ldec_tile/final/ldec_tile.v
top_layouts  = build/ldec_top/final/ldec_top.def build/ldec_top/final/ldec_top.gds build/ldec_top/final/ldec_top.v
digest_check = python3 scripts/layout_digest.py --check $(1) $(tile_layouts) \
    && python3 scripts/layout_digest.py --check $(1) --root $(BASE_SRC) $(tile_layouts) $(top_layouts)

.PHONY: base-digests base-digests-bad

base-digests: $(ECO_BASE_STAMP) $(T)/final/ldec_tile.gds
	@$(call digest_check,$(ECO_BASE_DIGESTS))

# One digest of the record changed must fail.
base-digests-bad: $(ECO_BASE_STAMP) $(T)/final/ldec_tile.gds
	@mkdir -p $(ECO_BUILD)
	@sed '/ldec_tile.v$$/s/^./0/;/ldec_tile.v$$/s/^00/01/' $(ECO_BASE_DIGESTS) > $(ECO_BUILD)/digests_bad.sha256
	@$(call expect_fail,$(call digest_check,$(ECO_BUILD)/digests_bad.sha256),$(ECO_BUILD)/digests_bad.log,'differs from the recorded')
