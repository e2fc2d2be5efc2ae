# CLOCK ARRIVALS
# Arrival of a rising clock edge at a pin, midway between early and late, in ps.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Whether the clock pins that an offset buffer drives keep their slew within
# TOP_OFFSET_MAX_SLEW (ps, at the slowest corner loaded). With no bound set,
# every cell passes.
proc offset_slew_ok {buffer} {
    if {![info exists ::env(TOP_OFFSET_MAX_SLEW)] || $::env(TOP_OFFSET_MAX_SLEW) eq ""} { return 1 }
    set worst 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    expr {$worst <= $::env(TOP_OFFSET_MAX_SLEW)}
}

# Rising clock tree path behind a clock pin of the partition, from its view, at
# the given input slew: the earliest and the latest of its registers.
proc partition_tree_path {lib slew {clock core_clk}} {
    set text [read [set channel [open $lib]]]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    set pin [string range $text $start [string first {pin("} $text [expr {$start + 5}]]]
    set template [lindex [regexp -inline {min_clock_tree_path;\s*cell_rise\((\w+)\)} $pin] 1]
    regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
    set index [split $index ,]
    set result {}
    foreach kind {min max} {
        regexp "${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[^\"\]*)\"\\)" $pin -> values
        set values [split $values ,]
        set at [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            if {$slew <= [lindex $index [expr {$i + 1}]]} { set at $i; break }
        }
        set x0 [lindex $index $at]
        set x1 [lindex $index [expr {$at + 1}]]
        set y0 [lindex $values $at]
        set y1 [lindex $values [expr {$at + 1}]]
        lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $result
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# TREE REPORT
# Registers of the top at each corner, offsets aside, the partitions' pins with
# their own trees behind them, and the pins that carry a scheduled offset.
proc report_clock_tree {offset_pins} {
    set ::clock_tree_built 1
    set libs [dict create slow $::env(PORT_SLOW_LIB) fast $::env(PORT_FAST_LIB)]
    set result {}
    set offsets [lmap {pin target} $offset_pins { set pin }]
    foreach clock {core_clk hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            foreach pin [dict keys $pins] {
                if {[get_full_name $pin] in $offsets} { dict unset pins $pin }
            }
            lassign [stats [dict values $pins]] low mean high
            dict set result $clock $corner $mean
            puts [format "clock %-8s %-4s top registers %4d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
                $clock $corner [dict size $pins] $low $mean $high [expr {$high - $low}]]
            if {$clock ne "core_clk"} continue
            set all [list $low $high]
            set middles {}
            foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tmx_port" *] -filter "name == core_clk"] {
                set at [clock_arrival $pin $corner]
                lassign [partition_tree_path [dict get $libs $corner] [get_property $pin slew_max_rise]] first last
                lappend all [expr {$at + $first}] [expr {$at + $last}]
                lappend middles [expr {$at + ($first + $last) / 2}]
                puts [format "  %-16s pin %6.1f  registers %6.1f to %6.1f ps" [get_full_name $pin] $at \
                    [expr {$at + $first}] [expr {$at + $last}]]
            }
            # The partitions' registers, each copy at the middle of its view's tree paths. They
            # outnumber the top's 24 to 1, so their mean stands for the balanced latency.
            set balanced [lindex [stats $middles] 1]
            dict set result core_clk partitions_$corner $balanced
            puts [format "  core_clk %s partitions' registers mean %.1f ps" $corner $balanced]
            puts [format "  core_clk %s skew across the hierarchy %.1f ps" $corner \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
            foreach {pin target} $offset_pins {
                set at [clock_arrival $pin $corner]
                puts [format "  offset %-36s %6.1f ps, %+6.1f from the balanced mean (target %+d)" $pin $at \
                    [expr {$at - $balanced}] $target]
            }
        }
    }
    return $result
}

# Pins with a scheduled offset and their targets in ps
proc offset_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(TOP_SRAM_MASTER)" *] -filter "name == clk"] {
        lappend pins [get_full_name $pin] $::env(TOP_SRAM_OFFSET)
    }
    lappend pins [get_full_name [get_pins -of_objects [get_cells $::env(TOP_FREEZE_REGISTER)] -filter "name == CLK"]] \
        $::env(TOP_FREEZE_OFFSET)
    if {[info exists ::env(TOP_LATE_REGISTERS)] && $::env(TOP_LATE_REGISTERS) ne ""} {
        foreach pin [get_pins -of_objects [get_cells $::env(TOP_LATE_REGISTERS)] -filter "name == CLK"] {
            lappend pins [get_full_name $pin] $::env(TOP_LATE_OFFSET)
        }
    }
    return $pins
}

# SHIFT MODE BALANCE
# In shift mode scan_clk runs through every tree, and the port budgets count
# from the mean over all registers. The hclk registers and each partition's rx
# registers are brought to the partitions' core_clk registers by delay cells on
# their own scan_clk branches, in front of the hclk mux and of each partition's
# scan_clk pin, so that hclk keeps its own insertion in functional mode. The rx
# registers' latency behind the scan_clk pin comes from the partition's own
# shift-mode measurement, since its timing views are functional.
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
            if {[regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
                lappend queue [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[sta::is_clock $load]} {
                lappend registers $load
            }
        }
    }
    return $registers
}

proc shift_arrivals {hclk_registers} {
    set middles {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tmx_port" *] -filter "name == core_clk"] {
        lassign [partition_tree_path $::env(PORT_SLOW_LIB) [get_property $pin slew_max_rise]] first last
        lappend middles [expr {[clock_arrival $pin slow] + ($first + $last) / 2}]
    }
    set latency [read [set channel [open $::env(PORT_SHIFT_LATENCY)]]]
    close $channel
    set rx_latency [lindex [dict get $latency rx_registers] 2]
    set result [dict create core [lindex [stats $middles] 1] \
        hclk [lindex [stats [lmap pin $hclk_registers { clock_arrival $pin slow }]] 1]]
    foreach partition [get_cells -filter "ref_name == tmx_port" *] {
        set name [get_full_name $partition]
        dict set result $name [expr {[clock_arrival [get_pins $name/scan_clk] slow] + $rx_latency}]
    }
    return $result
}

# Expects scan_clk propagated on its port and test_mode held at 1.
proc shift_balance {hclk_registers estimate} {
    set block [ord::get_db_block]
    set arrivals [shift_arrivals $hclk_registers]
    set target [dict get $arrivals core]
    set added 0
    foreach {branch load} [list hclk [get_pins u_ahb_clock_mux.u_mux/B1] \
            {*}[concat {*}[lmap partition [get_cells -filter "ref_name == tmx_port" *] {
                list [get_full_name $partition] [get_pins [get_full_name $partition]/scan_clk] }]]] {
        set iterm [$block findITerm [get_full_name $load]]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 1.0}]]
        set tag [string map {/ _ . _} $branch]_shift_delay
        set step 30.0
        set count 0
        set cells {}
        unset_dont_touch [get_nets -of_objects $load]
        while {$target - [dict get $arrivals $branch] >= $step / 2} {
            set cell [get_full_name [insert_buffer -load_pins $load -buffer_cell $::env(TOP_DELAY_CELL) \
                -location $location -buffer_name $tag -net_name $tag]]
            lappend cells $cell
            if {$estimate} { estimate_parasitics -placement }
            set step [expr {[clock_arrival [get_pins $cell/Y] slow] - [clock_arrival [get_pins $cell/A] slow]}]
            set arrivals [shift_arrivals $hclk_registers]
            incr count
            incr added
        }
        set nets [get_nets -of_objects $load]
        if {[llength $cells]} {
            set_dont_touch [get_cells $cells]
            set nets [concat $nets [get_nets -of_objects [get_pins -of_objects [get_cells $cells]]]]
        }
        foreach net $nets {
            set_dont_touch $net
            [$block findNet [get_full_name $net]] setSigType CLOCK
        }
        puts [format "shift balance: %s %d delay cells, registers at %.1f ps against %.1f ps, slow corner" \
            $branch $count [dict get $arrivals $branch] $target]
    }
    return $added
}
