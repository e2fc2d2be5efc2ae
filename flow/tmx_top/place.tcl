# LIBRARIES AND FLOORPLAN
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_OUT)/floorplan.odb

# SCAN FLOPS
source [file dirname [info script]]/scan.tcl
swap_scan_flops

read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set out $::env(TOP_OUT)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# PIN REGISTERS
# TOP_PIN_REGISTERS pairs a port with the registers that must stand beside it, as PORT:PATTERN.
# Each is moved next to its pin's inner edge once placed, and detailed placement takes it from there.
if {[info exists ::env(TOP_PIN_REGISTERS)]} {
    set block [ord::get_db_block]
    foreach pair $::env(TOP_PIN_REGISTERS) {
        lassign [split $pair :] port pattern
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set inset [expr {2 * [$block getDbUnitsPerMicron]}]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set registers [get_cells -quiet $pattern]
        if {[llength $registers] == 0} { error "no register $pattern for $port" }
        foreach register $registers {
            [$block findInst [get_full_name $register]] setLocation $x $y
            puts "place: [get_full_name $register] beside $port"
        }
    }
}

# SCAN CHAINS
stitch_scan_chains
write_db $out/global.odb
write_def $out/global.def

# PORT BUFFERS
# The lanes and rx resets drop straight onto the partition pins, whose own port
# buffers drive them, so their nets stay untouched.
foreach port [get_ports {lane_rx* lane_tx* rx_rst_n*}] {
    set_dont_touch [get_nets -of_objects $port]
}
estimate_parasitics -placement
buffer_ports

# Input nets are closed once buffered, because the setup repair below removes
# the placer's own rebuffers and took two AHB inputs' only buffers with them.
foreach port [all_inputs -no_clocks] {
    set_dont_touch [get_nets -of_objects $port]
}

# REPAIR
# Each net_bus bit runs from one register to all four partitions, about 400 um
# end to end, so long wires are split before they are timed. The mode pins are
# freed for it, because a net held constant by case analysis gets no slew here,
# while sign-off judges the slew on scan_en's tree in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 200
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_db $out/repaired.odb
write_def $out/repaired.def

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
write_db $out/placed.odb
write_def $out/placed.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
