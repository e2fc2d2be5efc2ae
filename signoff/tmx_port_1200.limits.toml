# Babusar-TMX port partition at the 1.2 GHz speed grade (tmx_port_1200), hardened once and placed four times.
# The 1.125 GHz grade's limits with the core and rx clocks at 832 ps, 1.2 GHz with each half period a whole picosecond; outline and port names as that grade's.
kind = "block"
kit = "asap7"
cells = 26000                  # planned size; the size check allows 1.5 times it

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop; the top holds the other 2%

[routing]
top_layer = "M6"               # partitions route M1 to M6

[timing]
max_delay_ns = 0.832           # longest bound on a crossing or an asynchronous input: one core period

# Scan shift first, so that no functional entry binds in shift mode.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.832              # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.832              # 1.2 GHz, recovered by the SerDes, asynchronous
uncertainty_ns = [0.010, 0.025]

# Outline at the 54% starting utilization of the netlist with the 34-entry receive payload buffer (5,229 um2 with scan flops):
# core 120.96 x 79.92 um on the 0.432 / 2.16 um grids, die 122.688 x 82.08 um.
[[goal]]
figure = "die_area_um2"
max = 10070.3
