source constraints/tmx_port.func.sdc
set_load 4 [get_ports lane_tx_spare*]
