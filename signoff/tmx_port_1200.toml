include = "signoff/tmx_port_1200.limits.toml"

# The 1.2 GHz grade of the partition: release 1.3's RTL and bench at 832 ps.
design = "designs/tmx_port_1200.json"

[vars]
layout = "build/tmx_port_1200/def/6_final.def"

[files]
synth = "build/tmx_port_1200/synth/tmx_port.v"
def = "$layout"
gds = "build/tmx_port_1200/orfs/results/asap7/tmx_port/base/6_final.gds"

# The grade drops into the chip floorplan of release 1.3, so its ports, pins and outline are
# those of release 1.3's routed partition.
[frozen]
start = "build/tmx_port/def/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade keeps release 1.3's outline and pins, so that it drops into the same chip floorplan"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmx_port_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmx_port_1200.shift.sdc"]

# PORT BUDGETS
# Functional budgets come from the top's paths to the partition's pins at 832 ps; see the plan, Port budgets of the partition.
[[timing.port]]
name = "lane_rx*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_tx*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "net_bus*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "net_out*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sched_word*"
modes = ["func"]
input_ns = [0.130, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hist_rdata*"
modes = ["func"]
input_ns = [0.130, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hist_*"
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sched_valid"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "frz_req*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, the asynchronous rx reset and the mode pins carry no budget, only the driver.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Shift mode: 40% of the scan period on every port, as at the top.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.read_gray", "u_checker.relock_req"]
reason = "Gray pointers of the elastic buffer, one bit changing an edge, and the checker's relock request, held 8 core cycles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.g_entry[*].data"]
to = ["u_elastic.read_flit"]
reason = "elastic buffer words, read only once the synchronized write pointer covers them, so they are held for two edges or more before read_flit loads them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage"]
modes = ["func"]
reason = "outside pin, asserted at any time and released through the rx reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "u_elastic.write_ready", "u_rx_reset_sync.stage[1]"]
reason = "each domain's reset state into the other through two-flop synchronizers: the registered core reset holds the elastic buffer's write side, its write-ready releases the read side, and the synchronized rx reset restarts the link"
