rtl/tmx_pkg.sv
rtl/tmx_sram_256x128.sv
rtl/tmx_clock_gate.sv
rtl/tmx_clock_mux.sv
rtl/tmx_sync.sv
rtl/tmx_reset_sync.sv
rtl/tmx_deskew.sv
rtl/tmx_elastic.sv
rtl/tmx_checker.sv
rtl/tmx_scatter.sv
rtl/tmx_gather.sv
rtl/tmx_framer.sv
rtl/tmx_port.sv
rtl/tmx_sequencer.sv
rtl/tmx_freeze.sv
rtl/tmx_ahb.sv
rtl/tmx_regs.sv
rtl/tmx_top.sv
tb/fakeram_256x128.sv
tb/tmx_tb_pkg.sv
tb/tmx_tb.sv
