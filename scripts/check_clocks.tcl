source [file dirname [info script]]/flat_load.tcl

set core_target 595.0
set rx_target 350.0
set hclk_target 350.0
set insertion_tolerance 15.0    ;# ps on a domain's mean, as for a scheduled offset
set partition_skew_max 80.0
set core_skew_max 100.0
set offset_tolerance 15.0
set scene slow
set failures {}

proc check {condition message} {
    if {$condition} {
        puts "check-clocks: pass $message"
    } else {
        puts "check-clocks: FAIL $message"
        lappend ::failures $message
    }
}

# Rising clock arrival at a pin, midway between early and late, in ps.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene $::scene $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# SINKS
# Register clock pins by clock, clock gates left out. The offset sinks are
# the eight SRAM clock pins and the freeze register, which are kept apart.
set freeze_register $::env(FLAT_FREEZE_REGISTER)
set offset_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(FLAT_SRAM_MASTER)" *] -filter "name == clk"] {
    lappend offset_pins [get_full_name $pin] $::env(FLAT_SRAM_OFFSET)
}
foreach pin [get_pins -of_objects [get_cells $freeze_register] -filter "direction == input"] {
    if {[sta::is_clock $pin]} { lappend offset_pins [get_full_name $pin] $::env(FLAT_FREEZE_OFFSET) }
}
if {[llength $offset_pins] != 18} {
    puts "check-clocks: FAIL cannot judge: [expr {[llength $offset_pins] / 2}] offset sinks found, 9 expected"
    exit 1
}
# A grade's late registers, when it names them, are offset sinks too.
if {[info exists ::env(FLAT_LATE_REGISTERS)] && $::env(FLAT_LATE_REGISTERS) ne ""} {
    set late_pins [get_pins -of_objects [get_cells -quiet $::env(FLAT_LATE_REGISTERS)] -filter "name == CLK"]
    if {[llength $late_pins] == 0} {
        puts "check-clocks: FAIL cannot judge: no late register $::env(FLAT_LATE_REGISTERS)"
        exit 1
    }
    foreach pin $late_pins { lappend offset_pins [get_full_name $pin] $::env(FLAT_LATE_OFFSET) }
}
set offset_names [dict keys $offset_pins]

proc sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {$name in $::offset_names} continue
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        dict set found $name [arrival $pin]
    }
    return $found
}

# The partition's pin, as the earliest of the cell inputs on its core_clk net.
proc pin_arrival {partition} {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $partition/core_clk] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        lappend times [arrival $pin]
    }
    if {![llength $times]} { error "no cell input on $partition/core_clk" }
    tcl::mathfunc::min {*}$times
}

proc partition_of {name} {
    if {[regexp {^(u_port\d)/} $name -> partition]} { return $partition }
    return top
}

# CORE CLOCK
set core [sinks core_clk]
if {![dict size $core]} {
    puts "check-clocks: FAIL cannot judge: no core_clk registers"
    exit 1
}
lassign [stats [dict values $core]] low balanced high
puts [format "check-clocks: core_clk %d sinks at %s, latency %.1f to %.1f ps, mean %.1f ps" \
    [dict size $core] $scene $low $high $balanced]
set groups {}
dict for {name time} $core { dict lappend groups [partition_of $name] $time }
foreach group [lsort [dict keys $groups]] {
    lassign [stats [dict get $groups $group]] first mean last
    set line [format "%s core_clk %d sinks, latency %.1f to %.1f ps, mean %.1f ps" $group \
        [llength [dict get $groups $group]] $first $last $mean]
    if {$group eq "top"} {
        puts "check-clocks: $line"
        continue
    }
    set pin [pin_arrival $group]
    append line [format ", %.1f ps at its pin, so its own tree takes %.1f ps" $pin [expr {$mean - $pin}]]
    check [expr {$last - $first <= $partition_skew_max}] \
        [format "%s, skew %.1f ps (at most %.0f)" $line [expr {$last - $first}] $partition_skew_max]
}
check [expr {abs($balanced - $core_target) <= $insertion_tolerance}] \
    [format "core_clk insertion %.1f ps from the top pin, target %.0f +- %.0f ps" $balanced $core_target $insertion_tolerance]
check [expr {$high - $low <= $core_skew_max}] \
    [format "core_clk skew across the hierarchy %.1f ps (at most %.0f)" [expr {$high - $low}] $core_skew_max]

# RX CLOCKS
foreach port {0 1 2 3} {
    set rx [sinks rx_clk$port]
    if {![dict size $rx]} {
        check 0 "rx_clk$port has no registers"
        continue
    }
    lassign [stats [dict values $rx]] first mean last
    check [expr {abs($mean - $rx_target) <= $insertion_tolerance}] \
        [format "rx_clk%d insertion %.1f ps over %d sinks, target %.0f +- %.0f ps" $port $mean [dict size $rx] \
            $rx_target $insertion_tolerance]
    check [expr {$last - $first <= $partition_skew_max}] \
        [format "rx_clk%d skew %.1f ps (at most %.0f)" $port [expr {$last - $first}] $partition_skew_max]
}

# HCLK
set bus [sinks hclk]
if {[dict size $bus]} {
    lassign [stats [dict values $bus]] first mean last
    check [expr {abs($mean - $hclk_target) <= $insertion_tolerance}] \
        [format "hclk insertion %.1f ps over %d sinks, target %.0f +- %.0f ps (skew %.1f ps)" $mean \
            [dict size $bus] $hclk_target $insertion_tolerance [expr {$last - $first}]]
} else {
    check 0 "hclk has no registers"
}

# SCHEDULED OFFSETS
# Each against the mean of the balanced core_clk sinks of the whole hierarchy.
foreach {pin target} $offset_pins {
    set offset [expr {[arrival [get_pins $pin]] - $balanced}]
    check [expr {abs($offset - $target) <= $offset_tolerance}] \
        [format "offset at %s %+.1f ps, target %+d +- %.0f ps" $pin $offset $target $offset_tolerance]
}

if {[llength $failures]} {
    puts "check-clocks: FAIL $::env(FLAT_TOP_NAME), [llength $failures] targets missed"
    exit 1
}
puts "check-clocks: PASS $::env(FLAT_TOP_NAME)"
