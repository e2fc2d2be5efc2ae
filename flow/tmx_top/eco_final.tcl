# LIBRARIES AND ECO DATABASE
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/$::env(ECO_INPUT).odb
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/eco_common.tcl
set out $::env(TOP_OUT)
set block [ord::get_db_block]
read_spef -corner slow $out/$::env(ECO_INPUT).spef
read_spef -corner fast $out/$::env(ECO_INPUT).spef
set ::clock_tree_built 1

# EACH MODE ON THE EXTRACTED WIRES
# The earlier passes timed their changes on the route's wires. What they left
# short is repaired here, functional mode first and then shift mode, each in a
# session of its own, and only the nets whose pins changed are routed again.
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    source [file dirname [info script]]/rx_ports.tcl
    leave_rx_ports
} else {
    read_sdc $::env(TOP_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set reference [inputs_from_hierarchy scan_clk scan_in* $::env(TOP_SHIFT_INPUT_MARGIN)]
}
set before [cell_snapshot]
set pins_before [net_pins]

# The rerouting of the first passes moves the offsets by a few ps.
set retuned 0
if {$mode eq "func"} { set retuned [tune_offsets] }
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco final %s: setup %.1f ps, hold %.1f ps on the extracted wires, %d offset buffers retuned" \
    $mode $setup $hold $retuned]

# SETUP GUARD
# With TOP_SETUP_GUARD (ps), the functional pass lists the gates and buffers on paths left with less
# setup slack than that at SS, and the shift pass holds those cells, so that its hold repair does
# not resize them and spend the functional margin (it once turned a buffer on hold_in's path into a
# hold cell, 25 ps at SS, where shift mode kept 22 ps of hold). Their nets stay free: held too,
# they left the repair 1,390 hold buffers elsewhere for 16 endpoints.
set guard_file $out/setup_guard.txt
set guarded {}
if {$mode eq "shift" && [info exists ::env(TOP_SETUP_GUARD)] && $::env(TOP_SETUP_GUARD) ne ""} {
    set channel [open $guard_file]
    set guarded [read -nonewline $channel]
    close $channel
    foreach name $guarded {
        set_dont_touch [get_cells $name]
    }
    puts "eco final shift: [llength $guarded] cells on setup-critical functional paths held from resizing"
}

if {$retuned || $hold < 0 || ($mode eq "func" && $setup < $::env(TOP_SETUP_MARGIN))} {
    remove_fillers
    global_route -start_incremental
    if {$mode eq "func" && $setup < $::env(TOP_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
    }
    if {$mode eq "shift"} {
        pad_rx_scan_outputs
        if {[info exists ::env(TOP_PAD_OUTPUTS)] && $::env(TOP_PAD_OUTPUTS) ne ""} {
            puts "eco final shift: [pad_outputs_short_of_hold] delay cells in front of outputs short of hold"
        }
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    }
    if {$hold < 0} { repair_hold 0 }
    place_new_cells $before
    filler_placement $::env(TOP_FILL_CELLS)
    global_connect
    check_placement -verbose
    set touched [unwire_changed_nets $pins_before $before]
    global_route -end_incremental
    puts "eco final $mode: $touched nets to route again"
    for {set round 0} {$round < 3} {incr round} {
        detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_MAX_LAYER) \
            -output_drc $out/eco_final_${mode}_drc.rpt -verbose 1
        set channel [open $out/eco_final_${mode}_drc.rpt]
        set left [regexp -all {violation type} [read $channel]]
        close $channel
        puts "eco final $mode: $left routing violations after round [expr {$round + 1}]"
        if {$left == 0} break
    }
} else {
    puts "eco final $mode: nothing to repair"
}

if {$mode eq "shift"} { set_input_delay {*}$reference -min 0 [get_ports scan_in*] }

foreach name $guarded {
    unset_dont_touch [get_cells $name]
}
if {$mode eq "func" && [info exists ::env(TOP_SETUP_GUARD)] && $::env(TOP_SETUP_GUARD) ne ""} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(TOP_SETUP_GUARD) -group_path_count 100000 \
            -endpoint_path_count 1 -corner slow] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            lappend cells [get_full_name $cell]
        }
    }
    set cells [lsort -unique $cells]
    set channel [open $guard_file w]
    puts $channel $cells
    close $channel
    puts "eco final func: [llength $cells] cells on paths under $::env(TOP_SETUP_GUARD) ps of setup slack"
}

# SAVE
# The DEF is written before extraction, which drops the router's patches.
set output $::env(ECO_OUTPUT)
write_db $out/$output.odb
write_def $out/$output.def

# REPORTS
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $out/$output.spef
read_spef -corner slow $out/$output.spef
read_spef -corner fast $out/$output.spef
puts "AFTER THE FINAL PASS, [string toupper $mode] MODE"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -digits 1 -scene fast
