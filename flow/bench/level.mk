# PAIR BENCH
# Two tmx_top blocks linked port to port, with the chip's hold network between them, run once
# for each one-way link latency. It stays out of CI.
PAIR_BUILD := build/bench_pair
PAIR_LATENCIES := 24 12
PAIR_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
PAIR_BENCH_FILES := tb/fakeram_256x128.sv tb/tmx_tb_pkg.sv tb/tmx_pair_tb.sv
PAIR_PLUSARGS ?=

.PHONY: bench-pair

bench-pair:
	@mkdir -p $(PAIR_BUILD)
	@for file in $(PAIR_CELLS) $(PAIR_BENCH_FILES); do \
	    [ -f $$file ] || { echo "bench-pair: FAIL missing $$file"; exit 1; }; \
	done
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(PAIR_BUILD)/files.f
	@printf '%s\n' $(PAIR_BENCH_FILES) >> $(PAIR_BUILD)/files.f
	@status=0; \
	for latency in $(PAIR_LATENCIES); do \
	    log=$(PAIR_BUILD)/pair_L$$latency.log; \
	    start=$$(date +%s); \
	    $(call SIM_RUN,$(PAIR_BUILD)/files.f,tmx_pair_tb,$(PAIR_CELLS),+link_latency=$$latency $(PAIR_PLUSARGS)) > $$log 2>&1; \
	    code=$$?; \
	    grep -E "^FIGURE|^BENCH (PASS|FAIL)" $$log; \
	    if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "bench-pair: PASS L=$$latency in $$(( $$(date +%s) - start )) s, log $$log"; \
	    else \
	        echo "bench-pair: FAIL L=$$latency (exit $$code) in $$(( $$(date +%s) - start )) s, log $$log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ECO 1 HAZARD
# The pair bench with queue_limit left at its reset value in both blocks, at both latencies.
# The frozen RTL resets it to 34 and must overflow a receive payload buffer; the patched
# copy resets it to 29 and must pass.
HAZARD_BUILD := build/eco1_hazard
HAZARD_PLUSARGS := +queue_limit=reset
HAZARD_OVERFLOW := ^BENCH FAIL .*receive payload buffer of block [AB] port [0-3] needs
DESIGN_FILES = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))'

.PHONY: eco1-hazard

eco1-hazard: eco1-sources
	@mkdir -p $(HAZARD_BUILD)
	@$(DESIGN_FILES) design.json > $(HAZARD_BUILD)/frozen.f
	@printf '%s\n' $(PAIR_BENCH_FILES) >> $(HAZARD_BUILD)/frozen.f
	@$(DESIGN_FILES) $(ECO_DESIGN) > $(HAZARD_BUILD)/patched.f
	@printf '%s\n' $(addprefix $(ECO_SRC)/,$(PAIR_BENCH_FILES)) >> $(HAZARD_BUILD)/patched.f
	@status=0; \
	for latency in $(PAIR_LATENCIES); do \
	    log=$(HAZARD_BUILD)/frozen_L$$latency.log; \
	    start=$$(date +%s); \
	    $(call SIM_RUN,$(HAZARD_BUILD)/frozen.f,tmx_pair_tb,$(PAIR_CELLS),+link_latency=$$latency $(HAZARD_PLUSARGS)) > $$log 2>&1; \
	    code=$$?; \
	    grep -E "^receive payload buffer|^lead of A|^BENCH (PASS|FAIL)" $$log; \
	    if [ $$code -ne 0 ] && grep -q "$(HAZARD_OVERFLOW)" $$log; then \
	        echo "eco1-hazard: frozen RTL overflows at L=$$latency as it must (exit $$code) in $$(( $$(date +%s) - start )) s, log $$log"; \
	    else \
	        echo "eco1-hazard: FAIL frozen RTL did not overflow at L=$$latency (exit $$code), log $$log"; \
	        status=1; \
	    fi; \
	    log=$(HAZARD_BUILD)/patched_L$$latency.log; \
	    start=$$(date +%s); \
	    $(call SIM_RUN,$(HAZARD_BUILD)/patched.f,tmx_pair_tb,$(PAIR_CELLS),+link_latency=$$latency $(HAZARD_PLUSARGS)) > $$log 2>&1; \
	    code=$$?; \
	    grep -E "^receive payload buffer|^lead of A|^BENCH (PASS|FAIL)" $$log; \
	    if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "eco1-hazard: patched copy passes at L=$$latency in $$(( $$(date +%s) - start )) s, log $$log"; \
	    else \
	        echo "eco1-hazard: FAIL patched copy at L=$$latency (exit $$code), log $$log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
