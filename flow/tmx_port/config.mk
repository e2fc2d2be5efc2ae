export DESIGN_NAME = tmx_port
export DESIGN_NICKNAME = tmx_port
export PLATFORM = asap7

PORT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PORT_FLOW_DIR)/../..)
include $(PORT_FLOW_DIR)/generated/floorplan.mk

# A speed grade names its own build folder and constraints on the command line.
PORT_BUILD ?= build/tmx_port
PORT_FUNC_SDC ?= constraints/tmx_port.func.sdc

# SYNTHESIS
# The netlist comes from the project's own synthesis, run before the flow.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(PORT_BUILD)/synth/tmx_port.v
export SDC_FILE = $(PROJECT_DIR)/$(PORT_FUNC_SDC)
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
# The 54% start with room for the tree, the repairs and the hold buffers, which add about 5 points.
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# TIMING CORNERS
# From the tree on, setup and hold are repaired at the slow and the fast corner together.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PORT_FLOW_DIR)/wire_rc.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# BUFx12f at the root and along the trunks; the leaves size down to BUFx4f by load. The skew
# bound and the leaf clusters keep the gated branches behind the 76 clock gates within reach
# of the free ones.
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list "BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R" \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    -repair_clock_nets $(CTS_SKEW_ARGS)
# Timing repair waits for the port budgets, which follow the tree; see post_cts.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PORT_FLOW_DIR)/post_cts.tcl
export PORT_FLOW_DIR
export PORT_SDC = $(PROJECT_DIR)/$(PORT_FUNC_SDC)


# SPEED GRADE
# The grade's own settings follow the released ones and override them.
ifneq ($(GRADE),)
include $(PORT_FLOW_DIR)/config_$(GRADE).mk
endif
