source [file dirname [info script]]/flat_load.tcl

# PARTITION CROSSINGS
# The top's constraints end at the partitions' pins, so every copy is given the
# exceptions of the partition's own constraints for this mode. Each clock or port
# that they name is mapped to the registers or leaf pins of that copy alone,
# because a whole top clock would also cover the other copies and the top.
set mode $::env(FLAT_MODE)
set sdc_file [open $::env(FLAT_PORT_SDC)]
set port_sdc [split [read $sdc_file] \n]
close $sdc_file

foreach line $port_sdc {
    if {[regexp {^create_clock .*-name (\S+) .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> name ports]} {
        set clock_ports($name) $ports
    }
}

proc copy_clock_registers {copy name} {
    set registers {}
    foreach port $::clock_ports($name) {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$port]] {
            foreach clock [get_property $pin clocks] {
                foreach cell [all_registers -clock [get_name $clock] -cells] {
                    if {[string match $copy/* [get_full_name $cell]]} { lappend registers [get_full_name $cell] }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

proc copy_port_pins {copy port} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$port]] {
        if {[string match $copy/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc copy_objects {copy query} {
    if {![regexp {^(get_clocks|get_ports) \{?([^\}]+)\}?$} [string trim $query] -> kind names]} {
        puts "flat $::env(FLAT_MODE): FAIL cannot map '$query' onto $copy"
        exit 1
    }
    set objects {}
    foreach name $names {
        if {$kind eq "get_clocks"} {
            set found [copy_clock_registers $copy $name]
        } else {
            set found [copy_port_pins $copy $name]
        }
        if {$found eq ""} {
            puts "flat $::env(FLAT_MODE): FAIL $query has nothing in $copy"
            exit 1
        }
        lappend objects {*}$found
    }
    return $objects
}

set exceptions 0
foreach line $port_sdc {
    if {![regexp {^(set_max_delay|set_false_path)\s} $line -> command]} continue
    set options {}
    set rest $line
    foreach option {from to} {
        if {[regexp -- "-$option \\\[(\[^\\\]\]+)\\\]" $rest whole query]} {
            dict set options $option $query
            set rest [string map [list $whole ""] $rest]
        }
    }
    set args [lrange $rest 1 end]
    foreach copy {u_port0 u_port1 u_port2 u_port3} {
        set mapped {}
        set from {}
        if {[dict exists $options from]} {
            set from [copy_objects $copy [dict get $options from]]
            if {[string match {get_ports *} [dict get $options from]]} {
                lappend mapped -through [get_pins $from]
            } else {
                lappend mapped -from [get_cells $from]
            }
        }
        if {[dict exists $options to]} {
            set to [copy_objects $copy [dict get $options to]]
            # One top clock on both sides (as in shift) would turn the crossing into all paths.
            foreach cell $from {
                if {[lsearch -exact -sorted $to $cell] >= 0} {
                    puts "flat $mode: FAIL $copy has one clock on both sides of '$line'"
                    exit 1
                }
            }
            lappend mapped -to [get_cells $to]
        }
        $command {*}$args {*}$mapped
        incr exceptions
    }
    puts "flat $mode: $line, on each copy"
}
puts "flat $mode: $exceptions exceptions from $::env(FLAT_PORT_SDC)"

# SCAN FLOPS IN SHIFT MODE
# scan_en holds every scan flop's mux on SI in shift mode, so nothing reaches a
# scan flop through D. The cells' Liberty sets no condition on the D checks, so
# they are disabled here, and SI, the ports and every other cell stay timed.
if {$mode eq "shift"} {
    set disabled 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
        set_disable_timing -from CLK -to D $cell
        incr disabled
    }
    if {!$disabled} {
        puts "flat shift: FAIL no scan flop found"
        exit 1
    }
    puts "flat shift: D checks of $disabled scan flops disabled, scan_en = 1"
}

# SHIFT CLOCK BY TREE
# Every register shifts on scan_clk, through the core_clk and hclk muxes at the
# top and each partition's rx clock mux. Their means show how well the trees
# are balanced, which the port budgets depend on.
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
            } elseif {[regexp {^(SDF|DFF)} $master] && [get_property $load lib_pin_name] eq "CLK"} {
                lappend registers $load
            }
        }
    }
    return $registers
}

proc mean_arrival {pins scene} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $scene $pin }
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts "flat $::env(FLAT_MODE): FAIL no clock arrival at [get_full_name $pin]"
            exit 1
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    expr {$total / [llength $pins]}
}

if {$mode eq "shift"} {
    set trees [list core_clk [get_pins u_core_clock_mux.u_mux/Y] hclk [get_pins u_ahb_clock_mux.u_mux/Y]]
    foreach port {0 1 2 3} {
        set muxes [lmap cell [get_cells -hierarchical -filter "ref_name =~ AO22*" *rx_clock_mux*] {
            if {![string match u_port$port/* [get_full_name $cell]]} continue
            set cell
        }]
        lappend trees u_port$port/rx_clk [get_pins -of_objects $muxes -filter "direction == output"]
        lappend trees u_port$port/core_clk [get_pins -of_objects [get_nets u_port$port/core_clk] -filter "direction == input"]
    }
    foreach {tree start} $trees {
        set registers [tree_registers $start]
        if {![llength $registers]} {
            puts "flat shift: FAIL no registers behind $tree"
            exit 1
        }
        puts [format "flat shift: %-16s %5d registers, scan_clk mean arrival %.1f ps slow, %.1f ps fast" $tree \
            [llength $registers] [mean_arrival $registers slow] [mean_arrival $registers fast]]
    }
}

# SLACK
# The worst path over all clocks decides. The worst path within each clock is
# printed beside it, because the top's constraints name no exception for the
# crossings inside the partitions, which its own constraints bound.
set failures 0
foreach corner {slow fast} {
    foreach {kind check} {max setup min hold} {
        set worst [lindex [find_timing_paths -path_delay $kind -scene $corner -sort_by_slack -group_path_count 1] 0]
        if {$worst eq ""} {
            puts "flat $mode $corner $check: FAIL no path was timed"
            incr failures
            continue
        }
        set slack [sta::time_sta_ui [$worst slack]]
        set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
        if {$slack < 0} { incr failures }
        puts [format "flat %s %s %s: %s worst slack %.1f ps at %s" $mode $corner $check $verdict $slack \
            [get_full_name [$worst pin]]]
        foreach clock [all_clocks] {
            set path [lindex [find_timing_paths -path_delay $kind -scene $corner -from $clock -to $clock -group_path_count 1] 0]
            if {$path eq ""} continue
            puts [format "  within %-8s %8.1f ps at %s" [get_name $clock] [sta::time_sta_ui [$path slack]] \
                [get_full_name [$path pin]]]
        }
        if {$slack < 0} {
            report_checks -path_delay $kind -scene $corner -group_path_count 3 -digits 1
        }
    }
}
puts "flat $mode: [expr {$failures ? "FAIL" : "PASS"}] $::env(FLAT_TOP_NAME)"
exit [expr {$failures > 0}]
