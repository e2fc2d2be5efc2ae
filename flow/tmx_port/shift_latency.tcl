set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]

foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_*]] 0]
    }
}
read_db $::env(STAGE_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# RX REGISTERS IN SHIFT MODE
# The functional view gives the rx registers' latency from the rx_clk pin. In
# shift mode they take scan_clk through the rx clock mux, which the top needs
# to balance them against the core_clk registers.
proc arrival {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc tree_registers {start_pins} {
    set registers {}
    set queue $start_pins
    set seen {}
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set cell [$load instance]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                lappend queue [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[sta::is_clock $load]} {
                lappend registers $load
            }
        }
    }
    return $registers
}

set result {}
foreach {name start} [list rx_registers [get_pins -of_objects [get_cells *rx_clock_mux*] -filter "direction == output"] \
                          core_registers [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]] {
    set values [lmap pin [tree_registers $start] { arrival $pin }]
    if {[llength $values] < 100} {
        puts "shift latency: FAIL only [llength $values] $name found"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend result $name [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    puts [format "shift latency %s: %s %d, min %.1f mean %.1f max %.1f ps" $corner $name [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set channel [open $::env(VIEW_DIR)/tmx_port_shift_$corner.latency w]
puts $channel $result
close $channel
