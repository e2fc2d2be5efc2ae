# LIBRARIES, LAYOUT AND PARASITICS
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/eco.odb
read_spef -corner slow $::env(TOP_OUT)/eco.spef
read_spef -corner fast $::env(TOP_OUT)/eco.spef
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {kind corner args} {
    with_output_to_variable text { report_checks -path_delay $kind -scene $corner {*}$args }
    if {![regexp {([-0-9.]+)\s+slack \(} $text -> slack]} { return "" }
    return $slack
}

# RX PORTS AGAINST THE PARTITIONS' REGISTERS
# The rx clocks reach registers inside the partitions alone, so the port
# budgets, which count from the registers' mean arrival, find no reference at
# the top and count from the bare edge. Here each slack is moved by the mean
# arrival at the partition's rx registers: its pin plus the mean of the
# earliest and the latest tree path of its view. TOP_RX_REFERENCE=pin leaves
# the edge as it is.
set libs [dict create slow $::env(PORT_SLOW_LIB) fast $::env(PORT_FAST_LIB)]
set from_pin [expr {[info exists ::env(TOP_RX_REFERENCE)] && $::env(TOP_RX_REFERENCE) eq "pin"}]
set failed 0
foreach port {0 1 2 3} {
    set inputs [get_ports [list lane_rx$port* "scan_in\[[expr {6 * $port + 4}]\]" "scan_in\[[expr {6 * $port + 5}]\]"]]
    set outputs [get_ports [list "scan_out\[[expr {6 * $port + 4}]\]" "scan_out\[[expr {6 * $port + 5}]\]"]]
    foreach corner {slow fast} {
        set pin [get_pins u_port$port/rx_clk]
        lassign [partition_tree_path [dict get $libs $corner] [get_property $pin slew_max_rise] rx_clk] first last
        set shift [expr {$from_pin ? 0.0 : [clock_arrival $pin $corner] + ($first + $last) / 2.0}]
        set figures [list \
            input_setup [expr {[worst_slack max $corner -from $inputs] - $shift}] \
            input_hold [expr {[worst_slack min $corner -from $inputs] + $shift}] \
            output_setup [expr {[worst_slack max $corner -to $outputs] + $shift}] \
            output_hold [expr {[worst_slack min $corner -to $outputs] - $shift}]]
        set line [format "rx_clk%d %-4s reference %6.1f ps:" $port $corner $shift]
        foreach {name slack} $figures {
            append line [format "  %s %+.1f" $name $slack]
            if {$slack < 0} { incr failed }
        }
        puts $line
    }
}
if {$failed} {
    puts "FAIL $failed rx port figures miss against the partitions' registers"
    exit 1
}
puts "PASS every rx port meets its budget against the partitions' registers"
