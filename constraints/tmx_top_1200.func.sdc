# CLOCKS
create_clock -name core_clk -period 832 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 832 [get_ports rx_clk$port]
    set_clock_uncertainty -setup 25 [get_clocks rx_clk$port]
    set_clock_uncertainty -hold 10 [get_clocks rx_clk$port]
}

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# The scan clock muxes pass the functional clocks and every scan mux passes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]

# SERDES LANES
foreach port {0 1 2 3} {
    set rx [at_mean_arrival rx_clk$port]
    set_input_delay {*}$rx -max 355 [get_ports "lane_rx$port\[*\]"]
    set_input_delay {*}$rx -min 0 [get_ports "lane_rx$port\[*\]"]
}
set_output_delay {*}$core -max 355 [get_ports {lane_tx*}]
set_output_delay {*}$core -min 0 [get_ports {lane_tx*}]

# EMULATION ARRAY
set_input_delay {*}$core -max 320 [get_ports {net_bus*}]
set_input_delay {*}$core -min 0 [get_ports {net_bus*}]
set_output_delay {*}$core -max 320 [get_ports {net_slot* net_out*}]
set_output_delay {*}$core -min 0 [get_ports {net_slot* net_out*}]

# CHIP HOLD NETWORK
set_input_delay {*}$core -max 480 [get_ports hold_in]
set_input_delay {*}$core -min 0 [get_ports hold_in]
set_output_delay {*}$core -max 480 [get_ports hold_out]
set_output_delay {*}$core -min 0 [get_ports hold_out]

# AHB REGISTER PORT
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1250 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# SCAN PORTS
# The chains are idle in functional mode, but their ends still toggle with the
# registers behind them, so each is timed on its own chain's clock. The
# partition allows 300 ps outside its scan inputs, and the top's wire from the
# north pin down to a partition takes up to 140 ps at SS, so an input keeps
# 150 ps outside. Nothing samples an output in this mode, so an output keeps
# only 50 ps outside, which makes room for the shift-mode hold cells on the rx
# chains.
# Chains 6p to 6p+3 and 24, 25 run on core_clk, 6p+4 and 6p+5 on rx_clkp, 26 on hclk.
for {set chain 0} {$chain < 27} {incr chain} {
    if {$chain == 26} {
        set reference $bus
    } elseif {$chain < 24 && $chain % 6 >= 4} {
        set reference [at_mean_arrival rx_clk[expr {$chain / 6}]]
    } else {
        set reference $core
    }
    set_input_delay {*}$reference -max 150 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 50 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESET INPUTS
# Asserted asynchronously and released through a reset synchronizer, so only a
# bound of one core period is kept from the pin to the first stages.
set_max_delay 832 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
# No hold check from an asynchronous reset pin: the synchronizer takes its release.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]

# AHB TO CORE CROSSING
# The bridge's request and acknowledge cross through two-flop synchronizers and
# the held address and data are sampled only after the request arrives, so each
# path is bounded by one core period instead of being timed between the clocks.
set_max_delay 832 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 832 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between the two asynchronous clocks has no meaning: the handshake samples held values.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
