# The committed constraints with half a period of setup uncertainty on core_clk, which no path can meet.
source constraints/tmx_top.func.sdc
set_clock_uncertainty -setup 450 [get_clocks core_clk]
