# LIBRARIES AND THE SPLICED LAYOUT
source flow/tmx_top/corners.tcl
read_lef $::env(TOP_TECH_LEF)
foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_SRAM_LEF) $::env(PORT_LEF)] {
    read_lef $lef
}
read_def $::env(ECO_SPLICED)
source $::env(TOP_PLATFORM)/setRC.tcl
source /opt/signoff/sdc.tcl
set out $::env(ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# RULES OVER THE WHOLE DIE
# The changed nets were routed beside other nets' reworked wiring; against the
# frozen wiring they must be clean too.
detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_MAX_LAYER) -check_only \
    -output_drc $out/eco_check.rpt -verbose 1
set channel [open $out/eco_check.rpt]
set left [regexp -all {violation type} [read $channel]]
close $channel
puts "eco1: $left routing violations on the spliced layout"
if {$left} { error "the spliced layout breaks $left routing rules" }

# SAVE
# The DEF is written before extraction, which drops the router's patches.
write_db $out/eco.odb
write_def $out/eco.def
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $out/eco.spef

# REPORTS
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
source flow/tmx_top/rx_ports.tcl
leave_rx_ports
puts "AFTER THE ECO"
report_worst_slack -max
report_worst_slack -min
report_design_area
foreach cell [get_cells eco1_*] {
    report_checks -path_delay max -through [get_pins -of_objects $cell -filter "direction == output"] -format end -scene slow
    report_checks -path_delay min -through [get_pins -of_objects $cell -filter "direction == output"] -format end -scene fast
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
