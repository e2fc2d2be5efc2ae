export DESIGN_NAME = tmx_port
export DESIGN_NICKNAME = tmx_port
export PLATFORM = asap7

PORT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PORT_FLOW_DIR)/../..)
include $(PORT_FLOW_DIR)/generated/floorplan.mk

# SYNTHESIS
# The netlist comes from the project's own synthesis, run before the flow.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tmx_port/synth/tmx_port.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tmx_port.func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# FLOORPLAN
# DIE_AREA, CORE_AREA and PLACE_PINS_ARGS come from generated/floorplan.mk.
export IO_CONSTRAINTS = $(PORT_FLOW_DIR)/generated/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PORT_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
