# FUNCTIONAL ECO 1
# queue_limit resets to 29. rtl/ and tb/ stay as frozen: the patches in eco/ are applied
# to copies here, and the layout starts from the frozen top's routed database.
# A speed grade reads the ECO's top as built here, so none of these rules stand in its builds.
ifeq ($(GRADE),)
include flow/tmx_top/config.mk

ECO_BUILD := build/tmx_top_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SIGNOFF := $(ECO_BUILD)/signoff

.PHONY: eco1-sources eco1-synth eco1-budget eco1-cones ci-function-eco1 eco1-check-rx eco1-layout eco1-gds eco1-views

# PATCHED COPIES
$(ECO_DESIGN): $(call stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/vectors/*) design.json $(ECO_PATCHES) flow/tmx_top_eco1/patch_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/tmx_top_eco1/patch_design.py design.json $(ECO_SRC) > $@

eco1-sources: $(ECO_DESIGN)

# The patched RTL's stamps are taken once the copy is made, so that a change
# to the bench alone leaves synthesis and the layout as they are.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(call stamp,$(ECO_RTL)): $(ECO_DESIGN)
include tools/eco1.mk

eco1-synth: $(ECO_NETLIST)

# CI: the patched copy's bench
ci-function-eco1: $(ECO_DESIGN)
	signoff run signoff/tmx_top_eco1.toml --only lock,design,bench --out build/ci/function_eco1

# CONES
# The frozen release's routed top is the start: its final database, DEF and parasitics.
ECO_START := $(TOP_BUILD)/eco
ECO_CONES := $(ECO_BUILD)/cones
ECO_LIBERTY = $(filter-out %fakeram_256x128.lib,$(TOP_SLOW_LIBS))
ECO_LEFS = $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_LEF)

$(ECO_CONES)/routed.tsv: $(ECO_START)/eco.def $(call stamp,flow/tmx_top_eco1/netlist.tcl)
	mkdir -p $(@D)
	ECO_START=$(ECO_START)/eco.odb ECO_OUT=$@ $(TOP_LAYOUT) -log $(@D)/netlist.log flow/tmx_top_eco1/netlist.tcl > /dev/null

$(ECO_CONES)/patch.tcl: $(ECO_CONES)/routed.tsv $(TOP_NETLIST) $(ECO_NETLIST) $(call stamp,flow/tmx_top_eco1/cones.py)
	python3 flow/tmx_top_eco1/cones.py --frozen $(TOP_NETLIST) --patched $(ECO_NETLIST) --routed $< \
	    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --out $(ECO_CONES)/cones.json --tcl $@ > $(ECO_CONES)/cones.rpt || { cat $(ECO_CONES)/cones.rpt; rm -f $@; exit 1; }
	cat $(ECO_CONES)/cones.rpt

eco1-cones: $(ECO_CONES)/patch.tcl

# The ECO's targets for cells and nets come from the two synthesized netlists
# alone, the frozen one standing in for the routed top.
$(ECO_CONES)/budget.rpt: $(TOP_NETLIST) $(ECO_NETLIST) $(call stamp,flow/tmx_top_eco1/cones.py)
	mkdir -p $(@D)
	python3 flow/tmx_top_eco1/cones.py --frozen $(TOP_NETLIST) --patched $(ECO_NETLIST) --routed $(TOP_NETLIST) \
	    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --out $(ECO_CONES)/budget.json --tcl $(ECO_CONES)/budget.tcl > $@.part && mv $@.part $@
	cat $@

eco1-budget: $(ECO_CONES)/budget.rpt

# LAYOUT
# The new cells go into the routed top, the old cones' cells come out, and
# only the changed nets are routed again.
$(ECO_BUILD)/eco/eco_routed.def: $(ECO_CONES)/patch.tcl $(call stamp,flow/tmx_top_eco1/apply.tcl)
	mkdir -p $(@D)
	$(top_environment) ECO_START_DB=$(ECO_START)/eco.odb ECO_START_SPEF=$(ECO_START)/eco.spef ECO_PATCH=$< \
	    ECO_OUT=$(@D) $(TOP_LAYOUT) -log $(@D)/apply.log flow/tmx_top_eco1/apply.tcl > /dev/null

# Every net but the changed ones keeps the frozen release's wiring.
$(ECO_BUILD)/eco/eco.def: $(ECO_BUILD)/eco/eco_routed.def $(call stamp,flow/tmx_top_eco1/splice_def.py flow/tmx_top_eco1/finish.tcl)
	python3 flow/tmx_top_eco1/splice_def.py --placed $(@D)/eco_placed.def --frozen $(ECO_START)/eco.def --routed $< \
	    --changed $(@D)/rerouted.txt --out $(@D)/eco_spliced.def
	$(top_environment) ECO_SPLICED=$(@D)/eco_spliced.def ECO_OUT=$(@D) \
	    $(TOP_LAYOUT) -log $(@D)/finish.log flow/tmx_top_eco1/finish.tcl > /dev/null
	grep "^eco1" $(@D)/apply.log $(@D)/finish.log | cut -c1-200

eco1-layout: $(ECO_BUILD)/eco/eco.def

# GDS AND VIEWS
$(ECO_BUILD)/final/tmx_top.gds: $(ECO_BUILD)/eco/eco.def $(PORT_GDS) $(call stamp,flow/tmx_top/gds.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/tmx_top/gds.py --def $< --tech $(TOP_KLAYOUT_TECH) \
	    --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_LEF) \
	    --gds $(TOP_CELL_GDS) $(PORT_GDS) --empty $(TOP_SRAM_MASTER) --out $@

eco1-gds: $(ECO_BUILD)/final/tmx_top.gds

eco1-views: $(ECO_BUILD)/final/tmx_top.gds
	$(MAKE) --no-print-directory views-top TOP_VIEWS_FROM=$(ECO_BUILD)

# RX PORTS
# The stand-in for the sign-off's slack on the rx clocks' ports, on the ECO's layout.
eco1-check-rx: $(ECO_BUILD)/eco/eco.def
	@$(top_environment) TOP_OUT=$(ECO_BUILD)/eco $(TOP_LAYOUT) flow/tmx_top/check_rx.tcl > $(ECO_BUILD)/eco/check_rx.log 2>&1; \
	    status=$$?; grep -E "^(rx_clk|PASS|FAIL)" $(ECO_BUILD)/eco/check_rx.log; exit $$status

print-eco1-%:
	@echo '$($*)'

endif
