# Babusar-TMX top level at the 1.2 GHz speed grade (tmx_top_1200): four tmx_port_1200 partitions, eight SRAMs and the top logic.
# The 1.125 GHz grade's limits with the core and rx clocks at 832 ps, 1.2 GHz with each half period a whole picosecond; the port budgets are the neighbours' own delays,
# which a faster clock does not shorten; outline and port names as that grade's.
kind = "block"
kit = "asap7"
cells = 17000                  # planned size of the top's own cells; the size check allows 1.5 times it

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each partition holds the other 1%

[routing]
top_layer = "M7"               # the top routes M1 to M7

[power]
macro_mw = { fakeram_256x128 = 5.4 }   # 5 mW for each SRAM at 1.125 GHz, scaled by the clock to 5.33 mW and rounded up

[timing]
max_delay_ns = 0.832           # longest bound on a crossing or an asynchronous input: one core period

# Clocks. Scan shift first, so that no functional entry binds in shift mode.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.832              # 1.2 GHz from the chip PLL
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.832              # 1.2 GHz, one per partition, recovered by the SerDes, asynchronous
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz fabric clock, asynchronous
uncertainty_ns = [0.010, 0.075]

# Port budgets, functional mode.
[[timing.port]]
name = "lane_rx*"              # SerDes lanes, adjacent on the south edge, in on rx_clk
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_tx*"              # SerDes lanes, adjacent on the south edge, out on core_clk
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "net_*"                 # net bus to and from the emulation array, adjacent on the north edge
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hold_*"                # chip hold network, crosses the die, north edge
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"                 # AHB-Lite register port, north edge, on hclk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port budgets, scan shift mode: 40% of the scan period at each side.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: each port moves one 96-bit payload per core cycle, 115.2 Gb/s of nets at 1.2 GHz.
# The workload prints 'FIGURE net_gbps X', X being the lowest port's sustained payload rate in Gb/s.
[[goal]]
figure = "bench_net_gbps"
min = 115.2

# Outline, 3.5:1, on the 82.08 um tall partitions: 2.16 um margin, partition, 12 um channel, 84 um SRAM row and about 2 um,
# 675 rows of 0.27 um (637.902 x 182.25 um); one more row is allowed for the SRAM pins' track alignment.
[[goal]]
figure = "die_area_um2"
max = 116600.0
