# LIBRARIES AND THE FROZEN ROUTED TOP
source flow/tmx_top/corners.tcl
read_db $::env(ECO_START_DB)
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
source /opt/signoff/sdc.tcl
source flow/tmx_top/eco_common.tcl
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
source flow/tmx_top/rx_ports.tcl
leave_rx_ports
puts "BEFORE THE ECO"
report_worst_slack -max
report_worst_slack -min

source $::env(ECO_PATCH)

# Slack of every pin on the routed nets that the new cones connect to, read
# before the edits, which leave the new cells unplaced.
set block [ord::get_db_block]
set slack_before {}
foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] {
        lassign $reference kind name
        if {$kind ne "routed"} continue
        foreach iterm [[$block findNet $name] getITerms] {
            set full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set sta_pin [get_pins -quiet [string map {\[ \\[ \] \\] * \\* ? \\?} $full]]
            if {[llength $sta_pin] != 1} continue
            set slack [get_property $sta_pin slack_max]
            if {[string is double -strict $slack] && $slack < 1000.0} { dict set slack_before $full $slack }
        }
    }
}

set cells_before [cell_snapshot]
set pins_before [net_pins]
global_route -start_incremental

# OLD CONES
# A changed register keeps its net, whose old driver goes with the cells that
# only it read. The new cones' last cells take those nets over.
# An old cone can hold a chain of repair buffers, so every old cell goes before
# their nets are checked for loads left outside the cones.
set db [ord::get_db]
set taken {}
foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] { dict set taken [lindex $reference 1] 1 }
}
set old_outputs {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        if {![dict exists $taken [$net getName]]} { dict set old_outputs [$net getName] $name }
    }
    odb::dbInst_destroy $inst
}
dict for {name driver} $old_outputs {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]]} { error "$driver still drives $name" }
    odb::dbNet_destroy $net
}

# NEW CONES
proc patch_net {reference} {
    lassign $reference kind name
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} { error "routed net $name is missing" }
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
    }
    return $net
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } }
    if {$drivers > 1} { error "[$net getName] has $drivers drivers" }
}
puts [format "eco1: %d cells added, %d removed" [llength $eco_cells] [llength $eco_removed]]

# PLACEMENT OF THE NEW CELLS
# Each new cell goes into a run of fill cells near the cells that it connects
# to, where no other net's wire crosses M1: the frozen wiring stays, and fill
# cells let wires pass over them. Each M2 wire over a spot costs as much as
# 2 um of distance, and a spot under three or more is not taken: the pins
# need M2 tracks, and among the registers' own wiring the router found no
# access under three. Only the fill cells that a new cell covers go, every
# other cell keeps its place, and the gaps are filled again afterwards.
proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(TOP_FILL_CELLS) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# The drivers of its inputs and the loads of its output, each weighted by the
# inverse square of its slack in the routed top. The weighted median in x and
# y puts a new load on a critical net, such as a weak register's own output,
# next to its driver, however far the cell's other nets reach.
proc pin_slack {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $::slack_before $name]} { return [dict get $::slack_before $name] }
    return 1000.0
}

proc weighted_median {points} {
    set total 0.0
    foreach point $points { set total [expr {$total + [lindex $point 1]}] }
    set sum 0.0
    foreach point [lsort -real -index 0 $points] {
        set sum [expr {$sum + [lindex $point 1]}]
        if {$sum >= $total / 2.0} { return [expr {round([lindex $point 0])}] }
    }
}

proc cell_target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
            if {!$output && [$other getIoType] ne "OUTPUT"} continue
            lassign [$other getAvgXY] found x y
            if {!$found} continue
            set weight [expr {1.0 / max(10.0, [pin_slack $other]) ** 2}]
            lappend xs [list $x $weight]
            lappend ys [list $y $weight]
        }
    }
    if {![llength $xs]} { error "[$inst getName] connects to no placed cell" }
    return [list [weighted_median $xs] [weighted_median $ys]]
}

set dbu [[$db getTech] getDbUnitsPerMicron]
set search [expr {10 * $dbu}]
set spacing [expr {$dbu / 50}]
set m2_penalty [expr {2 * $dbu}]
set m2_most 2

set targets {}
foreach cell $eco_cells {
    dict set targets [lindex $cell 0] [cell_target [$block findInst [lindex $cell 0]]]
}
set xs {}
set ys {}
dict for {name target} $targets {
    lappend xs [lindex $target 0]
    lappend ys [lindex $target 1]
}
set region [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $search}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $search}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 2 * $search}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $search}]]

# Other nets' wires on M1 and M2 in the region, vias on both of their layers
set wires {M1 {} M2 {}}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x0 y0 x1 y1
        if {$x1 < [lindex $region 0] || $x0 > [lindex $region 2] || $y1 < [lindex $region 1] || $y0 > [lindex $region 3]} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {[dict exists $wires $layer]} { dict lappend wires $layer $box }
        }
    }
}
puts "eco1: [llength [dict get $wires M1]] M1 and [llength [dict get $wires M2]] M2 wire shapes near the new cells"

proc overlapping {boxes x0 y0 x1 y1} {
    set count 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} { incr count }
    }
    return $count
}

set fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] [expr {[$box yMax] - [$box yMin]}]]
}

set removed_fill {}
foreach cell $eco_cells {
    set name [lindex $cell 0]
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [dict get $targets $name] target_x target_y
    set best {}
    dict for {y cells} $fill {
        if {abs($y - $target_y) > $search} continue
        lassign [dict get $rows $y] orient site height
        set row_m1 {}
        foreach box [dict get $wires M1] {
            if {[lindex $box 3] > $y && [lindex $box 1] < $y + $height} { lappend row_m1 $box }
        }
        set row_m2 {}
        foreach box [dict get $wires M2] {
            if {[lindex $box 3] > $y && [lindex $box 1] < $y + $height} { lappend row_m2 $box }
        }
        set start -1
        set end -1
        foreach item [concat [lsort -integer -index 0 $cells] [list {-1 -1 {}}]] {
            lassign $item x0 x1
            if {$x0 == $end} {
                set end $x1
                continue
            }
            if {$start >= 0 && $end - $start >= $width} {
                set first [expr {max($start, $target_x - $search)}]
                set first [expr {$start + (($first - $start + $site - 1) / $site) * $site}]
                set last [expr {min($end - $width, $target_x + $search)}]
                for {set x $first} {$x <= $last} {incr x $site} {
                    set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
                    if {$best ne "" && $cost >= [lindex $best 0]} continue
                    if {[overlapping $row_m1 [expr {$x - $spacing}] $y [expr {$x + $width + $spacing}] [expr {$y + $height}]]} continue
                    set m2 [overlapping $row_m2 $x $y [expr {$x + $width}] [expr {$y + $height}]]
                    if {$m2 > $m2_most} continue
                    set cost [expr {$cost + $m2_penalty * $m2}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
                }
            }
            set start $x0
            set end $x1
        }
    }
    if {$best eq ""} { error "no room for $name" }
    lassign $best cost x y
    set kept {}
    foreach item [dict get $fill $y] {
        lassign $item x0 x1 filler
        if {$x1 <= $x || $x0 >= $x + $width} {
            lappend kept $item
            continue
        }
        lappend removed_fill [$filler getName]
        odb::dbInst_destroy $filler
    }
    dict set fill $y $kept
    $inst setOrient [lindex [dict get $rows $y] 0]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco1: %s (%s) at %.3f %.3f um, %.1f um from its target, cost %.1f" $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}] [expr {$cost / double($dbu)}]]
}
puts "eco1: [llength $removed_fill] fill cells removed: $removed_fill"
set channel [open $out/removed_fill.txt w]
puts $channel [join $removed_fill "\n"]
close $channel

filler_placement -prefix ECO1_FILL_ $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# Only nets whose pins changed lose their wires. The router would still rework
# patches and short wires of the nets around them, so every other net is held
# as special wiring, which it routes around and never touches, for this route
# alone: the layout takes their wiring from the frozen release.
set rerouted {}
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
puts "eco1: [llength $rerouted] nets to route again: $rerouted"
write_def $out/eco_placed.def

proc hold_net {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set changed [lsort $rerouted]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
    hold_net $net
    lappend held $net
}
puts "eco1: [llength $held] nets held as special wiring"

global_route -end_incremental
for {set round 0} {$round < 3} {incr round} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_MAX_LAYER) -no_timing \
        -output_drc $out/eco_drc.rpt -verbose 1
    set channel [open $out/eco_drc.rpt]
    set left [regexp -all {violation type} [read $channel]]
    close $channel
    puts "eco1: $left routing violations after round [expr {$round + 1}]"
    if {$left == 0} break
}

# SAVE
# The changed nets' wiring goes to the splice with the list of their names.
# The held nets' copies are dropped first: the splice takes their own wiring.
foreach net $held {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $out/eco_routed.def
set channel [open $out/rerouted.txt w]
puts $channel [join $rerouted "\n"]
close $channel
