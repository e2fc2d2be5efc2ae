# FUNCTIONAL ECO 1
# queue_limit resets to 29. rtl/ and tb/ stay as frozen: the patches in eco/ are applied
# to copies here, and the layout starts from the frozen top's routed database.
ECO_BUILD := build/tmx_top_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco1-sources

# PATCHED COPIES
$(ECO_DESIGN): $(call stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/vectors/*) design.json $(ECO_PATCHES) flow/tmx_top_eco1/patch_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/tmx_top_eco1/patch_design.py design.json $(ECO_SRC) > $@

eco1-sources: $(ECO_DESIGN)
