# SPEED GRADES
# Each grade is the released block at a faster clock, built beside it: make GRADE=1200 TARGET runs
# a released target on the grade's constraints, design files, settings and build folders.
grade_period_1200 := 0.832

.PHONY: grade-sources signoff-1200 signoff-grade handoff-1200 ci-function-1200 hazard-1200 hazard-grade

# PATCHED COPIES
# The grade's top has the function of the ECO's top, so ECO 1's patches are applied to its copy of rtl/ and
# tb/, and its design file names that copy and the grade's clocks.
ifneq ($(GRADE),)
GRADE_PATCHES := $(sort $(wildcard eco/*.patch))

$(GRADE_DESIGN): $(call stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/vectors/*) design.json \
        $(GRADE_PATCHES) flow/grade/design.py)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 flow/grade/design.py design.json $(GRADE_SRC) --period $(grade_period_$(GRADE)) \
	    --sdc constraints/tmx_top$(GRADE_SUFFIX).func.sdc > $@.part && mv $@.part $@
endif

grade-sources: $(GRADE_DESIGN)

# WHOLE SIGN-OFF OF THE 1.2 GHZ GRADE
# The grade's frozen tables compare it with the released partition and ECO top, so those layouts
# are built first when missing. The partition's timing views for the grade's top come from its own
# sign-off's parasitics of each corner. As with make signoff, a level whose sign-off fails does not
# stop the rest, and the last step fails unless each report reads PASS or OPEN and every own check
# of the grade's top passes.
signoff-1200:
	test -f build/tmx_port/def/6_final.def || $(MAKE) --no-print-directory -j1 port-layout
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory GRADE=1200 signoff-grade

signoff-grade:
	$(MAKE) --no-print-directory -j1 port-layout
	rm -f $(PORT_SIGNOFF)/report.json
	-signoff run $(PORT_CONFIG) --record --out $(PORT_SIGNOFF) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory port-views PORT_VIEWS_PARASITICS=$(PORT_SIGNOFF)/parasitics
	$(MAKE) --no-print-directory gds-top
	rm -f $(TOP_SIGNOFF)/report.json
	-signoff run $(TOP_CONFIG) --record --out $(TOP_SIGNOFF) -j $(SIGNOFF_JOBS)
	@status=0; $(MAKE) --no-print-directory own-checks || { echo "own checks: FAIL"; status=1; }; \
	for report in $(PORT_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json; do \
	    verdict=$$($(call signoff_verdict,$$report)); \
	    echo "$$report: $$verdict"; \
	    case "$$verdict" in PASS|OPEN) ;; *) status=1;; esac; \
	done; exit $$status

# HAND-OFF
handoff-1200:
	$(MAKE) --no-print-directory GRADE=1200 handoff HANDOFF_TOP=tmx_top_1200 HANDOFF_DIR=build/handoff_1200 \
	    HANDOFF_TOP_ORIGIN="the 1.2 GHz grade, the function of tmx_top_eco1 with core_clk and rx_clk at 832 ps"

# CI
ci-function-1200:
	$(MAKE) --no-print-directory GRADE=1200 grade-sources
	signoff run signoff/tmx_top_1200.toml --only lock,design,bench --out build/ci/function_1200

# LINK LATENCY AT THE GRADE'S CLOCK
# The queue and receive buffer are sized in cycles, so the two-block bench runs at the grade's
# period, on its patched copy, with queue_limit left at its reset value, at both latencies.
hazard-1200:
	$(MAKE) --no-print-directory GRADE=1200 grade-sources
	$(MAKE) --no-print-directory GRADE=1200 hazard-grade

hazard-grade:
	@mkdir -p $(TOP_BUILD)/hazard
	@$(DESIGN_FILES) $(GRADE_DESIGN) > $(TOP_BUILD)/hazard/files.f
	@printf '%s\n' $(addprefix $(GRADE_SRC)/,$(PAIR_BENCH_FILES)) >> $(TOP_BUILD)/hazard/files.f
	@status=0; \
	for latency in $(PAIR_LATENCIES); do \
	    log=$(TOP_BUILD)/hazard/L$$latency.log; \
	    start=$$(date +%s); \
	    $(call SIM_RUN,$(TOP_BUILD)/hazard/files.f,tmx_pair_tb,$(PAIR_CELLS),+link_latency=$$latency \
	        +period_ns=$(grade_period_$(GRADE)) $(HAZARD_PLUSARGS)) > $$log 2>&1; \
	    code=$$?; \
	    grep -E "^receive payload buffer|^lead of A|^BENCH (PASS|FAIL)" $$log; \
	    if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "hazard-$(GRADE): passes at L=$$latency, $(grade_period_$(GRADE)) ns, in $$(( $$(date +%s) - start )) s, log $$log"; \
	    else \
	        echo "hazard-$(GRADE): FAIL at L=$$latency (exit $$code), log $$log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
