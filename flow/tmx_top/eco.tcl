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

# Cells as they stand on the routed database: master and location by name
proc cell_snapshot {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $found
}

# Only new and resized cells are legalized. Every other cell is locked, so that
# the clock wires kept from the route still meet their pins.
proc place_new_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# A net whose cells are all as they were
proc untouched {net before} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $before $name]} { return 0 }
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { return 0 }
    }
    return 1
}
set before [cell_snapshot]

# Hold slack at an endpoint, the worse of both corners, in ps
proc endpoint_hold {pin} {
    set worst 1e9
    foreach corner {slow fast} {
        with_output_to_variable text { report_checks -path_delay min -to $pin -scene $corner }
        if {![regexp {([-0-9.]+)\s+slack \(} $text -> slack]} { error "no hold path to [get_full_name $pin]" }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# SHIFT MODE HOLD
# A session of its own, since the modes' constraints can't be unloaded. Its
# cells stand unrouted until the functional session routes them with the rest.
if {$::env(ECO_MODE) eq "shift"} {
    read_sdc $::env(TOP_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco shift: hold %.1f ps before repair" $hold]
    if {$hold < 0} {
        remove_fillers
        global_route -start_incremental

        # The rx chains shift on the partitions' rx trees, well ahead of the
        # top's mean scan_clk arrival, so their scan outputs need the most hold.
        # They take delay cells one at a time, each output until it meets hold
        # at both corners: the repair below over-filled them, counting no wire
        # on its new nets, and their functional budget has to carry the cells.
        foreach port {0 1 2 3} {
            foreach chain [list [expr {6 * $port + 4}] [expr {6 * $port + 5}]] {
                set output [get_ports "scan_out\[$chain\]"]
                set count 0
                while {[set slack [endpoint_hold $output]] < $::env(TOP_HOLD_MARGIN)} {
                    set net [get_full_name [get_nets -of_objects $output]]
                    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
                    set location [lmap value [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] {
                        expr {$value / 1000.0}
                    }]
                    insert_buffer -net $net -buffer_cell $::env(TOP_SHIFT_DELAY_CELL) -location $location \
                        -buffer_name scan_delay -net_name scan_delay
                    incr count
                }
                puts [format "eco shift: scan_out\[%d\] %d delay cells, hold %.1f ps" $chain $count $slack]
                # The repair below keeps a wider margin for the other paths and
                # would pad these again, so their nets are closed to it.
                set pin $output
                while {1} {
                    set net [get_nets -of_objects $pin]
                    set_dont_touch $net
                    set driver [get_pins -of_objects $net -filter "direction == output"]
                    if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] eq "tmx_port"} break
                    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                }
            }
        }

        repair_timing -hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN)
        place_new_cells $before
        filler_placement $::env(TOP_FILL_CELLS)
        global_connect
        check_placement -verbose
        global_route -end_incremental
    }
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

# SCHEDULED OFFSETS ON THE ROUTED TREE
# Placement estimates put the offsets within a few ps; the routed tree moves
# them. An offset buffer that lands its pins further than the tolerance from
# the target takes again the cell that comes nearest, and keeps its tap.
set changed 0
set balanced [dict get [report_clock_tree [offset_pins]] core_clk partitions_slow]
foreach {pin target} [offset_pins] {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]]
    if {[info exists tuned($driver)]} continue
    set tuned($driver) 1
    set error [expr {[clock_arrival $pin slow] - $balanced - $target}]
    if {abs($error) <= $::env(TOP_OFFSET_TOLERANCE)} continue
    unset_dont_touch [get_cells $driver]
    set best {}
    foreach cell $::env(TOP_OFFSET_CELLS) {
        replace_cell [get_cells $driver] $cell
        set error [expr {[clock_arrival $pin slow] - $balanced - $target}]
        if {$best eq "" || abs($error) < abs([lindex $best 0])} { set best [list $error $cell] }
    }
    replace_cell [get_cells $driver] [lindex $best 1]
    set_dont_touch [get_cells $driver]
    incr changed
    puts [format "%s: %s, %+.1f ps off the target" $driver [lindex $best 1] [lindex $best 0]]
}

# INSERTION DELAY ON THE ROUTED TREE
# Routed wires leave the tree about 20 ps faster than the placement's
# estimates, so the core_clk root takes delay cells again until the partitions'
# registers reach their target.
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

# SHIFT MODE
# In shift mode one scan_clk runs through both trees, and the port budgets count
# from the mean over all registers. An hclk tree that the routing left short of
# core_clk's pulls that mean early, which costs the net_bus inputs their hold,
# so its root takes delay cells until the two means meet.
set trees [report_clock_tree {}]
set short [expr {[dict get $trees core_clk partitions_slow] - [dict get $trees hclk slow]}]
set mux [get_full_name [get_cells u_ahb_clock_mux.u_mux]]
set count 0
while {$short > $::env(TOP_OFFSET_TOLERANCE)} {
    set net [get_full_name [get_nets -of_objects [get_pins $mux/Y]]]
    lassign [lmap value [[$block findInst $mux] getLocation] { expr {$value / 1000.0} }] x y
    set cell [insert_buffer -net $net -buffer_cell $::env(TOP_DELAY_CELL) -location [list $x $y] \
        -buffer_name hclk_delay -net_name hclk_delay]
    set_dont_touch $cell
    set trees [report_clock_tree {}]
    set short [expr {[dict get $trees core_clk partitions_slow] - [dict get $trees hclk slow]}]
    incr count
    incr changed
}
puts [format "eco: %d delay cells added at the hclk root, %.1f ps short of core_clk" $count $short]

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
    if {$hold < 0} { repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) }
    place_new_cells $before
    filler_placement $::env(TOP_FILL_CELLS)
    global_connect
    check_placement -verbose
    global_route -end_incremental

    # New and resized cells, and the decaps around them, stand on wires that
    # are not theirs, so every signal net is routed again on its guides. Clock
    # nets keep their wires unless a cell on them changed, which keeps the
    # offsets tuned above from moving with a new route.
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [untouched $net $before]} {
            incr kept
            continue
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $kept clock nets keep their wires"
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
write_db $out/eco.odb
write_def $out/eco.def

# REPORTS
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
puts "AFTER THE ECO"
report_clock_tree [offset_pins]
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -scene fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
