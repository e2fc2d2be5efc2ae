# LIBRARIES AND ROUTED DESIGN
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/$::env(ECO_INPUT).odb
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
set out $::env(TOP_OUT)
set block [ord::get_db_block]

# The route's own SPEF: extracting here would drop the router's patches.
read_spef -corner slow $::env(TOP_OUT)/route.spef
read_spef -corner fast $::env(TOP_OUT)/route.spef

set ::clock_tree_built 1

source [file dirname [info script]]/eco_common.tcl
set before [cell_snapshot]
set pins_before [net_pins]

# SHIFT MODE HOLD
# A session of its own, since the modes' constraints can't be unloaded. Its
# cells stand unrouted until the functional session routes them with the rest.
if {$::env(ECO_MODE) eq "shift"} {
    read_sdc $::env(TOP_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set reference [inputs_from_hierarchy scan_clk scan_in* $::env(TOP_SHIFT_INPUT_MARGIN)]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco shift: hold %.1f ps before repair, scan inputs %d ps early" $hold $::env(TOP_SHIFT_INPUT_MARGIN)]
    if {$hold < 0} {
        remove_fillers
        global_route -start_incremental

        pad_rx_scan_outputs

        repair_hold $::env(TOP_HOLD_MARGIN)
        place_new_cells $before
        filler_placement $::env(TOP_FILL_CELLS)
        global_connect
        check_placement -verbose
        puts "eco shift: [unwire_changed_nets $pins_before $before] nets to route again"
        global_route -end_incremental
    }
    set_input_delay {*}$reference -min 0 [get_ports scan_in*]
    puts [format "eco shift: hold %.1f ps after repair, on the route's wires" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    write_db $out/eco_shift.odb
    exit
}

read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rx_ports.tcl
leave_rx_ports
puts "BEFORE THE ECO"
report_clock_tree [offset_pins]
report_worst_slack -max
report_worst_slack -min

# INSERTION DELAY ON THE ROUTED TREE
# Routed wires leave the tree about 20 ps faster than the placement's
# estimates, so the core_clk root takes delay cells again until the partitions'
# registers reach their target.
set changed 0
set mux [get_full_name [get_cells u_core_clock_mux.u_mux]]
set trees [report_clock_tree {}]
set short [expr {$::env(TOP_CORE_INSERTION) - [dict get $trees core_clk partitions_slow]}]
set step 30.0
set count 0
while {$short >= $step / 2} {
    set net [get_full_name [get_nets -of_objects [get_pins $mux/Y]]]
    lassign [lmap value [[$block findInst $mux] getLocation] { expr {$value / 1000.0} }] x y
    set cell [insert_buffer -net $net -buffer_cell $::env(TOP_DELAY_CELL) -location [list $x $y] \
        -buffer_name core_clk_delay -net_name core_clk_delay]
    set_dont_touch $cell
    set step [expr {[clock_arrival [get_pins [get_full_name $cell]/Y] slow] - [clock_arrival [get_pins [get_full_name $cell]/A] slow]}]
    set trees [report_clock_tree {}]
    set short [expr {$::env(TOP_CORE_INSERTION) - [dict get $trees core_clk partitions_slow]}]
    incr count
    incr changed
}
puts [format "eco: %d delay cells added at the core_clk root, partitions' registers %.1f ps short of the target" $count $short]

# SCHEDULED OFFSETS ON THE ROUTED TREE
# Placement estimates put the offsets within a few ps; the routed tree and the
# delay at its root move them, so they are tuned once the root is settled. An
# offset buffer that lands its pins further than the tolerance from the target
# takes again the cell that comes nearest, and keeps its tap.
incr changed [tune_offsets]

# HCLK INSERTION ON THE ROUTED TREE
set mux [get_full_name [get_cells u_ahb_clock_mux.u_mux]]
set short [expr {$::env(TOP_HCLK_INSERTION) - [dict get [report_clock_tree {}] hclk slow]}]
set step 30.0
set count 0
while {$short >= $step / 2} {
    set net [get_full_name [get_nets -of_objects [get_pins $mux/Y]]]
    lassign [lmap value [[$block findInst $mux] getLocation] { expr {$value / 1000.0} }] x y
    set cell [insert_buffer -net $net -buffer_cell $::env(TOP_DELAY_CELL) -location [list $x $y] \
        -buffer_name hclk_delay -net_name hclk_delay]
    set_dont_touch $cell
    set step [expr {[clock_arrival [get_pins [get_full_name $cell]/Y] slow] - [clock_arrival [get_pins [get_full_name $cell]/A] slow]}]
    set short [expr {$::env(TOP_HCLK_INSERTION) - [dict get [report_clock_tree {}] hclk slow]}]
    incr count
    incr changed
}
puts [format "eco: %d delay cells added at the hclk root, %.1f ps short of its insertion" $count $short]

# SHIFT MODE BALANCE ON THE ROUTED TREE
# The shift-mode clock is set up here by hand, as in the tree's step, because
# this session holds the functional constraints.
set hclk_registers [tree_registers [get_pins $mux/Y]]
create_clock -name scan_branch -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_branch]
set_case_analysis 1 [get_ports {test_mode scan_en}]
incr changed [shift_balance $hclk_registers 0]
set_case_analysis 0 [get_ports {test_mode scan_en}]
delete_clock [get_clocks scan_branch]

# REPAIR AT BOTH CORNERS
# Only where a check still misses: each repair costs a new detailed route.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Cells that the shift session added have no wires yet.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts [format "eco: setup %.1f ps, hold %.1f ps, %d offset buffers changed, %d nets without wires" \
    $setup $hold $changed $unrouted]
if {$changed || $unrouted || $setup < 0 || $hold < 0} {
    remove_fillers
    global_route -start_incremental
    # Slews on the mode pins' trees too, as at placement
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$setup < 0} { repair_timing -setup -setup_margin 0 }
    if {$hold < 0} { repair_hold $::env(TOP_HOLD_MARGIN) }
    place_new_cells $before
    filler_placement $::env(TOP_FILL_CELLS)
    global_connect
    check_placement -verbose

    # Only the nets whose pins changed are routed again, with those that the
    # shift-mode session left without wires. Every other net keeps its route,
    # so the timing of the route and the tuned offsets stay as they were.
    puts "eco: [unwire_changed_nets $pins_before $before] nets to route again"
    global_route -end_incremental
    # A call that leaves a few knots is followed by another, which goes on from its wires.
    for {set round 0} {$round < 3} {incr round} {
        detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_MAX_LAYER) \
            -output_drc $out/eco_drc.rpt -verbose 1
        set channel [open $out/eco_drc.rpt]
        set left [regexp -all {violation type} [read $channel]]
        close $channel
        puts "eco: $left routing violations after round [expr {$round + 1}]"
        if {$left == 0} break
    }
} else {
    puts "eco: nothing to repair, the routed database is kept as it is"
}

# SAVE
# The DEF is written before extraction, which drops the router's patches.
write_db $out/eco_func.odb
write_def $out/eco_func.def

# REPORTS
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $out/eco_func.spef
read_spef -corner slow $out/eco_func.spef
read_spef -corner fast $out/eco_func.spef
puts "AFTER THE ECO"
report_clock_tree [offset_pins]
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -scene fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
