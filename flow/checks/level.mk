# PATHS
# Sources are picked when a check runs, because both layouts are still moving:
# a level's sign-off output where it is newer than the level's own final
# layout, else the newest layout stage.
CHECKS_BUILD := build/checks
CHECK_THREADS := 2
CHECK_PNR = $(ROUTER) -exit -no_init -threads $(CHECK_THREADS)
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
newer = $(shell test -f $(1) && test $(1) -nt $(2) && echo $(1))

PORT_SIGNOFF := build/tmx_port/signoff
TOP_SIGNOFF := build/tmx_top/signoff
PORT_FLOW_RESULTS := build/tmx_port/orfs/results/asap7/tmx_port/base

CHECK_PORT_SIGNED = $(call newer,$(PORT_SIGNOFF)/layout/final.v,$(PORT_FLOW_RESULTS)/6_final.v)
CHECK_PORT_NETLIST = $(if $(CHECK_PORT_SIGNED),$(CHECK_PORT_SIGNED),$(PORT_FLOW_RESULTS)/6_final.v)
CHECK_PORT_SPEF_SS = $(if $(CHECK_PORT_SIGNED),$(PORT_SIGNOFF)/parasitics/SS.spef,$(PORT_FLOW_RESULTS)/6_final.spef)
CHECK_PORT_SPEF_FF = $(if $(CHECK_PORT_SIGNED),$(PORT_SIGNOFF)/parasitics/FF.spef,$(PORT_FLOW_RESULTS)/6_final.spef)
CHECK_PORT_DEF ?= $(firstword $(call newer,$(PORT_SIGNOFF)/layout/final.def,build/tmx_port/def/6_final.def) \
    $(wildcard build/tmx_port/def/6_final.def build/tmx_port/def/5_3_fillcell.def build/tmx_port/def/4_cts.def \
    build/tmx_port/def/3_place.def))
CHECK_PORT_FLOORPLAN_DEF ?= build/tmx_port/def/2_floorplan.def

# The top's stages each keep their DEF, and from the route on an extracted SPEF beside it.
CHECK_TOP_LAYOUT = $(firstword $(wildcard build/tmx_top/eco/eco.def build/tmx_top/route/route.def \
    build/tmx_top/grt/grt.def build/tmx_top/cts/cts.def build/tmx_top/place/placed.def))
CHECK_TOP_SIGNED = $(call newer,$(TOP_SIGNOFF)/layout/final.v,$(CHECK_TOP_LAYOUT))
CHECK_TOP_DEF ?= $(if $(CHECK_TOP_SIGNED),$(TOP_SIGNOFF)/layout/final.def,$(CHECK_TOP_LAYOUT))
CHECK_TOP_NETLIST = $(if $(CHECK_TOP_SIGNED),$(CHECK_TOP_SIGNED),$(CHECKS_BUILD)/flat/tmx_top.v)
CHECK_TOP_SPEF_SS = $(if $(CHECK_TOP_SIGNED),$(TOP_SIGNOFF)/parasitics/SS.spef,$(CHECKS_BUILD)/flat/tmx_top.spef)
CHECK_TOP_SPEF_FF = $(if $(CHECK_TOP_SIGNED),$(TOP_SIGNOFF)/parasitics/FF.spef,$(CHECKS_BUILD)/flat/tmx_top.spef)

CHECK_CELL_LIBS = $(filter-out %fakeram_256x128.lib,$(TOP_SLOW_LIBS))
CHECK_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_LEF)

.PHONY: flat-top-view flat-timing scan-shift check-targets check-clocks check-port-buffers four-state own-checks test-own-checks

# FLAT VIEW OF THE TOP
# Until the top has its own sign-off output, its netlist is written from its
# newest DEF, with the stage's own SPEF where it has one, else parasitics
# extracted from routed wires or estimated from the placement.
CHECK_VIEW_ENV = TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
    PORT_LEF=$(PORT_LEF) PORT_SLOW_LIB=$(PORT_SLOW_LIB) FLAT_LIBS="$(TOP_SLOW_LIBS)" \
    FLAT_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules FLAT_RC=$(CHECK_PLATFORM)/setRC.tcl
flat-top-view:
	@mkdir -p $(CHECKS_BUILD)/flat
	@if [ -n "$(CHECK_TOP_SIGNED)" ]; then \
	    echo "flat view: tmx_top from $(CHECK_TOP_SIGNED) and $(TOP_SIGNOFF)/parasitics"; \
	elif [ -z "$(CHECK_TOP_DEF)" ]; then \
	    echo "flat view: FAIL tmx_top has no placed or routed DEF"; exit 1; \
	else \
	    $(CHECK_VIEW_ENV) FLAT_DEF=$(CHECK_TOP_DEF) FLAT_SPEF=$(wildcard $(basename $(CHECK_TOP_DEF)).spef) \
	        FLAT_OUT=$(CHECKS_BUILD)/flat \
	        $(CHECK_PNR) scripts/flat_top_view.tcl > $(CHECKS_BUILD)/flat/view.log 2>&1 \
	        || { grep -E "ERROR|^Error" $(CHECKS_BUILD)/flat/view.log | tail -3; \
	             echo "flat view: FAIL no netlist and parasitics from $(CHECK_TOP_DEF)"; exit 1; }; \
	    grep "^flat view" $(CHECKS_BUILD)/flat/view.log; \
	fi
	@echo "flat view: tmx_port from $(CHECK_PORT_NETLIST), $(CHECK_PORT_SPEF_SS) and $(CHECK_PORT_SPEF_FF)"

# FLAT TIMING
CHECK_FLAT_ENV = FLAT_SLOW_LIBS="$(TOP_SLOW_LIBS)" FLAT_FAST_LIBS="$(TOP_FAST_LIBS)" \
    FLAT_PORT_NETLIST=$(CHECK_PORT_NETLIST) FLAT_PORT_SPEF_SS=$(CHECK_PORT_SPEF_SS) FLAT_PORT_SPEF_FF=$(CHECK_PORT_SPEF_FF) \
    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF_SS=$(CHECK_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(CHECK_TOP_SPEF_FF) \
    FLAT_FAULT=$(FLAT_FAULT)
FLAT_FUNC_SDC ?= $(TOP_FUNC_SDC)
FLAT_SHIFT_SDC ?= $(TOP_SHIFT_SDC)
FLAT_PORT_FUNC_SDC ?= constraints/tmx_port.func.sdc
FLAT_PORT_SHIFT_SDC ?= constraints/tmx_port.shift.sdc
FLAT_MODES ?= func shift
flat-timing: flat-top-view
	@status=0; for mode in $(FLAT_MODES); do \
	    sdc=$(FLAT_FUNC_SDC); port_sdc=$(FLAT_PORT_FUNC_SDC); \
	    [ $$mode = shift ] && { sdc=$(FLAT_SHIFT_SDC); port_sdc=$(FLAT_PORT_SHIFT_SDC); }; \
	    $(CHECK_FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=$$sdc FLAT_PORT_SDC=$$port_sdc $(CHECK_PNR) scripts/flat_timing.tcl \
	        > $(CHECKS_BUILD)/flat/timing_$$mode.log 2>&1 || status=1; \
	    grep -E "^(flat |  within|Found)" $(CHECKS_BUILD)/flat/timing_$$mode.log \
	        || { echo "flat $$mode: FAIL no result, see $(CHECKS_BUILD)/flat/timing_$$mode.log"; status=1; }; \
	done; exit $$status

# SCAN SHIFT
# Each level on its own, the top with every partition's netlist behind it.
scan-shift:
	@status=0; \
	python3 scripts/scan_shift.py --top tmx_port --chains 6 --shift-sdc constraints/tmx_port.shift.sdc \
	    --netlist $(CHECK_PORT_NETLIST) $(addprefix --liberty ,$(CHECK_CELL_LIBS)) --out $(CHECKS_BUILD)/scan/tmx_port \
	    || status=1; \
	$(MAKE) --no-print-directory flat-top-view && \
	python3 scripts/scan_shift.py --top tmx_top --chains 27 --shift-sdc $(TOP_SHIFT_SDC) \
	    --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST) $(addprefix --liberty ,$(CHECK_CELL_LIBS)) \
	    --macro-liberty $(TOP_SRAM_LIB) --out $(CHECKS_BUILD)/scan/tmx_top || status=1; \
	exit $$status

# LIBRARY AND AREA TARGETS
check-targets:
	python3 scripts/check_targets.py --port-def "$(CHECK_PORT_DEF)" --port-floorplan-def $(CHECK_PORT_FLOORPLAN_DEF) \
	    --top-def "$(CHECK_TOP_DEF)" $(addprefix --lef ,$(CHECK_LEFS))

# CLOCK TARGETS
# A top without its tree gives no insertion delay to judge. The partitions'
# own trees are still measured from their pins, and the check fails.
CHECK_CLOCK_ENV = $(CHECK_FLAT_ENV) FLAT_SDC=$(TOP_FUNC_SDC) FLAT_SRAM_MASTER=$(TOP_SRAM_MASTER) \
    FLAT_SRAM_OFFSET=$(TOP_SRAM_OFFSET) FLAT_FREEZE_REGISTER='$(TOP_FREEZE_REGISTER)' FLAT_FREEZE_OFFSET=$(TOP_FREEZE_OFFSET)
check-clocks: flat-top-view
	@tree=1; case "$(CHECK_TOP_SIGNED)$(CHECK_TOP_DEF)" in *placed.def) tree=0;; esac; \
	    [ $$tree = 1 ] || echo "check-clocks: FAIL tmx_top has no clock tree in $(CHECK_TOP_DEF), only the partitions' own trees count"; \
	    $(CHECK_CLOCK_ENV) $(CHECK_PNR) scripts/check_clocks.tcl > $(CHECKS_BUILD)/flat/clocks.log 2>&1; \
	    status=$$?; grep "^check-clocks" $(CHECKS_BUILD)/flat/clocks.log \
	    || { echo "check-clocks: FAIL no result, see $(CHECKS_BUILD)/flat/clocks.log"; exit 1; }; \
	    [ $$tree = 1 ] || exit 1; exit $$status

# PORT BUFFERS
# Stands in for the sign-off electrical check on the top's lane, rx clock and
# rx reset ports, which have no cell of the top and are buffered inside the partitions.
check-port-buffers:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/check_port_buffers.py --top-def "$(CHECK_TOP_DEF)" --port-netlist $(CHECK_PORT_NETLIST) \
	    --report $(CHECKS_BUILD)/port_buffers.rpt

# ALL OWN CHECKS
four-state:
	scripts/four_state.sh

own-checks:
	python3 scripts/run_ci.py flat-timing scan-shift check-targets check-clocks check-port-buffers four-state check-floorplan

# BAD INPUTS
# Each case in tests/cases named after one of these checks must make it fail, for its own reason.
CHECK_CASES := $(CHECKS_BUILD)/cases
own_expect_failure = { $(1) > $(CHECK_CASES)/$(2).log 2>&1 && { echo "FAIL $(2): the check passed"; exit 1; }; \
    grep -q -- "$(3)" $(CHECK_CASES)/$(2).log || { echo "FAIL $(2): no '$(3)' in its report"; exit 1; }; \
    grep -m1 -- "$(3)" $(CHECK_CASES)/$(2).log; echo "pass  $(2) fails as it should"; }

test-own-checks:
	@mkdir -p $(CHECK_CASES)
	@python3 tests/cases/scan_shift_se_tied.py < $(CHECK_PORT_NETLIST) > $(CHECK_CASES)/scan_shift_se_tied.v
	@$(call own_expect_failure,python3 scripts/scan_shift.py --top tmx_port --chains 6 \
	    --shift-sdc constraints/tmx_port.shift.sdc --netlist $(CHECK_CASES)/scan_shift_se_tied.v \
	    $(addprefix --liberty ,$(CHECK_CELL_LIBS)) --out $(CHECK_CASES)/scan_shift_se_tied,scan_shift_se_tied,bits wrong)
	@python3 tests/cases/check_targets_wide_channel.py < $(CHECK_TOP_DEF) > $(CHECK_CASES)/check_targets_wide_channel.def
	@$(call own_expect_failure,$(MAKE) --no-print-directory check-targets \
	    CHECK_TOP_DEF=$(CHECK_CASES)/check_targets_wide_channel.def,check_targets_wide_channel,FAIL tmx_top channel from the partitions)
	@$(call own_expect_failure,$(MAKE) --no-print-directory flat-timing \
	    FLAT_MODES=func FLAT_FUNC_SDC=tests/cases/flat_timing_tight_clock.sdc,flat_timing_tight_clock,flat func slow setup: FAIL)
	@$(call own_expect_failure,$(MAKE) --no-print-directory check-clocks \
	    FLAT_FAULT=$(CURDIR)/tests/cases/check_clocks_slow_partition.tcl,check_clocks_slow_partition,FAIL core_clk skew across the hierarchy)
	@python3 tests/cases/port_buffers_rx_nand.py < $(CHECK_PORT_NETLIST) > $(CHECK_CASES)/port_buffers_rx_nand.v
	@$(call own_expect_failure,$(MAKE) --no-print-directory check-port-buffers \
	    CHECK_PORT_NETLIST=$(CHECK_CASES)/port_buffers_rx_nand.v,port_buffers_rx_nand,lane_rx.5.: net reaches 2 cell pins.*NAND2)
	@python3 tests/cases/port_buffers_lane_load.py < $(CHECK_TOP_DEF) > $(CHECK_CASES)/port_buffers_lane_load.def
	@$(call own_expect_failure,$(MAKE) --no-print-directory check-port-buffers \
	    CHECK_TOP_DEF=$(CHECK_CASES)/port_buffers_lane_load.def,port_buffers_lane_load,lane_rx1.7.: net lane_rx1.7. also connects)
	@python3 tests/cases/port_buffers_ahb_logic.py < $(CHECK_TOP_DEF) > $(CHECK_CASES)/port_buffers_ahb_logic.def
	@$(call own_expect_failure,$(MAKE) --no-print-directory check-port-buffers \
	    CHECK_TOP_DEF=$(CHECK_CASES)/port_buffers_ahb_logic.def,port_buffers_ahb_logic,ahb_hwrite: meets logic with no buffer between)
	@$(call own_expect_failure,$(MAKE) --no-print-directory offset-table \
	    TOP_FREEZE_REGISTER=u_freeze.missing_register,offset_table_missing_register,offset-table: FAIL no register)

# OFFSET TABLE
# The scheduled offsets at SS and FF with their hold cost at FF, and each level's
# hold buffers, on the same flat view as check-clocks.
.PHONY: offset-table
offset-table: flat-top-view
	@case "$(CHECK_TOP_SIGNED)$(CHECK_TOP_DEF)" in *placed.def) \
	    echo "offset-table: FAIL tmx_top has no clock tree in $(CHECK_TOP_DEF)"; exit 1;; esac; \
	    $(CHECK_CLOCK_ENV) FLAT_CELL_LEFS="$(TOP_CELL_LEFS)" $(CHECK_PNR) scripts/offset_table.tcl \
	        > $(CHECKS_BUILD)/flat/offset_table.log 2>&1; \
	    status=$$?; grep "^offset-table" $(CHECKS_BUILD)/flat/offset_table.log \
	    || { echo "offset-table: FAIL no result, see $(CHECKS_BUILD)/flat/offset_table.log"; exit 1; }; \
	    [ $$status = 0 ] || grep -q "^offset-table: FAIL" $(CHECKS_BUILD)/flat/offset_table.log \
	    || echo "offset-table: FAIL exit $$status, see $(CHECKS_BUILD)/flat/offset_table.log"; \
	    exit $$status
