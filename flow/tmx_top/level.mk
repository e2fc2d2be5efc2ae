include flow/tmx_top/config.mk

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_NETLIST = $(TOP_BUILD)/synth/tmx_top.v
include tools/top.mk

# Each layout stage reads its settings from the environment.
top_environment = TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
    PORT_LEF=$(PORT_LEF) TOP_LIBS="$(TOP_SLOW_LIBS) $(PORT_SLOW_LIB)" TOP_NETLIST=$(TOP_NETLIST) \
    TOP_SDC=$(TOP_FUNC_SDC) TOP_PLATFORM=$(TOP_PLATFORM) TOP_SITE=$(TOP_SITE) TOP_TAP_CELL=$(TOP_TAP_CELL) \
    TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) TOP_PIN_LAYERS="$(TOP_PIN_LAYERS)" \
    TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_DONT_USE="$(TOP_DONT_USE)"

.PHONY: synth-top floorplan-top place-top picture-top early-top

synth-top: $(TOP_NETLIST)

# PARTITION VIEWS
# From a fresh clone the partition is placed first, since its views come from its placement.
$(PORT_LEF) $(PORT_SLOW_LIB):
	test -f $(PORT_RESULTS)/3_place.odb || $(MAKE) --no-print-directory port-place
	$(MAKE) --no-print-directory port-views

# FLOORPLAN
$(TOP_BUILD)/floorplan/generated.tcl: flow/tmx_top/floorplan.py flow/geometry.py $(wildcard flow/tmx_port/outline.json)
	mkdir -p $(@D)
	python3 flow/tmx_top/floorplan.py $@

$(TOP_BUILD)/floorplan/floorplan.def: $(TOP_NETLIST) $(TOP_BUILD)/floorplan/generated.tcl $(PORT_LEF) $(PORT_SLOW_LIB) \
        flow/tmx_top/floorplan.tcl flow/tmx_top/pins.tcl flow/tmx_top/pdn.tcl
	$(top_environment) TOP_GENERATED=$(TOP_BUILD)/floorplan/generated.tcl TOP_OUT=$(@D) \
	    $(TOP_LAYOUT) -log $(@D)/floorplan.log flow/tmx_top/floorplan.tcl > /dev/null
	python3 flow/tmx_top/power_sources.py check signoff/tmx_top.toml --def $@

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.def

# PLACEMENT
$(TOP_BUILD)/place/placed.def: $(TOP_BUILD)/floorplan/floorplan.def flow/tmx_top/place.tcl
	mkdir -p $(@D)
	cp $(TOP_BUILD)/floorplan/floorplan.odb $(@D)/floorplan.odb
	$(top_environment) TOP_OUT=$(@D) $(TOP_LAYOUT) -log $(@D)/place.log flow/tmx_top/place.tcl > /dev/null

place-top: $(TOP_BUILD)/place/placed.def

# PICTURE
picture-top: $(TOP_BUILD)/place/placed.def
	QT_QPA_PLATFORM=offscreen TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" \
	    TOP_SRAM_LEF=$(TOP_SRAM_LEF) PORT_LEF=$(PORT_LEF) TOP_DEF=$< TOP_IMAGE=$(TOP_BUILD)/place/placed.png \
	    openroad -no_splash -exit flow/tmx_top/picture.tcl > $(TOP_BUILD)/place/picture.log
	$(PYTHON_EXE) flow/tmx_top/shrink_png.py $(TOP_BUILD)/place/placed.png $(TOP_BUILD)/place/placed_small.png

# EARLY SIGN-OFF
# CI checks the constraints on the synthesized netlist. Give
# TOP_EARLY=$(TOP_BUILD)/place/placed.def after a placement.
TOP_EARLY ?= $(TOP_NETLIST)

early-top: $(TOP_EARLY) $(PORT_LEF) $(PORT_SLOW_LIB)
	python3 flow/tmx_top/power_sources.py check signoff/tmx_top.toml
	signoff run signoff/tmx_top.toml --early $(TOP_EARLY) --out $(TOP_BUILD)/early
