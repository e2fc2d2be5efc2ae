# PATH CLASSES
# A path takes the class of the first row whose pattern matches its start (from)
# or its end (to), as full names: a port, a register's pin, or u_portN/pin at the
# top, where the partition is a macro. Rows of level port serve the partition
# alone, top rows the top alone and flat, inner rows the partition's registers,
# alone and in each flat copy. Rows of mode shift serve shift mode alone.
#
#   level  mode   side  pattern                                          class
set class_table {
    port   any    from  {^lane_rx[^/]*$}                                 "lane_rx in"
    port   any    from  {^net_bus[^/]*$}                                 "net_bus in"
    port   any    from  {^sched_word[^/]*$}                              "sched_word in"
    port   any    from  {^hist_rdata[^/]*$}                              "replay read (hist_rdata in)"
    port   any    from  {^sched_valid$}                                  "sched_valid in"
    port   any    from  {^cfg_[^/]*$}                                    "cfg_* in"
    port   any    from  {^core_rst_n$}                                   "core_rst_n in"
    port   any    from  {^rx_rst_n$}                                     "rx_rst_n in"
    port   any    from  {^scan_in[^/]*$}                                 "scan_in"
    port   any    to    {^lane_tx[^/]*$}                                 "lane_tx out"
    port   any    to    {^net_out[^/]*$}                                 "net_out out"
    port   any    to    {^hist_(addr|ce|we|wdata)[^/]*$}                 "hist_* out"
    port   any    to    {^frz_req[^/]*$}                                 "frz_req out"
    port   any    to    {^sts_[^/]*$}                                    "sts_* out"
    port   any    to    {^scan_out[^/]*$}                                "scan_out"
    top    shift  from  {^scan_in[^/]*$}                                 "scan shift"
    top    shift  to    {^scan_out[^/]*$}                                "scan shift"
    top    shift  to    {^[^/]*/SI$}                                     "scan shift"
    top    any    from  {^(core_rst_n|rx_rst_n[0-3])$}                   "resets"
    top    any    from  {^hold_in$|^u_freeze\.hold_in_q}                 "hold network"
    top    any    to    {^hold_out$|^u_freeze\.hold_(in_q|out)}          "hold network"
    top    any    from  {^net_bus[^/]*$|^net_bus_q}                      "net bus in"
    top    any    to    {^net_bus_q}                                     "net bus in"
    top    any    to    {^net_(out|slot)}                                "net out"
    top    any    from  {^net_out}                                       "net out"
    top    any    from  {^u_(sched|hist)[0-3]\.u_ram/}                   "SRAM reads"
    top    any    to    {^u_(sched|hist)[0-3]\.u_ram/}                   "SRAM writes"
    top    any    from  {^u_freeze\.freeze}                              "freeze register"
    top    any    to    {^u_freeze\.}                                    "freeze register"
    top    any    from  {^u_(regs|ahb)\.|^ahb_}                          "register bridge"
    top    any    to    {^u_(regs|ahb)\.|^ahb_}                          "register bridge"
    top    any    from  {^u_sequencer\.}                                 "sequencer"
    top    any    to    {^u_sequencer\.}                                 "sequencer"
    top    any    from  {^lane_rx[^/]*$}                                 "lanes"
    top    any    to    {^lane_tx[^/]*$}                                 "lanes"
    top    any    from  {^u_core_reset_sync\.}                           "resets"
    top    any    to    {^u_core_reset_sync\.}                           "resets"
    top    any    from  {^scan_in[^/]*$}                                 "scan ports"
    top    any    to    {^scan_out[^/]*$}                                "scan ports"
    inner  any    to    {u_deskew\.}                                     "deskew and elastic write (rx_clk)"
    inner  any    to    {u_elastic\.(g_entry|write_|u_read_gray_sync)}   "deskew and elastic write (rx_clk)"
    inner  any    to    {u_elastic\.}                                    "elastic read (core_clk)"
    inner  any    to    {u_checker\.}                                    "checker CRC"
    inner  any    to    {u_scatter\.}                                    "scatter crossbar and queue"
    inner  any    to    {u_gather\.}                                     "gather crossbar"
    inner  any    to    {u_framer\.}                                     "framer CRC and history write"
    inner  any    to    {frz_req\[[0-9]+\]\$}                            "freeze request registers"
    inner  any    to    {[a-z]+_reset_n\$|u_rx_(ready|reset)_sync\.}     "resets and synchronizers"
}

# LEVEL
set level $::env(BASELINE_LEVEL)
set mode $::env(BASELINE_MODE)
set label "baseline $level $mode"
set out $::env(BASELINE_OUT)
set run ${level}_$mode
file mkdir $out/paths

proc fail {message} {
    puts "$::label: FAIL $message"
    ::baseline_exit 1
}
rename exit ::baseline_exit

# The rows for this level, inner ones under each copy's name when flat.
set rules {}
foreach {row_level row_mode side pattern class} $class_table {
    if {$row_mode ne "any" && $row_mode ne $mode} continue
    if {$row_level eq "inner"} {
        set prefix [expr {$level eq "flat" ? "^u_port\[0-3\]/" : "^"}]
        if {$level eq "top"} continue
        set pattern $prefix$pattern
    } elseif {$row_level eq "port" && $level ne "port"} {
        continue
    } elseif {$row_level eq "top" && $level eq "port"} {
        continue
    }
    lappend rules $side $pattern $class
}
set class_names [lsort -unique [lmap {side pattern class} $rules { set class }]]
lappend class_names other

proc class_of {from to} {
    foreach {side pattern class} $::rules {
        if {[regexp -- $pattern [expr {$side eq "from" ? $from : $to}]]} { return $class }
    }
    return other
}

# DESIGN
# Flat: the machinery of flat-timing, whose verdict lines are kept; its final
# exit is caught so that the classes are timed in the same session.
if {$level eq "flat"} {
    proc exit {{status 0}} { return -code error -errorcode [list FLAT_EXIT $status] "flat timing ended with $status" }
    set code [catch {source [file dirname [info script]]/flat_timing.tcl} message options]
    rename exit {}
    if {!$code || [lindex [dict get $options -errorcode] 0] ne "FLAT_EXIT" || ![info exists ::failures]} {
        fail "flat timing did not finish: $message"
    }
    set level flat
} else {
    define_corners slow fast
    foreach lib $::env(BASELINE_SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(BASELINE_FAST_LIBS) { read_liberty -corner fast $lib }
    set design [expr {$level eq "port" ? "tmx_port" : "tmx_top"}]
    foreach name {NETLIST SPEF_SS SPEF_FF SDC} {
        set path $::env(BASELINE_$name)
        if {![file exists $path]} { fail "no $path" }
        puts "$label: read [string tolower $name] [file normalize $path]"
    }
    foreach lib [concat $::env(BASELINE_SLOW_LIBS) $::env(BASELINE_FAST_LIBS)] {
        puts "$label: read liberty $lib"
    }
    read_verilog $::env(BASELINE_NETLIST)
    link_design $design
    read_spef -corner slow $::env(BASELINE_SPEF_SS)
    read_spef -corner fast $::env(BASELINE_SPEF_FF)
    report_parasitic_annotation

    # The port budgets count from the mean register arrival, which exists only
    # once the clocks are propagated, so the SDC is read twice.
    set ::clock_tree_built 1
    read_sdc $::env(BASELINE_SDC)
    set_propagated_clock [all_clocks]
    read_sdc $::env(BASELINE_SDC)
    set_propagated_clock [all_clocks]

    # Shift mode holds every scan mux on SI, as in flat-timing.
    if {$mode eq "shift"} {
        set disabled 0
        foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
            set_disable_timing -from CLK -to D $cell
            incr disabled
        }
        if {$level eq "port" && !$disabled} { fail "no scan flop found" }
        puts "$label: D checks of $disabled scan flops disabled"
    }
}

# PATH MAKE-UP
# Launch and capture clock arrivals and the port budget come from the report,
# cells and wires from the path's points: a point on a cell's output pin adds
# cell delay, one on an input pin or an output port adds wire delay.
proc ps {seconds} { sta::time_sta_ui $seconds }

proc make_up {path_end text} {
    set points [$path_end points]
    set first [get_full_name [[lindex $points 0] pin]]
    set lines [split $text \n]
    set at [lsearch -regexp $lines "\[v^\] [regsub -all {[][$.*+?(){}|\\^]} $first {\\&}] \\("]
    if {$at < 1} { fail "no start point $first in the report of [get_full_name [$path_end pin]]" }
    set before [lindex $lines $at-1]
    set budget_in ""
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S*\s*input external delay} $before -> delay time]} {
        set budget_in $delay
        set launch [expr {$time - $delay}]
    } elseif {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s} $before -> time]} {
        set launch $time
    } else {
        fail "no launch arrival before $first in the report of [get_full_name [$path_end pin]]"
    }

    set wire 0.0
    set cells 0
    set buffers 0
    set hold_cells 0
    set hold_named 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [ps [$point arrival]]
        set name [get_full_name $pin]
        set is_port [expr {[string first / $name] < 0}]
        set direction [get_property $pin direction]
        if {$previous ne "" && ($direction eq "input" || $is_port)} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        if {!$is_port && $direction eq "output"} {
            set cell [$pin instance]
            set master [get_property $cell ref_name]
            incr cells
            if {[regexp {^(BUF|HB)} $master]} { incr buffers }
            if {[regexp {^HB[0-9]xp67} $master]} { incr hold_cells }
            if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} { incr hold_named }
        }
        set previous $arrival
    }
    set arrival [ps [$path_end data_arrival_time]]
    set data [expr {$arrival - $launch - ($budget_in eq "" ? 0 : $budget_in)}]
    set budget $budget_in
    if {[$path_end is_output_delay]} { set budget [format %.1f [ps [$path_end margin]]] }
    set capture [ps [$path_end target_clk_delay]]
    if {[$path_end is_path_delay]} { set capture 0.0 }
    list launch [format %.1f $launch] capture [format %.1f $capture] cell [format %.1f [expr {$data - $wire}]] \
        wire [format %.1f $wire] cells $cells buffers $buffers hold_cells $hold_cells hold_named $hold_named \
        budget [expr {$budget eq "" ? "-" : $budget}]
}

# CLASSES BY CHECK
# Each endpoint counts once, in the class of its worst path.
set table [open $out/$run.classes.tsv w]
puts $table [join {level mode corner check class endpoints failing worst_ps start end launch_ps capture_ps \
    cell_ps wire_ps cells buffers hold_cells hold_named budget_ps report} \t]
set other_list [open $out/$run.other.txt w]
foreach {corner check kind} {slow setup max slow hold min fast hold min} {
    set ends [find_timing_paths -path_delay $kind -scene $corner -sort_by_slack \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { fail "no path timed for $check at $corner" }
    set seen {}
    foreach class $class_names {
        dict set found $class [dict create endpoints 0 failing 0 worst ""]
    }
    set others {}
    foreach path_end $ends {
        set end [get_full_name [$path_end pin]]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        set slack [ps [$path_end slack]]
        set start [get_full_name [$path_end startpoint]]
        set class [class_of $start $end]
        dict with found $class {
            incr endpoints
            if {$slack < 0} { incr failing }
            if {$worst eq ""} { set worst $path_end }
        }
        if {$class eq "other"} { lappend others [format "%8.1f  %s <- %s" $slack $end $start] }
    }
    puts $other_list "# $level $mode $corner $check: [llength $others] endpoints in no class"
    puts $other_list [join $others \n]

    # report_path_end takes the format of the last report_checks.
    with_output_to_variable ignored {
        report_checks -path_delay $kind -scene $corner -format full_clock_expanded -digits 2 -group_path_count 1
    }
    foreach class $class_names {
        set endpoints [dict get $found $class endpoints]
        set failing [dict get $found $class failing]
        set path_end [dict get $found $class worst]
        if {$path_end eq ""} {
            puts $table [join [list $level $mode $corner $check $class 0 0 - - - - - - - - - - - - -] \t]
            continue
        }
        set file paths/${level}_${mode}_${corner}_${check}_[regsub -all {[^A-Za-z0-9]+} $class _].rpt
        with_output_to_variable text { sta::report_path_end $path_end }
        set channel [open $out/$file w]
        puts $channel "# $level $mode $corner $check, class $class: $endpoints endpoints, $failing failing"
        puts $channel $text
        close $channel
        set parts [make_up $path_end $text]
        puts $table [join [list $level $mode $corner $check $class $endpoints $failing \
            [format %.1f [ps [$path_end slack]]] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] \
            {*}[dict values $parts] $file] \t]
    }
    set worst [lindex $ends 0]
    puts [format "%s %s %s: worst slack %.1f ps at %s, %d endpoints" $label $corner $check \
        [ps [$worst slack]] [get_full_name [$worst pin]] [dict size $seen]]
}
close $table
close $other_list
puts "$label: done"
::baseline_exit 0
