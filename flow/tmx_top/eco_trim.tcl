# LIBRARIES AND ECO DATABASE
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/eco.odb
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/eco_common.tcl
set out $::env(TOP_OUT)
set block [ord::get_db_block]
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rx_ports.tcl
leave_rx_ports

# HOLD DELAY ON THE PIN REGISTERS' INPUTS
# The final shift pass can add hold cells on the path from an input pin to its pin register, which
# then misses setup while both modes keep far more hold at FF than the margin. Hold cells come
# off such a path from the register end, each only while the path's functional hold at FF, less
# that cell's own delay there, keeps the margin and as much again for shift mode, which read
# 4.6 ps less than functional mode on this path.
set before [cell_snapshot]
set pins_before [net_pins]
set removed {}
foreach pair $::env(TOP_PIN_REGISTERS) {
    lassign [split $pair :] port pattern
    if {[get_property [get_ports $port] direction] ne "input"} continue
    set data [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
    set setup_end [lindex [find_timing_paths -path_delay max -corner slow -to $data] 0]
    set hold_end [lindex [find_timing_paths -path_delay min -corner fast -through [get_ports $port] -to $data] 0]
    if {$setup_end eq "" || $hold_end eq ""} { error "no path from $port to $pattern" }
    set setup [sta::time_sta_ui [$setup_end slack]]
    set hold [sta::time_sta_ui [$hold_end slack]]
    puts [format "eco trim: %s to %s, setup %.1f ps at SS, hold %.1f ps at FF" $port $pattern $setup $hold]
    if {$setup >= $::env(TOP_SETUP_MARGIN)} continue

    # Each hold cell's delay at FF, register end first, from the path report
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -through [get_ports $port] -to $data -format full -digits 2
    }
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(hold\d+)/Y \((HB\S+)\)} $line -> delay name master]} {
            set delays [linsert $delays 0 [list $name $delay]]
        }
    }
    foreach entry $delays {
        lassign $entry name delay
        if {$setup >= $::env(TOP_SETUP_MARGIN)} break
        if {$hold - $delay < 2 * $::env(TOP_HOLD_MARGIN)} break
        remove_buffers [list $name]
        lappend removed $name
        set hold [expr {$hold - $delay}]
        set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -to $data] 0] slack]]
        puts [format "eco trim: %s out (%.1f ps at FF), setup now %.1f ps, hold about %.1f ps" $name $delay $setup $hold]
    }
}

# ROUTE THE CHANGED NETS
if {[llength $removed]} {
    remove_fillers
    global_route -start_incremental
    place_new_cells $before
    filler_placement $::env(TOP_FILL_CELLS)
    global_connect
    check_placement -verbose
    set touched [unwire_changed_nets $pins_before $before]
    global_route -end_incremental
    puts "eco trim: $touched nets to route again"
    for {set round 0} {$round < 3} {incr round} {
        detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_MAX_LAYER) \
            -output_drc $out/eco_trim_drc.rpt -verbose 1
        set channel [open $out/eco_trim_drc.rpt]
        set left [regexp -all {violation type} [read $channel]]
        close $channel
        puts "eco trim: $left routing violations after round [expr {$round + 1}]"
        if {$left == 0} break
    }
} else {
    puts "eco trim: nothing to take off"
}

# SAVE
write_db $out/eco.odb
write_def $out/eco.def
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
puts "AFTER THE TRIM"
report_worst_slack -max
report_worst_slack -min
