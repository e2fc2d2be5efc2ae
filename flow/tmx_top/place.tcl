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
# TOP_PIN_REGISTERS pairs a port with the register that must stand beside it, as PORT:PATTERN.
# Once placed, the register and the gates between it and its pin (up to three deep, buffers aside)
# are moved next to the pin's inner edge, and detailed placement takes them from there.
proc pin_path_cells {net register depth forward} {
    if {$depth == 0 || $net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $register} { return [list $register] }
        if {[[$inst getMaster] isSequential]} continue
        set step [expr {[string match BUF* [[$inst getMaster] getName]] ? 0 : 1}]
        foreach pin [$inst getITerms] {
            if {$forward != [$pin isOutputSignal] || [$pin getSigType] ne "SIGNAL"} continue
            set beyond [pin_path_cells [$pin getNet] $register [expr {$depth - $step}] $forward]
            if {[llength $beyond]} { set found [concat $found [list $inst] $beyond] }
        }
    }
    return [lsort -unique $found]
}

if {[info exists ::env(TOP_PIN_REGISTERS)]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach pair $::env(TOP_PIN_REGISTERS) {
        lassign [split $pair :] port pattern
        set bterm [$block findBTerm $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set registers [get_cells -quiet $pattern]
        if {[llength $registers] != 1} { error "$pattern names [llength $registers] registers for $port, not one" }
        set register [$block findInst [get_full_name $registers]]
        set cells [pin_path_cells [$bterm getNet] $register 4 [expr {[$bterm getIoType] eq "INPUT"}]]
        if {[lsearch $cells $register] < 0} { error "no path of up to three gates and any buffers from $port to $pattern" }
        foreach inst $cells {
            $inst setLocation $x $y
            puts "place: [$inst getName] beside $port"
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
