# TEAM TOOLS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
TOOL_THREADS := 8

# SYNTHESIS
# Arguments: output folder, SDC, DESKEW_DEPTH (or "default"), RTL files.
SYNTH_PORT = $(SYNTHESIS) tools/synth_port.tcl

# LAYOUT
# The stock flow runs on the router, which takes OpenROAD's commands and Tcl.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(shell command -v $(ROUTER)) NUM_CORES=$(TOOL_THREADS)
PNR_SCRIPT = $(ROUTER) -exit -no_init -threads $(TOOL_THREADS)

# The router's tree builder spends skew on timing unless it is bounded. 40 ps leaves half of the
# 80 ps domain target for routing; flow/tmx_port/config.mk adds this to its CTS_ARGS.
export CTS_SKEW_ARGS = -max_skew 40

# EQUIVALENCE
# Arguments: work folder, RTL netlist reference inputs; see the script.
EQ_PORT = tools/eq_port.sh

# SIMULATION
# $(call SIM_RUN,file list,top,cell models,plusargs): compiles and runs a bench at once.
SIM_THREADS := 4
SIM_RUN = $(SIMULATOR) sim -f $(1) $(addprefix -v ,$(3)) --top $(2) --timescale 1ns/1ps --seed 1 \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4)
