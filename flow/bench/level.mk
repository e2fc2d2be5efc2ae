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
