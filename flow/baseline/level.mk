# SPEED GRADE BASELINE
# The partition and the ECO's top of a build, timed at another core period before
# any change: each level alone and flat, both modes, setup at SS and hold at SS and
# FF, with a table for each class of paths. BASELINE_FROM names the build folder;
# BASELINE_PERIOD=888 times the same at the released clocks.
BASELINE_FROM ?= build
BASELINE_PERIOD ?= 832
BASELINE_TOP ?= tmx_top_eco1
baseline_uncertainty_832 = 25
baseline_uncertainty_888 = 27
BASELINE_SETUP_UNCERTAINTY ?= $(baseline_uncertainty_$(BASELINE_PERIOD))
BASELINE_OUT ?= build/baseline_1200$(if $(filter 832,$(BASELINE_PERIOD)),,/period_$(BASELINE_PERIOD))
BASELINE_THREADS := 4
BASELINE_PNR = $(ROUTER) -exit -no_init -threads $(BASELINE_THREADS)

# INPUTS
BASELINE_PORT_SIGNOFF = $(BASELINE_FROM)/tmx_port/signoff
BASELINE_TOP_SIGNOFF = $(BASELINE_FROM)/$(BASELINE_TOP)/signoff
BASELINE_PORT_NETLIST = $(BASELINE_PORT_SIGNOFF)/layout/final.v
BASELINE_PORT_DEF = $(BASELINE_PORT_SIGNOFF)/layout/final.def
BASELINE_PORT_SPEF_SS = $(BASELINE_PORT_SIGNOFF)/parasitics/SS.spef
BASELINE_PORT_SPEF_FF = $(BASELINE_PORT_SIGNOFF)/parasitics/FF.spef
BASELINE_TOP_NETLIST = $(BASELINE_TOP_SIGNOFF)/layout/final.v
BASELINE_TOP_DEF = $(BASELINE_TOP_SIGNOFF)/layout/final.def
BASELINE_TOP_SPEF_SS = $(BASELINE_TOP_SIGNOFF)/parasitics/SS.spef
BASELINE_TOP_SPEF_FF = $(BASELINE_TOP_SIGNOFF)/parasitics/FF.spef
BASELINE_PORT_SLOW_LIB = $(BASELINE_FROM)/tmx_port/views/tmx_port_slow.lib
BASELINE_PORT_FAST_LIB = $(BASELINE_FROM)/tmx_port/views/tmx_port_fast.lib
BASELINE_RELEASED_SDC = constraints/tmx_port.func.sdc constraints/tmx_port.shift.sdc \
    constraints/tmx_top.func.sdc constraints/tmx_top.shift.sdc
BASELINE_INPUTS = $(BASELINE_PORT_NETLIST) $(BASELINE_PORT_DEF) $(BASELINE_PORT_SPEF_SS) $(BASELINE_PORT_SPEF_FF) \
    $(BASELINE_TOP_NETLIST) $(BASELINE_TOP_DEF) $(BASELINE_TOP_SPEF_SS) $(BASELINE_TOP_SPEF_FF) \
    $(BASELINE_PORT_SLOW_LIB) $(BASELINE_PORT_FAST_LIB) $(BASELINE_RELEASED_SDC) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)

BASELINE_RUNS := port_func port_shift top_func top_shift flat_func flat_shift

.PHONY: baseline-1200 $(addprefix baseline-run-,$(BASELINE_RUNS))

# The runs go two at a time, each on its pinned thread count.
baseline-1200:
	@test -n "$(BASELINE_SETUP_UNCERTAINTY)" || { echo "baseline: FAIL no setup uncertainty for $(BASELINE_PERIOD) ps"; exit 1; }
	@status=0; for file in $(BASELINE_INPUTS); do \
	    if [ -f $$file ]; then echo "baseline: input $$file"; else echo "baseline: FAIL no $$file"; status=1; fi; \
	done; exit $$status
	@rm -rf $(BASELINE_OUT)/sdc $(BASELINE_OUT)/paths $(BASELINE_OUT)/*.tsv $(BASELINE_OUT)/*.txt $(BASELINE_OUT)/*.log
	@mkdir -p $(BASELINE_OUT)/paths
	@python3 scripts/baseline_sdc.py --period $(BASELINE_PERIOD) --setup-uncertainty $(BASELINE_SETUP_UNCERTAINTY) \
	    --out $(BASELINE_OUT)/sdc $(BASELINE_RELEASED_SDC)
	@start=$$(date +%s); status=0; \
	    $(MAKE) --no-print-directory -j 2 $(addprefix baseline-run-,$(BASELINE_RUNS)) || status=1; \
	    echo "baseline: runs took $$(( $$(date +%s) - start )) s"; \
	    python3 scripts/baseline_summary.py --out $(BASELINE_OUT) --period $(BASELINE_PERIOD) \
	        --uncertainty $(BASELINE_SETUP_UNCERTAINTY) --from $(BASELINE_FROM) --runs $(BASELINE_RUNS) || status=1; \
	    exit $$status

baseline_level = $(word 1,$(subst _, ,$*))
baseline_mode = $(word 2,$(subst _, ,$*))
baseline_env_port = BASELINE_NETLIST=$(BASELINE_PORT_NETLIST) BASELINE_SPEF_SS=$(BASELINE_PORT_SPEF_SS) \
    BASELINE_SPEF_FF=$(BASELINE_PORT_SPEF_FF) BASELINE_SDC=$(BASELINE_OUT)/sdc/tmx_port.$(baseline_mode).sdc \
    BASELINE_SLOW_LIBS="$(TOP_SLOW_LIBS)" BASELINE_FAST_LIBS="$(TOP_FAST_LIBS)"
baseline_env_top = BASELINE_NETLIST=$(BASELINE_TOP_NETLIST) BASELINE_SPEF_SS=$(BASELINE_TOP_SPEF_SS) \
    BASELINE_SPEF_FF=$(BASELINE_TOP_SPEF_FF) BASELINE_SDC=$(BASELINE_OUT)/sdc/tmx_top.$(baseline_mode).sdc \
    BASELINE_SLOW_LIBS="$(TOP_SLOW_LIBS) $(BASELINE_PORT_SLOW_LIB)" BASELINE_FAST_LIBS="$(TOP_FAST_LIBS) $(BASELINE_PORT_FAST_LIB)"
baseline_env_flat = FLAT_SLOW_LIBS="$(TOP_SLOW_LIBS)" FLAT_FAST_LIBS="$(TOP_FAST_LIBS)" FLAT_TOP_NAME=$(BASELINE_TOP) \
    FLAT_PORT_NETLIST=$(BASELINE_PORT_NETLIST) FLAT_PORT_SPEF_SS=$(BASELINE_PORT_SPEF_SS) \
    FLAT_PORT_SPEF_FF=$(BASELINE_PORT_SPEF_FF) FLAT_TOP_NETLIST=$(BASELINE_TOP_NETLIST) \
    FLAT_TOP_SPEF_SS=$(BASELINE_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(BASELINE_TOP_SPEF_FF) FLAT_PORT_DEF=$(BASELINE_PORT_DEF) \
    FLAT_TOP_DEF=$(BASELINE_TOP_DEF) FLAT_FAULT= FLAT_CHECK="flat $(baseline_mode)" FLAT_MODE=$(baseline_mode) \
    FLAT_SDC=$(BASELINE_OUT)/sdc/tmx_top.$(baseline_mode).sdc FLAT_PORT_SDC=$(BASELINE_OUT)/sdc/tmx_port.$(baseline_mode).sdc

$(addprefix baseline-run-,$(BASELINE_RUNS)): baseline-run-%:
	@start=$$(date +%s); \
	    $(baseline_env_$(baseline_level)) BASELINE_LEVEL=$(baseline_level) BASELINE_MODE=$(baseline_mode) \
	    BASELINE_OUT=$(BASELINE_OUT) $(BASELINE_PNR) scripts/baseline_timing.tcl > $(BASELINE_OUT)/$*.log 2>&1; \
	    status=$$?; echo "baseline $*: $$(( $$(date +%s) - start )) s, exit $$status"; \
	    grep -E "^(baseline $(baseline_level) $(baseline_mode)|flat $(baseline_mode))[ :]" $(BASELINE_OUT)/$*.log | grep -v ": read "; \
	    grep -q "^baseline $(baseline_level) $(baseline_mode): done" $(BASELINE_OUT)/$*.log \
	        || { echo "baseline $*: FAIL no result, see $(BASELINE_OUT)/$*.log"; exit 1; }; \
	    exit $$status
