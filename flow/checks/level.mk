# PATHS
CHECKS_BUILD := build/checks
CHECK_THREADS := 2
CHECK_PNR = $(ROUTER) -exit -no_init -threads $(CHECK_THREADS)
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# TOP UNDER CHECK
# The top-level checks judge the top that CHECK_TOP names, from its own build and
# sign-off folders, with the one partition below it.
CHECK_TOP ?= tmx_top$(GRADE_SUFFIX)
CHECK_TOP_BUILD ?= build/$(CHECK_TOP)
CHECK_TOP_SIGNOFF ?= $(CHECK_TOP_BUILD)/signoff
CHECK_TOP_CONFIG ?= signoff/$(CHECK_TOP).toml
CHECK_OUT = $(CHECKS_BUILD)/$(CHECK_TOP)

# The ECO's design file names its patched copy of the RTL.
check_design_tmx_top = design.json
check_design_tmx_top_eco1 = $(ECO_DESIGN)
check_design_tmx_top_1200 = $(GRADE_DESIGN)
CHECK_TOP_DESIGN ?= $(check_design_$(CHECK_TOP))

# SOURCES
# A level's netlist, DEF and parasitics are its sign-off output's when that
# output's report judged the level's present layout, compared by content, and
# otherwise the flow's own, and every check prints which it took and why.
# File dates are not used, because a copy or a checkout renews them in any order.
# CHECK_SOURCE=signoff fails a check whose level has no current sign-off output,
# and CHECK_SOURCE=flow takes the flow's files whatever sign-off holds.
CHECK_SOURCE ?= auto
CHECK_PORT_SOURCE ?= $(CHECK_SOURCE)
CHECK_TOP_SOURCE ?= $(CHECK_SOURCE)
check_sources = python3 scripts/check_sources.py --level $(1) --config $(2) --signoff $(3) --layout "$(4)" --source $(5)

PORT_SIGNOFF := build/tmx_port$(GRADE_SUFFIX)/signoff
TOP_SIGNOFF := build/tmx_top$(GRADE_SUFFIX)/signoff
PORT_CONFIG := signoff/tmx_port$(GRADE_SUFFIX).toml
PORT_LAYOUT := build/tmx_port$(GRADE_SUFFIX)/def/6_final.def
PORT_FLOW_RESULTS := build/tmx_port$(GRADE_SUFFIX)/orfs/results/asap7/tmx_port/base
CHECK_PORT_SOURCES = $(call check_sources,tmx_port$(GRADE_SUFFIX),$(PORT_CONFIG),$(PORT_SIGNOFF),$(PORT_LAYOUT),$(CHECK_PORT_SOURCE))

# Each choice is made once a make run, when first needed.
CHECK_PORT_FROM = $(eval CHECK_PORT_FROM := $$(shell $$(CHECK_PORT_SOURCES)))$(CHECK_PORT_FROM)
CHECK_PORT_SIGNED = $(filter-out flow,$(CHECK_PORT_FROM))
CHECK_PORT_NETLIST = $(if $(CHECK_PORT_SIGNED),$(PORT_SIGNOFF)/layout/final.v,$(PORT_FLOW_RESULTS)/6_final.v)
CHECK_PORT_SPEF_SS = $(if $(CHECK_PORT_SIGNED),$(PORT_SIGNOFF)/parasitics/SS.spef,$(PORT_FLOW_RESULTS)/6_final.spef)
CHECK_PORT_SPEF_FF = $(if $(CHECK_PORT_SIGNED),$(PORT_SIGNOFF)/parasitics/FF.spef,$(PORT_FLOW_RESULTS)/6_final.spef)
CHECK_PORT_DEF ?= $(if $(CHECK_PORT_SIGNED),$(PORT_SIGNOFF)/layout/final.def,$(firstword $(wildcard $(PORT_LAYOUT) \
    build/tmx_port$(GRADE_SUFFIX)/def/5_3_fillcell.def build/tmx_port$(GRADE_SUFFIX)/def/4_cts.def \
    build/tmx_port$(GRADE_SUFFIX)/def/3_place.def)))
CHECK_PORT_FLOORPLAN_DEF ?= build/tmx_port$(GRADE_SUFFIX)/def/2_floorplan.def

# The top's stages each keep their DEF, and from the route on an extracted SPEF
# beside it. A DEF given as CHECK_TOP_DEF on the command line stands for the layout.
CHECK_TOP_LAYOUT ?= $(if $(filter command line,$(origin CHECK_TOP_DEF)),$(CHECK_TOP_DEF),$(firstword $(wildcard \
    $(addprefix $(CHECK_TOP_BUILD)/,eco/eco.def route/route.def grt/grt.def cts/cts.def place/placed.def))))
CHECK_TOP_SOURCES = $(call check_sources,$(CHECK_TOP),$(CHECK_TOP_CONFIG),$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_LAYOUT),$(CHECK_TOP_SOURCE))
CHECK_TOP_FROM = $(eval CHECK_TOP_FROM := $$(shell $$(CHECK_TOP_SOURCES)))$(CHECK_TOP_FROM)
CHECK_TOP_SIGNED = $(filter-out flow,$(CHECK_TOP_FROM))
CHECK_TOP_DEF ?= $(if $(CHECK_TOP_SIGNED),$(CHECK_TOP_SIGNOFF)/layout/final.def,$(CHECK_TOP_LAYOUT))
CHECK_TOP_NETLIST = $(if $(CHECK_TOP_SIGNED),$(CHECK_TOP_SIGNOFF)/layout/final.v,$(CHECK_OUT)/flat/tmx_top.v)
CHECK_TOP_SPEF_SS = $(if $(CHECK_TOP_SIGNED),$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef,$(CHECK_OUT)/flat/tmx_top.spef)
CHECK_TOP_SPEF_FF = $(if $(CHECK_TOP_SIGNED),$(CHECK_TOP_SIGNOFF)/parasitics/FF.spef,$(CHECK_OUT)/flat/tmx_top.spef)

# The partition's floorplan check also sees the top under check.
TOP_PLACED_DEF ?= $(CHECK_TOP_DEF)

CHECK_CELL_LIBS = $(filter-out %fakeram_256x128.lib,$(TOP_SLOW_LIBS))
CHECK_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_LEF)

.PHONY: check-sources check-sources-port check-sources-top flat-top-view flat-timing scan-shift scan-shift-port \
    scan-shift-top check-targets check-targets-port check-targets-top check-clocks check-port-buffers four-state \
    check-floorplan-port check-floorplan-top own-checks test-own-checks

# CHOICE OF SOURCES
check-sources: check-sources-port check-sources-top

check-sources-port:
	@$(CHECK_PORT_SOURCES) --explain

check-sources-top:
	@test -d $(CHECK_TOP_BUILD) || { echo "sources $(CHECK_TOP): FAIL no $(CHECK_TOP_BUILD), so this top has no build to judge"; exit 1; }
	@$(CHECK_TOP_SOURCES) --explain

# FLAT VIEW OF THE TOP
# Without a current sign-off output, the top's netlist is written from its DEF,
# with the stage's own SPEF where it has one, else parasitics extracted from
# routed wires or estimated from the placement.
CHECK_VIEW_ENV = TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
    PORT_LEF=$(PORT_LEF) PORT_SLOW_LIB=$(PORT_SLOW_LIB) FLAT_LIBS="$(TOP_SLOW_LIBS)" \
    FLAT_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules FLAT_RC=$(CHECK_PLATFORM)/setRC.tcl
flat-top-view: check-sources
	@mkdir -p $(CHECK_OUT)/flat
	@if [ -n "$(CHECK_TOP_SIGNED)" ]; then \
	    echo "flat view: $(CHECK_TOP) netlist and parasitics of $(CHECK_TOP_SIGNOFF)"; \
	elif [ -z "$(CHECK_TOP_DEF)" ]; then \
	    echo "flat view: FAIL $(CHECK_TOP) has no placed or routed DEF in $(CHECK_TOP_BUILD)"; exit 1; \
	else \
	    $(CHECK_VIEW_ENV) FLAT_DEF=$(CHECK_TOP_DEF) FLAT_SPEF=$(wildcard $(basename $(CHECK_TOP_DEF)).spef) \
	        FLAT_OUT=$(CHECK_OUT)/flat \
	        $(CHECK_PNR) scripts/flat_top_view.tcl > $(CHECK_OUT)/flat/view.log 2>&1 \
	        || { grep -E "ERROR|^Error" $(CHECK_OUT)/flat/view.log | tail -3; \
	             echo "flat view: FAIL no netlist and parasitics from $(CHECK_TOP_DEF)"; exit 1; }; \
	    grep "^flat view" $(CHECK_OUT)/flat/view.log; \
	fi

# FLAT TIMING
# Every script on the flat view prints the files that it read, under its own label.
CHECK_FLAT_ENV = FLAT_SLOW_LIBS="$(TOP_SLOW_LIBS)" FLAT_FAST_LIBS="$(TOP_FAST_LIBS)" FLAT_TOP_NAME=$(CHECK_TOP) \
    FLAT_PORT_NETLIST=$(CHECK_PORT_NETLIST) FLAT_PORT_SPEF_SS=$(CHECK_PORT_SPEF_SS) FLAT_PORT_SPEF_FF=$(CHECK_PORT_SPEF_FF) \
    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF_SS=$(CHECK_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(CHECK_TOP_SPEF_FF) \
    FLAT_PORT_DEF=$(CHECK_PORT_DEF) FLAT_TOP_DEF=$(CHECK_TOP_DEF) FLAT_FAULT=$(FLAT_FAULT)
FLAT_FUNC_SDC ?= $(TOP_FUNC_SDC)
FLAT_SHIFT_SDC ?= $(TOP_SHIFT_SDC)
FLAT_PORT_FUNC_SDC ?= constraints/tmx_port$(GRADE_SUFFIX).func.sdc
FLAT_PORT_SHIFT_SDC ?= constraints/tmx_port$(GRADE_SUFFIX).shift.sdc
FLAT_MODES ?= func shift
flat-timing: flat-top-view
	@status=0; for mode in $(FLAT_MODES); do \
	    sdc=$(FLAT_FUNC_SDC); port_sdc=$(FLAT_PORT_FUNC_SDC); \
	    [ $$mode = shift ] && { sdc=$(FLAT_SHIFT_SDC); port_sdc=$(FLAT_PORT_SHIFT_SDC); }; \
	    $(CHECK_FLAT_ENV) FLAT_CHECK="flat $$mode" FLAT_MODE=$$mode FLAT_SDC=$$sdc FLAT_PORT_SDC=$$port_sdc \
	        $(CHECK_PNR) scripts/flat_timing.tcl > $(CHECK_OUT)/flat/timing_$$mode.log 2>&1 || status=1; \
	    grep -E "^(flat |  within|Found)" $(CHECK_OUT)/flat/timing_$$mode.log \
	        || { echo "flat $$mode: FAIL no result, see $(CHECK_OUT)/flat/timing_$$mode.log"; status=1; }; \
	done; exit $$status

# SCAN SHIFT
# Each level on its own, the top with the partition's netlist behind each copy.
scan-shift:
	@status=0; $(MAKE) --no-print-directory scan-shift-port || status=1; \
	    $(MAKE) --no-print-directory scan-shift-top || status=1; exit $$status

scan-shift-port: check-sources-port
	@python3 scripts/scan_shift.py --top tmx_port --chains 6 --shift-sdc constraints/tmx_port$(GRADE_SUFFIX).shift.sdc \
	    --netlist $(CHECK_PORT_NETLIST) $(addprefix --liberty ,$(CHECK_CELL_LIBS)) --out $(CHECKS_BUILD)/tmx_port/scan

scan-shift-top: flat-top-view
	@python3 scripts/scan_shift.py --top tmx_top --name $(CHECK_TOP) --chains 27 --shift-sdc $(TOP_SHIFT_SDC) \
	    --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST) $(addprefix --liberty ,$(CHECK_CELL_LIBS)) \
	    --macro-liberty $(TOP_SRAM_LIB) --out $(CHECK_OUT)/scan

# LIBRARY AND AREA TARGETS
check-targets: check-sources
	@python3 scripts/check_targets.py --port-def "$(CHECK_PORT_DEF)" --port-floorplan-def $(CHECK_PORT_FLOORPLAN_DEF) \
	    --top $(CHECK_TOP) --top-def "$(CHECK_TOP_DEF)" $(addprefix --lef ,$(CHECK_LEFS))

check-targets-port: check-sources-port
	@python3 scripts/check_targets.py --port-def "$(CHECK_PORT_DEF)" --port-floorplan-def $(CHECK_PORT_FLOORPLAN_DEF) \
	    $(addprefix --lef ,$(CHECK_LEFS))

check-targets-top: check-sources-top
	@python3 scripts/check_targets.py --top $(CHECK_TOP) --top-def "$(CHECK_TOP_DEF)" $(addprefix --lef ,$(CHECK_LEFS))

# CLOCK TARGETS
# A top without its tree gives no insertion delay to judge. The partitions'
# own trees are still measured from their pins, and the check fails.
CHECK_CLOCK_ENV = $(CHECK_FLAT_ENV) FLAT_SDC=$(TOP_FUNC_SDC) FLAT_SRAM_MASTER=$(TOP_SRAM_MASTER) \
    FLAT_SRAM_OFFSET=$(TOP_SRAM_OFFSET) FLAT_FREEZE_REGISTER='$(TOP_FREEZE_REGISTER)' FLAT_FREEZE_OFFSET=$(TOP_FREEZE_OFFSET) \
    FLAT_LATE_REGISTERS='$(TOP_LATE_REGISTERS)' FLAT_LATE_OFFSET=$(TOP_LATE_OFFSET)
check-clocks: flat-top-view
	@tree=1; case "$(CHECK_TOP_SIGNED)$(CHECK_TOP_DEF)" in *placed.def) tree=0;; esac; \
	    [ $$tree = 1 ] || echo "check-clocks: FAIL $(CHECK_TOP) has no clock tree in $(CHECK_TOP_DEF), only the partitions' own trees count"; \
	    $(CHECK_CLOCK_ENV) FLAT_CHECK=check-clocks $(CHECK_PNR) scripts/check_clocks.tcl > $(CHECK_OUT)/flat/clocks.log 2>&1; \
	    status=$$?; grep "^check-clocks" $(CHECK_OUT)/flat/clocks.log \
	    || { echo "check-clocks: FAIL no result, see $(CHECK_OUT)/flat/clocks.log"; exit 1; }; \
	    [ $$tree = 1 ] || exit 1; exit $$status

# PORT BUFFERS
# Stands in for the sign-off electrical check on the top's lane, rx clock and
# rx reset ports, which have no cell of the top and are buffered inside the partitions.
check-port-buffers: check-sources
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/check_port_buffers.py --top $(CHECK_TOP) --top-def "$(CHECK_TOP_DEF)" \
	    --port-netlist $(CHECK_PORT_NETLIST) --report $(CHECK_OUT)/port_buffers.rpt

# FOUR-STATE RUN
four-state:
	@FOUR_STATE_TOP=$(CHECK_TOP) FOUR_STATE_DESIGN=$(CHECK_TOP_DESIGN) FOUR_STATE_OUT=$(CHECK_OUT)/four_state \
	    scripts/four_state.sh $(FOUR_STATE_ARGS)

# FLOORPLAN
# The partition's placement once, and the SRAMs of each top.
check-floorplan-port: $(PORT_PLACED_DEF)
	@python3 scripts/check_floorplan.py --def $(PORT_PLACED_DEF)

check-floorplan-top: check-sources-top
	@python3 scripts/check_floorplan.py --top $(CHECK_TOP) --top-def "$(CHECK_TOP_DEF)"

# ALL OWN CHECKS
# The partition's checks run once, and the top's for each top in OWN_CHECK_TOPS.
# They judge a release, so each level must have a current sign-off output unless
# OWN_CHECK_SOURCE says otherwise (auto while the layouts still move).
OWN_CHECK_TOPS ?= $(if $(GRADE),tmx_top$(GRADE_SUFFIX),tmx_top tmx_top_eco1)
OWN_CHECK_SOURCE ?= signoff
OWN_PORT_CHECKS := scan-shift-port check-targets-port check-floorplan-port
OWN_TOP_CHECKS := flat-timing scan-shift-top check-targets-top check-clocks check-port-buffers four-state check-floorplan-top

own-checks:
	@python3 scripts/run_ci.py $(foreach check,$(OWN_PORT_CHECKS),"$(check) CHECK_SOURCE=$(OWN_CHECK_SOURCE)") \
	    $(foreach top,$(OWN_CHECK_TOPS),$(foreach check,$(OWN_TOP_CHECKS), \
	        "$(check) CHECK_TOP=$(top) CHECK_SOURCE=$(OWN_CHECK_SOURCE)"))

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
	    --shift-sdc constraints/tmx_port$(GRADE_SUFFIX).shift.sdc --netlist $(CHECK_CASES)/scan_shift_se_tied.v \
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
	@$(call own_expect_failure,$(MAKE) --no-print-directory four-state \
	    FOUR_STATE_ARGS=tests/cases/four_state_x_hold_in.args,four_state_x_hold_in,four_state: FAIL)
	@rm -rf $(CHECK_CASES)/sources_moved_sram
	@python3 tests/cases/sources_moved_sram.py $(CHECK_TOP_SIGNOFF)/report.json $(CHECK_TOP_LAYOUT) \
	    $(CHECK_CASES)/sources_moved_sram
	@$(call own_expect_failure,$(MAKE) --no-print-directory check-sources-top CHECK_SOURCE=signoff \
	    CHECK_TOP_CONFIG=$(CHECK_CASES)/sources_moved_sram/none.toml CHECK_TOP_SIGNOFF=$(CHECK_CASES)/sources_moved_sram/signoff \
	    CHECK_TOP_LAYOUT=$(CHECK_CASES)/sources_moved_sram/layout.def,sources_moved_sram,layout.def has changed since)

# OFFSET TABLE
# The scheduled offsets at SS and FF with their hold cost at FF, and each level's
# hold buffers, on the same flat view as check-clocks.
.PHONY: offset-table
offset-table: flat-top-view
	@case "$(CHECK_TOP_SIGNED)$(CHECK_TOP_DEF)" in *placed.def) \
	    echo "offset-table: FAIL $(CHECK_TOP) has no clock tree in $(CHECK_TOP_DEF)"; exit 1;; esac; \
	    $(CHECK_CLOCK_ENV) FLAT_CHECK=offset-table FLAT_CELL_LEFS="$(TOP_CELL_LEFS)" $(CHECK_PNR) scripts/offset_table.tcl \
	        > $(CHECK_OUT)/flat/offset_table.log 2>&1; \
	    status=$$?; grep "^offset-table" $(CHECK_OUT)/flat/offset_table.log \
	    || { echo "offset-table: FAIL no result, see $(CHECK_OUT)/flat/offset_table.log"; exit 1; }; \
	    [ $$status = 0 ] || grep -q "^offset-table: FAIL" $(CHECK_OUT)/flat/offset_table.log \
	    || echo "offset-table: FAIL exit $$status, see $(CHECK_OUT)/flat/offset_table.log"; \
	    exit $$status
