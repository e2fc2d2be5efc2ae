# LIBRARIES AND PLACEMENT
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/placed.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
# The tree's upper levels run on M5 (19 ohm/um), not on the platform's blend
# of the lower layers, which would over-buffer it.
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
set out $::env(TOP_OUT)
set block [ord::get_db_block]

proc root_net {mux} {
    [[[ord::get_db_block] findInst $mux] findITerm Y] getNet
}

proc place_of {inst} {
    lmap value [[[ord::get_db_block] findInst $inst] getLocation] { expr {$value / 1000.0} }
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts SRAMs on the partitions' macro tree. Their pins are
# taken off here and hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SRAM_MASTER)} continue
    set iterm [$inst findITerm clk]
    dict set sram_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# The rx clocks drop straight onto the partition pins, whose own trees take them.
foreach port [get_ports {rx_clk*}] {
    set_dont_touch [get_nets -of_objects $port]
}

# CLOCK MUXES AT THE PINS
# The placer leaves each mux near its scan-side loads, a long unbuffered wire
# from its clock pin. Each is moved under its pin, so that the tree below it
# buffers the way to the sinks. The clock pins stand side by side, so scan_clk
# reaches both muxes at once.
foreach {mux port} {u_core_clock_mux.u_mux core_clk u_ahb_clock_mux.u_mux hclk} {
    set box [[$block findBTerm $port] getBBox]
    set inst [$block findInst $mux]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $inst setLocation $x [expr {[$box yMin] - 3000}]
}
detailed_placement

# CLOCK TREES
# Trees start below the scan clock muxes, which must stay single. The
# partitions' pins are balanced against their own insertion delay from their views.
set core_root [root_net u_core_clock_mux.u_mux]
set bus_root [root_net u_ahb_clock_mux.u_mux]
clock_tree_synthesis -clk_nets [list [$core_root getName] [$bus_root getName]] \
    -root_buf $::env(TOP_CTS_ROOT) -buf_list $::env(TOP_CTS_BUFFERS) \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(TOP_CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_tree {}

# INSERTION DELAY
# Where a tree falls short of its insertion, delay is added at its root, right
# after the mux, where it is common to every sink.
proc delay_root {mux clock target {sinks slow}} {
    set mux_pin [get_pins [get_full_name [get_cells $mux]]/Y]
    set mean [dict get [report_clock_tree {}] $clock $sinks]
    set start [clock_arrival $mux_pin slow]
    lassign [place_of $mux] x y
    set last ""
    set count 0
    set step 30.0
    set reached $mean
    while {$target - $reached >= $step / 2} {
        set net [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
        set cell [get_full_name [insert_buffer -net [$net getName] -buffer_cell $::env(TOP_DELAY_CELL) \
            -location [list $x $y] -buffer_name ${clock}_delay -net_name ${clock}_delay]]
        if {$last eq ""} { set last $cell }
        set_dont_touch [get_cells $cell]
        incr count
        estimate_parasitics -placement
        set step [expr {[clock_arrival [get_pins $cell/Y] slow] - [clock_arrival $mux_pin slow]}]
        set reached [expr {$mean + [clock_arrival [get_pins $last/Y] slow] - $start}]
    }
    puts [format "%s: %d delay cells at the root, mean register latency %.1f ps at the slow corner" \
        $clock $count $reached]
}
# The target counts to the partitions' registers.
delay_root u_core_clock_mux.u_mux core_clk $::env(TOP_CORE_INSERTION) partitions_slow
delay_root u_ahb_clock_mux.u_mux hclk $::env(TOP_HCLK_INSERTION)

# SCAN CLOCK TO THE PARTITIONS
# In test mode each partition clocks its rx domain from its scan_clk pin, through
# its rx tree. Placement left those pins on the scan_clk data net, with wire
# repair's buffers up to 550 ps from the pin, which put the rx registers 300 ps
# after every other register in shift mode. Each pin gets a branch of its own
# from the pin's input buffer instead, repeated every 60 um, and delay cells in
# front of the pin until its rx registers shift with the partitions' core_clk
# registers (shift_balance), as do the hclk registers through delay cells in
# front of their mux. The clock and the mode exist only for this measurement.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_source ""
foreach iterm [$scan_port_net getITerms] {
    if {[$iterm isInputSignal]} { set scan_source [$iterm getInst] }
}
set trunk [[$scan_source findITerm Y] getNet]
lassign [lmap value [$scan_source getLocation] { expr {$value / 1000.0} }] source_x source_y
set old_nets {}
foreach partition [get_cells -filter "ref_name == tmx_port" *] {
    set name [get_full_name $partition]
    set iterm [[$block findInst $name] findITerm scan_clk]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $trunk
}

# Buffers that the pins no longer load go, from the leaves up
set removed 0
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net eq $trunk || [$net getITermCount] + [$net getBTermCount] != 1} continue
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [lindex [lmap each [$inst getITerms] { if {[$each isInputSignal]} { set each } else continue }] 0]
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend queue [$upstream getName]
}

set step 60.0
set repeaters {}
foreach partition [get_cells -filter "ref_name == tmx_port" *] {
    set name [get_full_name $partition]
    set box [[[$block findInst $name] findITerm scan_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 1.0}]
    set load [get_pins $name/scan_clk]
    set cells {}
    # North from the pin first, then along the row toward the source
    set rise [expr {abs($source_y - $y)}]
    set length [expr {$rise + abs($source_x - $x)}]
    for {set at 0.0} {$at < $length - $step / 2} {set at [expr {$at + $step}]} {
        set up [expr {min($at, $rise)}]
        set across [expr {$at - $up}]
        set location [list [expr {$x + ($source_x > $x ? $across : -$across)}] [expr {$y + $up}]]
        set cell [get_full_name [insert_buffer -load_pins $load -buffer_cell $::env(TOP_CTS_ROOT) \
            -location $location -buffer_name ${name}_scan_clock -net_name ${name}_scan_clock]]
        lappend cells $cell
        set load [get_pins $cell/A]
    }
    set_dont_touch [get_cells $cells]
    lappend repeaters {*}$cells
}
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $repeaters]]] {
    set_dont_touch $net
    [$block findNet [get_full_name $net]] setSigType CLOCK
}
set hclk_registers [tree_registers [get_pins u_ahb_clock_mux.u_mux/Y]]
create_clock -name scan_branch -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_branch]
set_case_analysis 1 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
shift_balance $hclk_registers 1
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "scan clock: $removed buffers of the old scan_clk data net removed"
delete_clock [get_clocks scan_branch]

# SCHEDULED OFFSETS
# Offsets count from the partitions' mean register latency at the slow corner.
set balanced [dict get [report_clock_tree {}] core_clk partitions_slow]

# An offset buffer is tried in each of the given cells and, where it has a
# tap buffer in front, with the tap on the four tree nets that come nearest the
# target, the tap standing at the net's pin nearest the SRAMs. It keeps the
# choice that lands its pin nearest the target.
proc tune_offset {buffer tap pin target cells candidates} {
    set block [ord::get_db_block]
    if {$tap ne "" && [llength $candidates] > 4} {
        set scored {}
        foreach candidate $candidates {
            lassign $candidate rank net x y
            move_tap $tap $net $x $y
            estimate_parasitics -placement
            lappend scored [list [expr {abs([clock_arrival $pin slow] - $target)}] $net $x $y]
        }
        set candidates [lrange [lsort -real -index 0 $scored] 0 3]
    }
    # A cell that breaks the clock slew bound counts only if no cell keeps it.
    set best {}
    set fallback {}
    foreach candidate $candidates {
        lassign $candidate rank net x y
        if {$tap ne ""} { move_tap $tap $net $x $y }
        foreach cell $cells {
            replace_cell [get_cells $buffer] $cell
            estimate_parasitics -placement
            set error [expr {[clock_arrival $pin slow] - $target}]
            if {$fallback eq "" || abs($error) < abs([lindex $fallback 0])} { set fallback [list $error $net $cell $x $y] }
            if {![offset_slew_ok $buffer]} continue
            if {$best eq "" || abs($error) < abs([lindex $best 0])} { set best [list $error $net $cell $x $y] }
        }
    }
    if {$best eq ""} { set best $fallback }
    lassign $best error net cell x y
    if {$tap ne ""} {
        move_tap $tap $net $x $y
        set_dont_touch [get_cells $tap]
    }
    replace_cell [get_cells $buffer] $cell
    set_dont_touch [get_cells $buffer]
    estimate_parasitics -placement
    return $best
}

proc move_tap {tap net x y} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set input [$inst findITerm A]
    $input disconnect
    $input connect [$block findNet $net]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}

# Nets of a clock tree with the arrival at their driver, from a root net down through its buffers.
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set at [clock_arrival [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/Y] slow]
                lappend found [list [$net getName] $at [[$iterm getInst] getLocation]]
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $found
}

# SRAM CLOCKS
# Each pair of SRAMs hangs on the register tree, early by the plan's offset:
# the read data feeds the replay and schedule paths into the partitions. A
# buffer midway between the pair's clock pins drives both alike. A tap buffer
# in front of it stands at a tree pin where an arrival near the target passes
# close by, so that the long wire loads the tree with one input pin only. A
# second round follows the mean as the taps move it.
set sram_target [expr {$balanced + $::env(TOP_SRAM_OFFSET)}]
set core_nets [tree_nets [root_net u_core_clock_mux.u_mux]]
set offset_pins {}
set sram_taps {}
foreach port {0 1 2 3} {
    set pins {}
    set xs {}
    set ys {}
    foreach name [dict keys $sram_pins] {
        if {![regexp "^u_(sched|hist)$port\\." $name]} continue
        set iterm [[$block findInst $name] findITerm clk]
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        lappend pins $iterm
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / 2.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / 2.0}]

    # Tree nets by how far the arrival at their pin nearest the pair, with two
    # buffers and the wire from there, lies from the target.
    set ranked {}
    foreach entry $core_nets {
        set net [$block findNet [lindex $entry 0]]
        if {[string match *_delay* [$net getName]]} continue
        set nearest {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $iterm] }
        }
        lassign $nearest distance iterm
        if {$distance > 160} continue
        set at [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
        set box [$iterm getBBox]
        lappend ranked [list [expr {abs($sram_target - $at - 60 - 0.3 * $distance)}] [$net getName] \
            [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach iterm $pins {
        $iterm connect [$block findNet [lindex $ranked 0 1]]
    }
    set loads [lmap iterm $pins { get_full_name [get_pins [[$iterm getInst] getName]/clk] }]
    set buffer [get_full_name [insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(TOP_OFFSET_CELL) \
        -location [list $x $y] -buffer_name sram_clock$port -net_name sram_clock$port]]
    set tap [get_full_name [insert_buffer -load_pins [get_pins $buffer/A] -buffer_cell $::env(TOP_CLOCK_TAP_CELL) \
        -location [lrange [lindex $ranked 0] 2 3] -buffer_name sram_tap$port -net_name sram_tap$port]]
    set best [tune_offset $buffer $tap [lindex $loads 0] $sram_target $::env(TOP_OFFSET_CELLS) $ranked]
    puts [format "u_sched%d, u_hist%d: %s from %s, %+.1f ps off the target" $port $port [lindex $best 2] [lindex $best 1] [lindex $best 0]]
    foreach load $loads { lappend offset_pins $load $::env(TOP_SRAM_OFFSET) }
    dict set sram_taps $buffer [list $tap [lindex $loads 0] $ranked]
}

# FREEZE REGISTER
# Late by the plan's offset: its causes come from all four partitions around
# the keep-out, and its output goes only to the sequencer beside it.
set freeze_pin [get_full_name [get_pins -of_objects [get_cells $::env(TOP_FREEZE_REGISTER)] -filter "name == CLK"]]
set buffer [get_full_name [insert_buffer -load_pins [get_pins $freeze_pin] -buffer_cell $::env(TOP_OFFSET_CELL) \
    -buffer_name freeze_clock -net_name freeze_clock]]
set best [tune_offset $buffer "" $freeze_pin [expr {$balanced + $::env(TOP_FREEZE_OFFSET)}] $::env(TOP_OFFSET_CELLS) {{0 "" 0 0}}]
puts [format "freeze register: %s, %+.1f ps off the target" [lindex $best 2] [lindex $best 0]]
lappend offset_pins $freeze_pin $::env(TOP_FREEZE_OFFSET)

# LATE REGISTERS
# TOP_LATE_REGISTERS, when set, are clocked late by TOP_LATE_OFFSET, one offset buffer for the
# group's registers on each leaf net, so that each keeps its place on the tree.
set late_buffers {}
if {[info exists ::env(TOP_LATE_REGISTERS)] && $::env(TOP_LATE_REGISTERS) ne ""} {
    set late_pins [get_pins -of_objects [get_cells $::env(TOP_LATE_REGISTERS)] -filter "name == CLK"]
    set by_net {}
    foreach pin $late_pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    set index 0
    dict for {net pins} $by_net {
        set buffer [get_full_name [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(TOP_OFFSET_CELL) \
            -buffer_name late_clock$index -net_name late_clock$index]]
        # With TOP_LATE_DELAY, a delay cell ahead of the offset buffer makes the delay and the
        # buffer drives the registers, so that a weak delay cell slows no clock pin.
        if {[info exists ::env(TOP_LATE_DELAY)] && $::env(TOP_LATE_DELAY) ne ""} {
            set driver $buffer
            set buffer [get_full_name [insert_buffer -load_pins [get_pins $driver/A] -buffer_cell $::env(TOP_LATE_DELAY) \
                -buffer_name late_delay$index -net_name late_delay$index]]
            set_dont_touch [get_cells $driver]
        }
        set best [tune_offset $buffer "" [lindex $pins 0] [expr {$balanced + $::env(TOP_LATE_OFFSET)}] \
            $::env(TOP_OFFSET_CELLS) {{0 "" 0 0}}]
        puts [format "late registers on %s: %d, %s, %+.1f ps off the target" $net [llength $pins] [lindex $best 2] [lindex $best 0]]
        dict set late_buffers $buffer [lindex $pins 0]
        foreach pin $pins { lappend offset_pins $pin $::env(TOP_LATE_OFFSET) }
        incr index
    }
}

set balanced [dict get [report_clock_tree $offset_pins] core_clk partitions_slow]
dict for {buffer pin} $late_buffers {
    unset_dont_touch [get_cells $buffer]
    set best [tune_offset $buffer "" $pin [expr {$balanced + $::env(TOP_LATE_OFFSET)}] $::env(TOP_OFFSET_CELLS) {{0 "" 0 0}}]
    puts [format "%s again: %s, %+.1f ps off the target" $buffer [lindex $best 2] [lindex $best 0]]
}
dict for {buffer entry} $sram_taps {
    lassign $entry tap pin ranked
    unset_dont_touch [get_cells [list $buffer $tap]]
    set best [tune_offset $buffer $tap $pin [expr {$balanced + $::env(TOP_SRAM_OFFSET)}] $::env(TOP_OFFSET_CELLS) $ranked]
    puts [format "%s again: %s from %s, %+.1f ps off the target" $buffer [lindex $best 2] [lindex $best 1] [lindex $best 0]]
}
unset_dont_touch [get_cells freeze_clock*]
set best [tune_offset [get_full_name [get_cells freeze_clock*]] "" $freeze_pin [expr {$balanced + $::env(TOP_FREEZE_OFFSET)}] \
    $::env(TOP_OFFSET_CELLS) {{0 "" 0 0}}]
puts [format "freeze register again: %s, %+.1f ps off the target" [lindex $best 2] [lindex $best 0]]

puts "CLOCK TREE BEFORE REPAIR"
report_clock_tree $offset_pins

# PORT BUDGETS ON THE TREE
# The budgets count from the registers' mean clock arrival, which exists only now.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rx_ports.tcl
leave_rx_ports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR AT BOTH CORNERS
# Hold waits for extracted wires in the ECO: estimates here, and on global
# routes, ask for several times the hold buffers that the routed layout needs.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# SAVE
write_db $out/cts.odb
write_def $out/cts.def

# REPORTS
estimate_parasitics -placement
puts "CLOCK TREE AFTER REPAIR"
report_clock_tree $offset_pins
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 -scene fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
