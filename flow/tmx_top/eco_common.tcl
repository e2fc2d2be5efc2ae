# Cells as they stand on the routed database: master and location by name
proc cell_snapshot {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $found
}

# Only new and resized cells are legalized. Every other cell is locked, so that
# the wires kept from the route still meet their pins.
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

# Pins of each signal net, with their cells' masters and places
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Wires of the nets whose pins changed since the given net_pins go, so that
# the router takes them again. A resized or moved cell can also land on the
# pin access of its neighbours' wires, which the router then could not reach
# (opens at M1 pins in an earlier final pass), so the signal nets of every
# cell within a micron of a changed cell go too. Returns how many.
proc unwire_changed_nets {pins_before cells_before} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
            [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    }
    set names {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set names $name 1 }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                dict set names [$net getName] 1
            }
            break
        }
    }
    set count 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    return $count
}

# RX CHAINS' SCAN OUTPUTS
# The rx chains shift on the partitions' rx trees, well ahead of the top's mean
# scan_clk arrival, so their scan outputs need the most hold. They take delay
# cells one at a time, each output until it meets hold at both corners: the
# generic repair over-filled them, counting no wire on its new nets, and their
# functional budget has to carry the cells. Their nets are then closed to the
# generic repairs, which would pad them again.
proc pad_rx_scan_outputs {} {
    foreach port {0 1 2 3} {
        foreach chain [list [expr {6 * $port + 4}] [expr {6 * $port + 5}]] {
            set output [get_ports "scan_out\[$chain\]"]
            set chain_nets {}
            set pin $output
            while {1} {
                set net [get_nets -of_objects $pin]
                lappend chain_nets $net
                set driver [get_pins -of_objects $net -filter "direction == output"]
                if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] eq "tmx_port"} break
                set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            }
            foreach net $chain_nets { unset_dont_touch $net }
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
}

# OUTPUTS SHORT OF HOLD
# Delay cells in front of each output port under the hold margin, until it keeps the margin, as for
# the rx chains' scan outputs, named as hold buffers. Repair alone once answered 16 net_out ports
# 2.6 ps short in shift mode with 1,391 hold buffers over the top. Returns how many cells went in.
proc pad_outputs_short_of_hold {} {
    set count 0
    foreach output [all_outputs] {
        if {[endpoint_hold $output] >= $::env(TOP_HOLD_MARGIN)} continue
        set added 0
        while {[endpoint_hold $output] < $::env(TOP_HOLD_MARGIN) && $added < 4} {
            set net [get_full_name [get_nets -of_objects $output]]
            unset_dont_touch [get_nets $net]
            set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
            set location [lmap value [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] {
                expr {$value / 1000.0}
            }]
            insert_buffer -net $net -buffer_cell $::env(TOP_SHIFT_DELAY_CELL) -location $location \
                -buffer_name hold -net_name hold_delay
            incr added
        }
        puts [format "eco: %s %d delay cells, hold %.1f ps" [get_full_name $output] $added [endpoint_hold $output]]
        incr count $added
    }
    return $count
}

# SCHEDULED OFFSETS
# An offset buffer that lands its pins further than the tolerance from the
# target takes again the cell that comes nearest, and keeps its tap. Returns
# how many buffers changed.
proc tune_offsets {} {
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
        set fallback {}
        foreach cell $::env(TOP_OFFSET_CELLS) {
            replace_cell [get_cells $driver] $cell
            set error [expr {[clock_arrival $pin slow] - $balanced - $target}]
            if {$fallback eq "" || abs($error) < abs([lindex $fallback 0])} { set fallback [list $error $cell] }
            if {![offset_slew_ok $driver]} continue
            if {$best eq "" || abs($error) < abs([lindex $best 0])} { set best [list $error $cell] }
        }
        if {$best eq ""} { set best $fallback }
        replace_cell [get_cells $driver] [lindex $best 1]
        set_dont_touch [get_cells $driver]
        incr changed
        puts [format "%s: %s, %+.1f ps off the target" $driver [lindex $best 1] [lindex $best 0]]
    }
    return $changed
}

# INPUTS AGAINST THE HIERARCHY
# Port budgets count from the mean clock arrival over every register of the
# hierarchy, but this level counts its own registers only, which the tree
# leaves after the partitions' (flat timing put the hierarchy's reference up to
# 35 ps earlier in shift mode). The scan inputs are therefore repaired as if
# their budget began the given margin earlier. Returns the reference, to
# restore the budget.
proc inputs_from_hierarchy {clock ports margin} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -min [expr {-$margin}] [get_ports $ports]
    return $reference
}

# HOLD REPAIR
# The platform bars the hold buffers (HB*xp67) with every *xp* cell. Freed for
# hold repair alone, they give several times a BUFx2's delay for its area,
# which keeps the top under its hold-buffer share.
proc repair_hold {margin} {
    set cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}
