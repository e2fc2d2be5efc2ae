# Times in ps, loads in fF.

# CLOCKS
# In shift mode the top drives core_clk from its scan clock mux, so one clock enters on both ports.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: the rx clock mux selects scan_clk and the reset synchronizers pass the raw resets.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# SCAN PORTS
# The tester budget is 40% of the scan period at each side.
set_input_delay {*}$scan_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# OTHER PORTS
# Every other pin is held by the tester or by top registers that shift on the same clock.
set_input_delay {*}$scan_edge -max 4000 [get_ports {lane_rx* net_bus* sched_* hist_rdata* cfg_* core_rst_n rx_rst_n}]
set_input_delay {*}$scan_edge -min 0 [get_ports {lane_rx* net_bus* sched_* hist_rdata* cfg_* core_rst_n rx_rst_n}]
set_output_delay {*}$scan_edge -max 4000 [get_ports {lane_tx* net_out* hist_addr* hist_ce hist_we hist_wdata* frz_req* sts_*}]
set_output_delay {*}$scan_edge -min 0 [get_ports {lane_tx* net_out* hist_addr* hist_ce hist_we hist_wdata* frz_req* sts_*}]
