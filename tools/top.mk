# SYNTHESIS AND LAYOUT TOOLS OF THE TOP
TOP_LAYOUT = $(ROUTER) -threads $(TOP_THREADS) -no_splash -no_init -exit

# The router's own tree options: no copies of the scan clock muxes, which
# would split the root, and a bound on skew, which it would otherwise spend
# on timing.
TOP_CTS_TOOL_ARGS = -no_gate_clones -max_skew 25

$(TOP_BUILD)/synth/tmx_top.v: $(call stamp,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth_top.tcl flow/tmx_top/config.mk)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(@D)/files.txt
	TOP_LIBS="$(TOP_SLOW_LIBS)" THREADS=$(TOP_THREADS) \
	    $(SYNTHESIS) tools/synth_top.tcl $@ $(TOP_FUNC_SDC) $(@D)/files.txt $(@D)/reports > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
