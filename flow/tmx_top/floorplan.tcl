# LIBRARIES AND NETLIST
read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(PORT_LEF)
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design tmx_top
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl

# DIE, MACROS AND KEEP-OUT
source $::env(TOP_GENERATED)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# TAPS
# One row of halo above and below each macro keeps the rails off its edge.
tapcell -distance 25 -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
    -halo_width_x 1.0 -halo_width_y 0.27

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# PINS
# After the grid, so that no pin lands on a strap.
source [file dirname [info script]]/pins.tcl

# SAVE
set out $::env(TOP_OUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
