# SPEED GRADE 1.2 GHZ

# FLOORPLAN
# The grade keeps release 1.3's pins, so that it drops into the same chip floorplan.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/$(PORT_BUILD)/floorplan/pins.tcl

# CLOCK TREE
# The placement stage left the rx reset without a port buffer, which sign-off requires, and hold
# repair then put the reset mux on the pin.
export PORT_HELD_INPUTS = rx_rst_n
# On the released pins the tree builder's copies of the rx clock mux spread over the die, and the
# scan clock, which reaches each copy on a plain net, arrived at the rx registers over 95 ps in shift
# mode. One mux keeps both clocks on the one balanced tree below it.
CTS_ARGS += -no_gate_clones
# The rx tree's delay buffers stop at the count that comes nearest the 350 ps target: the sixth
# buffer took the routed tree to 366.7 ps, outside the 15 ps tolerance.
export PORT_RX_NEAREST = 1
