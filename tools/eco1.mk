# SYNTHESIS OF THE ECO'S PATCHED COPY
# The same script and settings as the frozen top, on the patched RTL.
ECO_NETLIST = $(ECO_BUILD)/synth/tmx_top.v

$(ECO_NETLIST): $(call stamp,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth_top.tcl flow/tmx_top/config.mk)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/files.txt
	TOP_LIBS="$(TOP_SLOW_LIBS)" THREADS=$(TOP_THREADS) \
	    $(SYNTHESIS) tools/synth_top.tcl $@ $(TOP_FUNC_SDC) $(@D)/files.txt $(@D)/reports > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
