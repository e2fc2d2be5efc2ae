# CLOCKS
# Each partition's own mux passes scan_clk to its rx domain, but its timing view
# clocks that domain at its rx_clk pin. The rx clock ports therefore carry the
# scan clock's waveform here, so that the partitions' rx registers shift on it.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Every clock mux passes scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delay carries 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports hold_out]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$scan -max 4000 [get_ports {scan_in*}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in*}]
set_output_delay {*}$scan -max 4000 [get_ports {scan_out*}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out*}]

# FUNCTIONAL PORTS
# Registers on scan_clk still drive the functional outputs while the chains
# shift, and the inputs still reach the partitions, so both are timed with the
# scan ports' budget rather than left open.
set functional_inputs [get_ports {lane_rx* net_bus* hold_in ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set functional_outputs [get_ports {lane_tx* net_slot* net_out* hold_out ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# RESET INPUTS
# The reset synchronizers are bypassed in test mode, so the tester drives the
# resets directly. They are held steady while the chains shift, so no clock
# times them, and they keep the longest bound that the specification allows
# on an asynchronous input, one core period.
set_max_delay 832 -from [get_ports {core_rst_n rx_rst_n*}]
# No hold check from a reset pin that stays steady during shift.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
