include = "signoff/tmx_top_eco1.limits.toml"

# Functional ECO 1 on the routed top tmx_top: queue_limit resets to 29.
# The design and bench are the copies that eco/ patches; every setting below
# the frozen table follows signoff/tmx_top.toml.
design = "build/tmx_top_eco1/design.json"

[files]
synth = "build/tmx_top_eco1/synth/tmx_top.v"
def = "build/tmx_top_eco1/eco/eco.def"
gds = "build/tmx_top_eco1/final/tmx_top.gds"

[frozen]
start = "build/tmx_top/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_06962_",
    "_06963_",
    "_06965_",
    "_06967_",
    "_06969_",
    "_06970_",
    "_06973_",
    "_06974_",
    "_06975_",
    "_06976_",
    "_06977_",
    "_06978_",
    "_06981_",
    "_06982_",
    "_06983_",
    "_06984_",
    "_06985_",
    "_06986_",
    "_06989_",
    "_06990_",
    "_06991_",
    "_06992_",
    "_06993_",
    "_06994_",
    "load_slew19926",
    "load_slew20051",
    "load_slew20163",
    "load_slew20233",
    "load_slew20306",
    "load_slew20492",
    "max_length15906",
    "rebuffer12704",
    "rebuffer675",
    "rebuffer677",
    "rebuffer678",
    "rebuffer8602",
    "rebuffer8609",
    "rebuffer8611",
    "rebuffer8615",
]
reason = "the old cones' cells, the layout's repair buffers among them, that nothing reads once the new cones drive the queue_limit registers; flow/tmx_top_eco1/cones.py lists them from the routed top"

# ECO targets. The two synthesized netlists give 29 cells added, 24 removed and
# 100 nets touched (make eco1-budget). In the routed top the old cones also hold
# 15 repair buffers of the layout, which go with them and take their output nets,
# and 6 routed nets that the new cones read more than 40 um from their drivers
# get a buffer each beside the driver, so 35 cells are added, 39 removed and
# 121 nets change (make eco1-cones).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 35

[[goal]]
figure = "cells_removed"
max = 39

[[goal]]
figure = "nets_rerouted"
max = 121

[[mode]]
name = "func"
sdc = ["constraints/tmx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmx_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# The partition is hardened once and placed four times.
[[macro]]
name = "tmx_port"
lef = "build/tmx_port/views/tmx_port.lef"
gds = "build/tmx_port/views/tmx_port.gds"
report = "build/tmx_port/signoff/report.json"
lib = { slow = "build/tmx_port/views/tmx_port_slow.lib", typical = "build/tmx_port/views/tmx_port_typical.lib", fast = "build/tmx_port/views/tmx_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the bridge takes SEQ and NONSEQ alike, so it decodes htrans[1] alone"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The specification budgets the scan ports in shift mode and the functional
# ports in functional mode. The rest get the same driver and load, the scan
# inputs what the partition's scan inputs leave after the top's wire in
# functional mode (constraints/tmx_top.func.sdc), and every port the scan
# budget in shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Nothing samples a scan output in functional mode, so it keeps only 50 ps outside.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hold_*"
modes = ["shift"]
load_ff = 10.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses u_core_reset_sync, so the tester drives the reset straight to every register and partition; it is held steady while the chains shift"

[[crossing]]
scheme = "other"
from = ["rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
reason = "rx reset pins go straight to the partitions, which synchronize them at their rx clock roots; checked at the partition level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
reason = "bridge request from hclk into core_clk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "register file acknowledge from core_clk into hclk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "held in hclk from before the request rises until the acknowledge returns; read in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "loaded in core_clk at the edge that raises the acknowledge and changed only by the next access's answer; a core reset leaves them, and the 15-cycle hold-off after it keeps the next answer back until the bridge has copied them; read in hclk only after the synchronized acknowledge"

# POWER
# Drop points of the chip grid on the top's M7 straps, every 40 um each way and
# staggered between the rails. flow/tmx_top/power_sources.py writes the lists
# from the floorplan geometry, leaving out points off the die. The VDD point at
# (385, 100) falls in the keep-out, where the top has no strap, and is taken at
# the nearest VDD strap clear of it, (395, 100), as the integration notes ask of
# the chip grid.
[power]
sources.VDD = [
    ["M7", 25.0, 20.0], ["M7", 25.0, 60.0], ["M7", 25.0, 100.0], ["M7", 25.0, 140.0],
    ["M7", 25.0, 180.0], ["M7", 65.0, 20.0], ["M7", 65.0, 60.0], ["M7", 65.0, 100.0],
    ["M7", 65.0, 140.0], ["M7", 65.0, 180.0], ["M7", 105.0, 20.0], ["M7", 105.0, 60.0],
    ["M7", 105.0, 100.0], ["M7", 105.0, 140.0], ["M7", 105.0, 180.0], ["M7", 145.0, 20.0],
    ["M7", 145.0, 60.0], ["M7", 145.0, 100.0], ["M7", 145.0, 140.0], ["M7", 145.0, 180.0],
    ["M7", 185.0, 20.0], ["M7", 185.0, 60.0], ["M7", 185.0, 100.0], ["M7", 185.0, 140.0],
    ["M7", 185.0, 180.0], ["M7", 225.0, 20.0], ["M7", 225.0, 60.0], ["M7", 225.0, 100.0],
    ["M7", 225.0, 140.0], ["M7", 225.0, 180.0], ["M7", 265.0, 20.0], ["M7", 265.0, 60.0],
    ["M7", 265.0, 100.0], ["M7", 265.0, 140.0], ["M7", 265.0, 180.0], ["M7", 305.0, 20.0],
    ["M7", 305.0, 60.0], ["M7", 305.0, 100.0], ["M7", 305.0, 140.0], ["M7", 305.0, 180.0],
    ["M7", 345.0, 20.0], ["M7", 345.0, 60.0], ["M7", 345.0, 100.0], ["M7", 345.0, 140.0],
    ["M7", 345.0, 180.0], ["M7", 385.0, 20.0], ["M7", 385.0, 60.0], ["M7", 385.0, 140.0],
    ["M7", 385.0, 180.0], ["M7", 395.0, 100.0], ["M7", 425.0, 20.0], ["M7", 425.0, 60.0],
    ["M7", 425.0, 100.0], ["M7", 425.0, 140.0], ["M7", 425.0, 180.0], ["M7", 465.0, 20.0],
    ["M7", 465.0, 60.0], ["M7", 465.0, 100.0], ["M7", 465.0, 140.0], ["M7", 465.0, 180.0],
    ["M7", 505.0, 20.0], ["M7", 505.0, 60.0], ["M7", 505.0, 100.0], ["M7", 505.0, 140.0],
    ["M7", 505.0, 180.0], ["M7", 545.0, 20.0], ["M7", 545.0, 60.0], ["M7", 545.0, 100.0],
    ["M7", 545.0, 140.0], ["M7", 545.0, 180.0], ["M7", 585.0, 20.0], ["M7", 585.0, 60.0],
    ["M7", 585.0, 100.0], ["M7", 585.0, 140.0], ["M7", 585.0, 180.0], ["M7", 625.0, 20.0],
    ["M7", 625.0, 60.0], ["M7", 625.0, 100.0], ["M7", 625.0, 140.0], ["M7", 625.0, 180.0],
]
sources.VSS = [
    ["M7", 40.0, 40.0], ["M7", 40.0, 80.0], ["M7", 40.0, 120.0], ["M7", 40.0, 160.0],
    ["M7", 80.0, 40.0], ["M7", 80.0, 80.0], ["M7", 80.0, 120.0], ["M7", 80.0, 160.0],
    ["M7", 120.0, 40.0], ["M7", 120.0, 80.0], ["M7", 120.0, 120.0], ["M7", 120.0, 160.0],
    ["M7", 160.0, 40.0], ["M7", 160.0, 80.0], ["M7", 160.0, 120.0], ["M7", 160.0, 160.0],
    ["M7", 200.0, 40.0], ["M7", 200.0, 80.0], ["M7", 200.0, 120.0], ["M7", 200.0, 160.0],
    ["M7", 240.0, 40.0], ["M7", 240.0, 80.0], ["M7", 240.0, 120.0], ["M7", 240.0, 160.0],
    ["M7", 280.0, 40.0], ["M7", 280.0, 80.0], ["M7", 280.0, 120.0], ["M7", 280.0, 160.0],
    ["M7", 320.0, 40.0], ["M7", 320.0, 80.0], ["M7", 320.0, 120.0], ["M7", 320.0, 160.0],
    ["M7", 360.0, 40.0], ["M7", 360.0, 80.0], ["M7", 360.0, 120.0], ["M7", 360.0, 160.0],
    ["M7", 400.0, 40.0], ["M7", 400.0, 80.0], ["M7", 400.0, 120.0], ["M7", 400.0, 160.0],
    ["M7", 440.0, 40.0], ["M7", 440.0, 80.0], ["M7", 440.0, 120.0], ["M7", 440.0, 160.0],
    ["M7", 480.0, 40.0], ["M7", 480.0, 80.0], ["M7", 480.0, 120.0], ["M7", 480.0, 160.0],
    ["M7", 520.0, 40.0], ["M7", 520.0, 80.0], ["M7", 520.0, 120.0], ["M7", 520.0, 160.0],
    ["M7", 560.0, 40.0], ["M7", 560.0, 80.0], ["M7", 560.0, 120.0], ["M7", 560.0, 160.0],
    ["M7", 600.0, 40.0], ["M7", 600.0, 80.0], ["M7", 600.0, 120.0], ["M7", 600.0, 160.0],
]
