# RELEASE 1.1
# Release 1.1 is release 1.0's routed top with one functional change made on
# its database, and the tiles as released. The change to the RTL and the
# benches stands in eco/ as patches, which make applies to a copy.
ECO_BUILD   = build/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
eco_created  = $(if $(ECO_PATCHES),$(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/||p}' $(ECO_PATCHES)))

.PHONY: eco-src base-1.0 base-digest-bad tile-digest

eco-src: $(ECO_SRC)/.done

$(ECO_BUILD)/stamps/src: FORCE
	@$(call content_stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/.done: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

# RELEASE 1.0
# Rebuilt from its own commit by its own make, and held to the checksums of
# a plain build of that commit.
BASE_COMMIT  = 50071ccda543e8cd95340d29ab2262bc0be20472
BASE_BUILD   = build/base
BASE_SRC     = $(BASE_BUILD)/src
BASE_TILE    = $(BASE_SRC)/build/ldec_tile
BASE_TOP     = $(BASE_SRC)/build/ldec_top
BASE_SUMS    = runs/release_1_0.sha256
base_layouts = $(BASE_TILE)/final/ldec_tile.def $(BASE_TILE)/final/ldec_tile.gds \
               $(BASE_TOP)/final/ldec_top.def $(BASE_TOP)/final/ldec_top.gds

base-1.0: $(BASE_BUILD)/stamps/release

$(BASE_SRC)/Makefile:
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

$(BASE_BUILD)/stamps/release: $(BASE_SRC)/Makefile FORCE
	$(MAKE) --no-print-directory -C $(BASE_SRC) tile-final tile-gds tile-views top-final top-gds top-report
	python3 scripts/layout_digest.py --root $(BASE_SRC) --check $(BASE_SUMS) $(base_layouts:$(BASE_SRC)/%=%)
	@$(call content_stamp,$(base_layouts),$(BASE_COMMIT))

# A GDS with one shape moved must not pass.
base-digest-bad: $(BASE_BUILD)/stamps/release
	@mkdir -p $(BASE_BUILD)/bad/build/ldec_tile/final
	@python3 scripts/layout_digest.py --shift-first-boundary $(BASE_TILE)/final/ldec_tile.gds \
	    $(BASE_BUILD)/bad/build/ldec_tile/final/ldec_tile.gds
	@$(call expect_fail,python3 scripts/layout_digest.py --root $(BASE_BUILD)/bad --check $(BASE_SUMS) \
	    build/ldec_tile/final/ldec_tile.gds,$(BASE_BUILD)/digest_bad.log,'^FAIL build/ldec_tile/final/ldec_tile.gds')

# The tile of release 1.1 must be release 1.0's, byte for byte.
tile-digest: $(T)/final/ldec_tile.gds
	python3 scripts/layout_digest.py --check $(BASE_SUMS) $(T)/final/ldec_tile.def $(T)/final/ldec_tile.gds
