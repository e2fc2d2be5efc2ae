.PHONY: views-top signoff handoff drc-seeds release-check

# VIEWS OF THE TOP
# Written from the final layout under TOP_VIEWS_FROM, which can name a copy of the top's build folder.
TOP_VIEWS_FROM ?= $(TOP_BUILD)
TOP_VIEWS_DIR ?= $(TOP_VIEWS_FROM)/views
PORT_TYPICAL_LIB = $(PORT_VIEWS)/tmx_port_typical.lib

TOP_VIEW_LIBS_slow = $(TOP_SLOW_LIBS) $(PORT_SLOW_LIB)
TOP_VIEW_LIBS_typical = $(filter-out %FAKE.lib,$(call top_libs,TT)) $(TOP_SRAM_LIB) $(PORT_TYPICAL_LIB)
TOP_VIEW_LIBS_fast = $(TOP_FAST_LIBS) $(PORT_FAST_LIB)

# Parasitics of the final layout's own extraction, or with TOP_VIEWS_PARASITICS the SS, TT and FF
# SPEFs of a folder, such as a sign-off output's. Each view's log opens with the SPEF that it read.
TOP_VIEWS_PARASITICS ?=
top_view_extraction_slow = SS
top_view_extraction_typical = TT
top_view_extraction_fast = FF
top_view_spef = $(if $(TOP_VIEWS_PARASITICS),$(TOP_VIEWS_PARASITICS)/$(top_view_extraction_$(1)).spef,$(TOP_VIEWS_FROM)/eco/eco.spef)

# The driving cells come out of the constraints, because write_timing_model would add their delay to every arc.
top_view = echo "views $(1): parasitics $(abspath $(call top_view_spef,$(1)))" > $(TOP_VIEWS_DIR)/$(1).log; \
    VIEW_CORNER=$(1) VIEW_LIBS="$(TOP_VIEW_LIBS_$(1))" \
    VIEW_DB=$(TOP_VIEWS_FROM)/eco/eco.odb VIEW_SPEF=$(call top_view_spef,$(1)) \
    VIEW_SDC=$(TOP_VIEWS_DIR)/func_views.sdc VIEW_DIR=$(TOP_VIEWS_DIR) \
    $(TOP_LAYOUT) flow/tmx_top/views.tcl >> $(TOP_VIEWS_DIR)/$(1).log 2>&1 \
    || { tail -20 $(TOP_VIEWS_DIR)/$(1).log; exit 1; }

views-top:
	@mkdir -p $(TOP_VIEWS_DIR)
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(TOP_VIEWS_DIR)/func_views.sdc
	$(call top_view,slow)
	$(call top_view,typical)
	$(call top_view,fast)
	cp $(TOP_VIEWS_FROM)/final/tmx_top.gds $(TOP_VIEWS_DIR)/tmx_top.gds

# WHOLE SIGN-OFF OF BOTH LEVELS AND THE ECO
# The ECO's top is built from the frozen top's routed database, so it comes last.
# A level whose sign-off fails does not stop the rest, so its exit status is ignored here
# and the last step fails the target unless each level's report reads PASS or OPEN and
# every own check passes; the own checks run whatever the verdicts.
# Each report is removed before its run, so that a run that writes none can't pass on an old one.
# The partition's stages are prerequisites of port-layout in order, so they run one at a time.
SIGNOFF_JOBS := 8
signoff_verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1) 2>/dev/null || echo "no report"

signoff:
	$(MAKE) --no-print-directory -j1 port-layout
	rm -f $(PORT_SIGNOFF)/report.json
	-signoff run signoff/tmx_port.toml --record --out $(PORT_SIGNOFF) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory views-top
	rm -f $(TOP_SIGNOFF)/report.json
	-signoff run signoff/tmx_top.toml --record --out $(TOP_SIGNOFF) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eco1-gds
	rm -f $(ECO_SIGNOFF)/report.json
	-signoff run signoff/tmx_top_eco1.toml --record --out $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS)
	@status=0; $(MAKE) --no-print-directory own-checks || { echo "own checks: FAIL"; status=1; }; \
	for report in $(PORT_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json $(ECO_SIGNOFF)/report.json; do \
	    verdict=$$($(call signoff_verdict,$$report)); \
	    echo "$$report: $$verdict"; \
	    case "$$verdict" in PASS|OPEN) ;; *) status=1;; esac; \
	done; exit $$status

# HANDOFF
# The partition and the top named by HANDOFF_TOP, with their layouts, views, netlists, parasitics,
# constraints and the top's offset table, copied into HANDOFF_DIR with a manifest. The top's views
# are written again from its final layout into the handoff's own folder, so that its build is only
# read; the partition's are copied from the top's [[macro]] entry. The top's views and its offset
# table take the sign-off's parasitics, the ones handed off, rather than the layout's own
# extraction, which puts the core_clk tree about 5 ps earlier.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 4
HANDOFF_TOP ?= tmx_top_eco1
HANDOFF_TOP_BUILD = build/$(HANDOFF_TOP)
HANDOFF_TOP_ORIGIN ?= built from the routed tmx_top by functional ECO 1, in which queue_limit resets to 29
HANDOFF_PORT_CONFIG = signoff/tmx_port$(GRADE_SUFFIX).toml
HANDOFF_TOP_CONFIG = signoff/$(HANDOFF_TOP).toml
HANDOFF_PORT_SIGNOFF = $(PORT_SIGNOFF)
HANDOFF_TOP_SIGNOFF = $(HANDOFF_TOP_BUILD)/signoff
HANDOFF_TOP_VIEWS := $(HANDOFF_DIR)/views/$(HANDOFF_TOP)
HANDOFF_OFFSET_TABLE := $(HANDOFF_DIR)/offset_table/$(HANDOFF_TOP).txt
HANDOFF = $(PYTHON_EXE) flow/release/handoff.py --out $(HANDOFF_DIR) \
    --level tmx_port$(GRADE_SUFFIX) $(HANDOFF_PORT_CONFIG) $(HANDOFF_PORT_SIGNOFF) \
    --level $(HANDOFF_TOP) $(HANDOFF_TOP_CONFIG) $(HANDOFF_TOP_SIGNOFF) \
    --describe $(HANDOFF_TOP) "$(HANDOFF_TOP_ORIGIN)"

handoff:
	rm -rf $(HANDOFF_DIR)
	$(HANDOFF) --inputs-only
	$(MAKE) --no-print-directory views-top TOP_VIEWS_FROM=$(HANDOFF_TOP_BUILD) TOP_VIEWS_DIR=$(HANDOFF_TOP_VIEWS) \
	    TOP_VIEWS_PARASITICS=$(HANDOFF_TOP_SIGNOFF)/parasitics TOP_THREADS=$(HANDOFF_THREADS)
	@mkdir -p $(dir $(HANDOFF_OFFSET_TABLE))
	$(MAKE) --no-print-directory offset-table CHECK_TOP=$(HANDOFF_TOP) CHECK_TOP_BUILD=$(HANDOFF_TOP_BUILD) \
	    CHECK_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) CHECK_SOURCE=signoff CHECK_THREADS=$(HANDOFF_THREADS) \
	    > $(HANDOFF_OFFSET_TABLE) 2>&1 || { cat $(HANDOFF_OFFSET_TABLE); exit 1; }
	$(HANDOFF) --views $(HANDOFF_TOP) $(HANDOFF_TOP_VIEWS) --layout $(HANDOFF_TOP) $(HANDOFF_TOP_BUILD)/eco/eco.def \
	    --offset-table $(HANDOFF_TOP) $(HANDOFF_OFFSET_TABLE)

# DRC OVER FURTHER SEEDS
# The deck runs on a sample of each die's windows; each seed draws another sample.
# The seeds of a level run side by side, DRC_JOBS threads each, and each run's log
# stays beside its folder, which sign-off empties.
RELEASE_LEVELS := tmx_port tmx_top tmx_top_eco1
DRC_LEVELS := tmx_top_eco1
DRC_SEEDS := 1 2 3 4
DRC_JOBS := 3
DRC_SEEDS_DIR := build/drc_seeds

drc-seeds:
	@status=0; for level in $(DRC_LEVELS); do \
	    for seed in $(DRC_SEEDS); do \
	        out=$(DRC_SEEDS_DIR)/$$level/seed$$seed; mkdir -p $$out; rm -f $$out/report.json; \
	        echo "signoff run signoff/$$level.toml --only drc --seed $$seed --out $$out -j $(DRC_JOBS)"; \
	        signoff run signoff/$$level.toml --only drc --seed $$seed --out $$out -j $(DRC_JOBS) > $$out.log 2>&1 & \
	    done; \
	    wait; \
	done; \
	python3 flow/release/summary.py drc $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS), \
	    $(DRC_SEEDS_DIR)/$(level)/seed$(seed)/report.json)) || status=1; \
	exit $$status

# RELEASE BARS
RELEASE_DIR := build/release

release-check:
	@status=0; for level in $(RELEASE_LEVELS); do \
	    out=$(RELEASE_DIR)/$$level; mkdir -p $$out; rm -f $$out/report.json; \
	    echo "signoff run signoff/$$level.toml --release --out $$out -j $(SIGNOFF_JOBS)"; \
	    signoff run signoff/$$level.toml --release --out $$out -j $(SIGNOFF_JOBS) \
	        > $$out.log 2>&1 || { echo "$$out: exit $$?, see $$out.log"; status=1; }; \
	done; \
	python3 flow/release/summary.py release $(foreach level,$(RELEASE_LEVELS),$(RELEASE_DIR)/$(level)/report.json) \
	    || status=1; \
	exit $$status
