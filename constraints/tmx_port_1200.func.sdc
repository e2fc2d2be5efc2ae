# Times in ps, loads in fF.

# CLOCKS
create_clock -name core_clk -period 832 [get_ports core_clk]
create_clock -name rx_clk -period 832 [get_ports rx_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk}]

# MODE
# Functional mode: the rx clock mux selects rx_clk, the reset synchronizers are not bypassed and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, which also leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rx_edge [at_mean_arrival rx_clk]

# SERDES LANES
# The lanes run straight from the top's south pins to ours, so the lane budget of the requirements applies unchanged.
set_input_delay {*}$rx_edge -max 355 [get_ports lane_rx*]
set_input_delay {*}$rx_edge -min 0 [get_ports lane_rx*]
set_output_delay {*}$core_edge -max 355 [get_ports lane_tx*]
set_output_delay {*}$core_edge -min 0 [get_ports lane_tx*]

# NET BUS AND NET OUT
# net_bus leaves the top's pin register beside the north pins: clock to output about 100 ps at SS and up to
# 340 um of repeated wire to the farthest partition, which measured 392 ps on release 1.3's top.
set_input_delay {*}$core_edge -max 400 [get_ports net_bus*]
set_input_delay {*}$core_edge -min 0 [get_ports net_bus*]
# net_out goes back to the top's pin register at the north edge: about 200 um of wire 180 ps, setup 30 ps.
set_output_delay {*}$core_edge -max 380 [get_ports net_out*]
set_output_delay {*}$core_edge -min 0 [get_ports net_out*]

# SCHEDULE AND HISTORY SRAMS
# Read data: 218 ps access with 10% for the typical-only SRAM view (240 ps), then up to 84 um up the macro and
# the 12 um channel (86 ps). The SRAMs are clocked 60 ps early, which the earliest arrival counts and the
# latest leaves as margin.
set_input_delay {*}$core_edge -max 330 [get_ports {sched_word* hist_rdata*}]
set_input_delay {*}$core_edge -min 130 [get_ports {sched_word* hist_rdata*}]
# sched_valid comes from a top register near the row's center, up to about 250 um away, 396 ps on release 1.3's top.
set_input_delay {*}$core_edge -max 400 [get_ports sched_valid]
set_input_delay {*}$core_edge -min 0 [get_ports sched_valid]
# Address, enables and write data: at most 57 um of wire to the SRAM pins (51 ps), SRAM setup with 10% (55 ps),
# and the SRAM's 60 ps early clock.
set_output_delay {*}$core_edge -max 200 [get_ports {hist_addr* hist_ce hist_we hist_wdata*}]
set_output_delay {*}$core_edge -min 0 [get_ports {hist_addr* hist_ce hist_we hist_wdata*}]

# FREEZE, CONFIGURATION AND STATUS
# frz_req runs up to about 240 um around the keep-out (216 ps) into an OR of 11 causes (40 ps) and the freeze
# register's setup (30 ps), less that register's 60 ps late clock. Status, configuration and the synchronized
# core reset go to and from tmx_regs near the row's center.
set_output_delay {*}$core_edge -max 380 [get_ports {frz_req* sts_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {frz_req* sts_*}]
set_input_delay {*}$core_edge -max 400 [get_ports {cfg_* core_rst_n}]
set_input_delay {*}$core_edge -min 0 [get_ports {cfg_* core_rst_n}]

# SCAN PORTS
# The chains are stitched after placement. Functional mode still times SI and the chain ends, on each chain's clock.
# The chains idle in this mode, so an input gets 300 ps, which leaves room for the hold cells that shift mode
# puts ahead of the first flop of each chain.
set_input_delay {*}$core_edge -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$rx_edge -max 300 [get_ports {scan_in[4] scan_in[5]}]
set_input_delay {*}$rx_edge -min 0 [get_ports {scan_in[4] scan_in[5]}]
set_output_delay {*}$core_edge -max 380 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$rx_edge -max 380 [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$rx_edge -min 0 [get_ports {scan_out[4] scan_out[5]}]

# CROSSINGS
# Elastic buffer: Gray pointers through two-flop synchronizers and FIFO words read two edges after their pointer.
# Bound each path to one period so that pointer bits stay within one edge of each other; hold has no meaning here.
set_max_delay 832 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Read pointer, relock request and the registered core reset going back into the rx domain, bounded the same way.
set_max_delay 832 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ASYNCHRONOUS RESETS
# rx_rst_n is asserted at any time and released into its reset synchronizer; bound the wire to one period.
set_max_delay 832 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
