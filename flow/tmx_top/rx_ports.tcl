# RX PORTS OUT OF REPAIR
# The rx clocks reach registers inside the partitions alone, so their ports'
# budgets count from the bare clock edge at this level, hundreds of ps before
# the registers that they mean. Repair would chase misses that are not there,
# and the lane nets may not be buffered anyway. The flow leaves these paths
# out; check_rx.tcl times them against the partitions' registers. The sign-off
# constraints keep them.
proc leave_rx_ports {} {
    foreach port {0 1 2 3} {
        set inputs [get_ports [list lane_rx$port* "scan_in\[[expr {6 * $port + 4}]\]" "scan_in\[[expr {6 * $port + 5}]\]"]]
        set outputs [get_ports [list "scan_out\[[expr {6 * $port + 4}]\]" "scan_out\[[expr {6 * $port + 5}]\]"]]
        set_false_path -from $inputs
        set_false_path -to $outputs
    }
}
