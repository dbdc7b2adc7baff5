ECO_DIR := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/counter_clear_rtl.patch $(wildcard eco/counter_clear_bench.patch)

.PHONY: eco-source

# patched copy of the RTL, bench and design file
# The copy's design file names its own RTL and bench, and keeps the
# specification and everything else of the release.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -i -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' $@
	@echo "patched copy in $(ECO_SOURCE)"
