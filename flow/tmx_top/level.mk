include flow/tmx_top/config.mk

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# A speed grade synthesizes its own patched copy of the RTL.
# Its stamps are taken once the copy is made.
ifneq ($(GRADE),)
TOP_RTL := $(addprefix $(GRADE_SRC)/,$(TOP_RTL))
$(call stamp,$(TOP_RTL)): $(GRADE_DESIGN)
endif
TOP_NETLIST = $(TOP_BUILD)/synth/tmx_top.v
include tools/top.mk

# Each layout stage reads its settings from the environment.
top_environment = TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
    PORT_LEF=$(PORT_LEF) TOP_LIBS="$(TOP_SLOW_LIBS) $(PORT_SLOW_LIB)" TOP_FAST_LIBS="$(TOP_FAST_LIBS) $(PORT_FAST_LIB)" \
    TOP_NETLIST=$(TOP_NETLIST) \
    TOP_SDC=$(TOP_FUNC_SDC) TOP_PLATFORM=$(TOP_PLATFORM) TOP_SITE=$(TOP_SITE) TOP_TAP_CELL=$(TOP_TAP_CELL) \
    TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) TOP_PIN_LAYERS="$(TOP_PIN_LAYERS)" \
    TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_DONT_USE="$(TOP_DONT_USE)" \
    PORT_SLOW_LIB=$(PORT_SLOW_LIB) PORT_FAST_LIB=$(PORT_FAST_LIB) TOP_SRAM_MASTER=$(TOP_SRAM_MASTER) \
    TOP_CTS_ROOT=$(TOP_CTS_ROOT) TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" \
    TOP_DELAY_CELL=$(TOP_DELAY_CELL) \
    TOP_CORE_INSERTION=$(TOP_CORE_INSERTION) TOP_HCLK_INSERTION=$(TOP_HCLK_INSERTION) PORT_SHIFT_LATENCY=$(PORT_SHIFT_LATENCY) \
    TOP_SRAM_OFFSET=$(TOP_SRAM_OFFSET) TOP_FREEZE_REGISTER='$(TOP_FREEZE_REGISTER)' TOP_FREEZE_OFFSET=$(TOP_FREEZE_OFFSET) \
    TOP_OFFSET_CELL=$(TOP_OFFSET_CELL) TOP_CLOCK_TAP_CELL=$(TOP_CLOCK_TAP_CELL) TOP_OFFSET_CELLS="$(TOP_OFFSET_CELLS)" \
    TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_SHIFT_INPUT_MARGIN=$(TOP_SHIFT_INPUT_MARGIN) TOP_HOLD_CELLS="$(TOP_HOLD_CELLS)" TOP_SHIFT_DELAY_CELL=$(TOP_SHIFT_DELAY_CELL) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
    TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_OFFSET_TOLERANCE=$(TOP_OFFSET_TOLERANCE) \
    TOP_FIXED_PINS=$(TOP_FIXED_PINS) TOP_PIN_REGISTERS="$(TOP_PIN_REGISTERS)" TOP_SETUP_GUARD=$(TOP_SETUP_GUARD) \
    TOP_LATE_REGISTERS="$(TOP_LATE_REGISTERS)" TOP_LATE_OFFSET=$(TOP_LATE_OFFSET) \
    TOP_PAD_OUTPUTS=$(TOP_PAD_OUTPUTS) TOP_M6_STRAP_WIDTH=$(TOP_M6_STRAP_WIDTH) \
    TOP_M6_STRAP_PITCH=$(TOP_M6_STRAP_PITCH) TOP_M6_STRAP_OFFSET=$(TOP_M6_STRAP_OFFSET) TOP_OFFSET_MAX_SLEW=$(TOP_OFFSET_MAX_SLEW) TOP_LATE_DELAY=$(TOP_LATE_DELAY)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top gds-top check-rx-top picture-top picture-eco-top early-top

synth-top: $(TOP_NETLIST)

# PARTITION VIEWS
# From a fresh clone the partition is placed first, since its views come from its placement.
$(PORT_LEF) $(PORT_SLOW_LIB) $(PORT_SHIFT_LATENCY):
	test -f $(PORT_RESULTS)/3_place.odb || $(MAKE) --no-print-directory port-place
	$(MAKE) --no-print-directory port-views

# FLOORPLAN
$(TOP_BUILD)/floorplan/generated.tcl: $(call stamp,flow/tmx_top/floorplan.py flow/geometry.py $(wildcard flow/tmx_port/outline.json))
	mkdir -p $(@D)
	python3 flow/tmx_top/floorplan.py $@

# RELEASED PINS
# A speed grade keeps the released top's pins, which its floorplan fixes from that layout.
ifneq ($(GRADE),)
TOP_RELEASED_DEF := build/tmx_top_eco1/eco/eco.def
TOP_FIXED_PINS := $(TOP_BUILD)/floorplan/pins.tcl

$(TOP_FIXED_PINS): $(TOP_RELEASED_DEF) $(call stamp,flow/grade/pins.py)
	mkdir -p $(@D)
	python3 flow/grade/pins.py $< > $@.part && mv $@.part $@
endif

$(TOP_BUILD)/floorplan/floorplan.def: $(TOP_NETLIST) $(TOP_BUILD)/floorplan/generated.tcl $(PORT_LEF) $(PORT_SLOW_LIB) $(TOP_FIXED_PINS) \
        $(call stamp,flow/tmx_top/floorplan.tcl flow/tmx_top/pins.tcl flow/tmx_top/pdn.tcl flow/tmx_top/config.mk \
        $(wildcard flow/tmx_top/config_$(GRADE).mk))
	$(top_environment) TOP_GENERATED=$(TOP_BUILD)/floorplan/generated.tcl TOP_OUT=$(@D) \
	    $(TOP_LAYOUT) -log $(@D)/floorplan.log flow/tmx_top/floorplan.tcl > /dev/null
	python3 flow/tmx_top/power_sources.py check $(TOP_CONFIG) --def $@

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.def

# PLACEMENT
$(TOP_BUILD)/place/placed.def: $(TOP_BUILD)/floorplan/floorplan.def $(call stamp,flow/tmx_top/place.tcl flow/tmx_top/scan.tcl)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/floorplan/floorplan.odb $(@D)/floorplan.odb
	$(top_environment) TOP_OUT=$(@D) $(TOP_LAYOUT) -log $(@D)/place.log flow/tmx_top/place.tcl > /dev/null

place-top: $(TOP_BUILD)/place/placed.def

# CLOCK TREE
$(TOP_BUILD)/cts/cts.def: $(TOP_BUILD)/place/placed.def $(PORT_FAST_LIB) $(PORT_SHIFT_LATENCY) \
        $(call stamp,flow/tmx_top/cts.tcl flow/tmx_top/clock_report.tcl flow/tmx_top/corners.tcl)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/place/placed.odb $(@D)/placed.odb
	$(top_environment) TOP_OUT=$(@D) $(TOP_LAYOUT) -log $(@D)/cts.log flow/tmx_top/cts.tcl > /dev/null

cts-top: $(TOP_BUILD)/cts/cts.def

# GLOBAL ROUTE
$(TOP_BUILD)/grt/grt.def: $(TOP_BUILD)/cts/cts.def $(call stamp,flow/tmx_top/grt.tcl flow/tmx_top/rx_ports.tcl)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/cts/cts.odb $(@D)/cts.odb
	$(top_environment) TOP_OUT=$(@D) $(TOP_LAYOUT) -log $(@D)/grt.log flow/tmx_top/grt.tcl > /dev/null

grt-top: $(TOP_BUILD)/grt/grt.def

# DETAILED ROUTE
$(TOP_BUILD)/route/route.def: $(TOP_BUILD)/grt/grt.def $(call stamp,flow/tmx_top/route.tcl)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/grt/grt.odb $(@D)/grt.odb
	$(top_environment) TOP_OUT=$(@D) $(TOP_LAYOUT) -log $(@D)/route.log flow/tmx_top/route.tcl > /dev/null

route-top: $(TOP_BUILD)/route/route.def

# ECO ON THE ROUTED DATABASE
$(TOP_BUILD)/eco/eco.def: $(TOP_BUILD)/route/route.def \
        $(call stamp,flow/tmx_top/eco.tcl flow/tmx_top/eco_common.tcl flow/tmx_top/eco_final.tcl $(TOP_SHIFT_SDC) \
        $(if $(TOP_PIN_REGISTERS),flow/tmx_top/eco_trim.tcl))
	mkdir -p $(@D)
	cp $(TOP_BUILD)/route/route.odb $(TOP_BUILD)/route/route.spef $(@D)/
	$(top_environment) TOP_OUT=$(@D) ECO_MODE=shift ECO_INPUT=route TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    $(TOP_LAYOUT) -log $(@D)/eco_shift.log flow/tmx_top/eco.tcl > /dev/null
	$(top_environment) TOP_OUT=$(@D) ECO_MODE=func ECO_INPUT=eco_shift \
	    $(TOP_LAYOUT) -log $(@D)/eco.log flow/tmx_top/eco.tcl > /dev/null
	$(top_environment) TOP_OUT=$(@D) ECO_MODE=func ECO_INPUT=eco_func ECO_OUTPUT=eco_final_func \
	    $(TOP_LAYOUT) -log $(@D)/eco_final_func.log flow/tmx_top/eco_final.tcl > /dev/null
	$(top_environment) TOP_OUT=$(@D) ECO_MODE=shift ECO_INPUT=eco_final_func ECO_OUTPUT=eco \
	    TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) $(TOP_LAYOUT) -log $(@D)/eco_final_shift.log flow/tmx_top/eco_final.tcl > /dev/null
	$(if $(TOP_PIN_REGISTERS),$(top_environment) TOP_OUT=$(@D) \
	    $(TOP_LAYOUT) -log $(@D)/eco_trim.log flow/tmx_top/eco_trim.tcl > /dev/null)

eco-top: $(TOP_BUILD)/eco/eco.def

# GDS
# The SRAMs have no layout in the kit and stay black boxes.
$(TOP_BUILD)/final/tmx_top.gds: $(TOP_BUILD)/eco/eco.def $(PORT_GDS) $(call stamp,flow/tmx_top/gds.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/tmx_top/gds.py --def $< --tech $(TOP_KLAYOUT_TECH) \
	    --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_LEF) \
	    --gds $(TOP_CELL_GDS) $(PORT_GDS) --empty $(TOP_SRAM_MASTER) --out $@

gds-top: $(TOP_BUILD)/final/tmx_top.gds

# RX PORTS
# Stands in for the sign-off's slack on the rx clocks' ports; see check_rx.tcl.
check-rx-top: $(TOP_BUILD)/eco/eco.def
	@$(top_environment) TOP_OUT=$(TOP_BUILD)/eco $(TOP_LAYOUT) flow/tmx_top/check_rx.tcl > $(TOP_BUILD)/eco/check_rx.log 2>&1; \
	    status=$$?; grep -E "^(rx_clk|PASS|FAIL)" $(TOP_BUILD)/eco/check_rx.log; exit $$status

# PICTURES
picture = QT_QPA_PLATFORM=offscreen TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" \
	    TOP_SRAM_LEF=$(TOP_SRAM_LEF) PORT_LEF=$(PORT_LEF) TOP_DEF=$(1) TOP_IMAGE=$(2).png \
	    openroad -no_splash -exit flow/tmx_top/picture.tcl > $(2)_picture.log && \
	$(PYTHON_EXE) flow/tmx_top/shrink_png.py $(2).png $(2)_small.png

picture-top: $(TOP_BUILD)/place/placed.def
	$(call picture,$<,$(TOP_BUILD)/place/placed)

picture-eco-top: $(TOP_BUILD)/eco/eco.def
	$(call picture,$<,$(TOP_BUILD)/eco/eco)

# EARLY SIGN-OFF
# CI checks the constraints on the synthesized netlist. Give
# TOP_EARLY=$(TOP_BUILD)/place/placed.def after a placement.
TOP_EARLY ?= $(TOP_NETLIST)

early-top: $(TOP_EARLY) $(PORT_LEF) $(PORT_SLOW_LIB)
	python3 flow/tmx_top/power_sources.py check $(TOP_CONFIG)
	signoff run $(TOP_CONFIG) --early $(TOP_EARLY) --out $(TOP_BUILD)/early
