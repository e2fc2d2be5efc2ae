# TOP DATABASE
foreach lef [concat $::env(TOP_TECH_LEF) $::env(TOP_CELL_LEFS) $::env(TOP_SRAM_LEF) $::env(PORT_LEF)] {
    read_lef $lef
}
set layout [file join [pwd] $::env(FLAT_DEF)]
read_def $layout
set out $::env(FLAT_OUT)
file mkdir $out
write_verilog $out/tmx_top.v

# PARASITICS
# The stage's own SPEF is taken where it exists. Otherwise a routed top is
# extracted with the kit's rules, and a placed one gets wire estimates from
# the placement, which is all that the layout can give yet.
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
    file copy -force $::env(FLAT_SPEF) $out/tmx_top.spef
    puts "flat view: netlist written from $layout, parasitics of the stage, [file join [pwd] $::env(FLAT_SPEF)]"
    exit 0
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
    write_spef $out/tmx_top.spef
    puts "flat view: netlist written from $layout, parasitics extracted from its routed wires"
} else {
    foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
    read_liberty $::env(PORT_SLOW_LIB)
    source $::env(FLAT_RC)
    estimate_parasitics -placement -spef_file $out/tmx_top.spef
    puts "flat view: netlist written from $layout, parasitics estimated from the placement, no routed wires"
}
