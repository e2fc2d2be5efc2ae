source constraints/tmx_port.func.sdc
unset_output_delay -clock core_clk [get_ports net_out*]
