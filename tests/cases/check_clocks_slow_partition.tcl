# The clock buffers of u_port1 made three times slower, which skews core_clk across the hierarchy.
set_timing_derate -late 3.0 [get_cells u_port1/clkbuf_*]
