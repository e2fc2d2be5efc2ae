# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.

# NORTH EDGE
# schedule SRAM
set_io_pin_constraint -region top:0.500-18.738 \
    -pin_names [get_ports {sched_word* sched_valid}]
# history SRAM
set_io_pin_constraint -region top:19.238-38.000 \
    -pin_names [get_ports {hist_*}]
# net bus
set_io_pin_constraint -region top:71.345-102.018 \
    -pin_names [get_ports {net_bus*}]
# clock, reset, configuration, status and test
set_io_pin_constraint -region top:102.518-110.066 \
    -pin_names [get_ports {core_clk core_rst_n cfg_* sts_* frz_req* scan_clk test_mode scan_en scan_in* scan_out*}]
# net out
set_io_pin_constraint -region top:110.566-122.188 \
    -pin_names [get_ports {net_out*}]

# SOUTH EDGE
# TX lanes
set_io_pin_constraint -region bottom:0.500-60.344 \
    -pin_names [get_ports {lane_tx*}]
# rx clock and reset
set_io_pin_constraint -region bottom:60.594-62.094 \
    -pin_names [get_ports {rx_clk rx_rst_n}]
# RX lanes
set_io_pin_constraint -region bottom:62.344-122.188 \
    -pin_names [get_ports {lane_rx*}]
