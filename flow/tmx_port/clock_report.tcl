# CLOCK LATENCY AND SKEW
# Latency of each clock's rising-edge registers at every corner, from the measure that the port
# budgets use. Clock gates are no sinks and are left out.
foreach clock {core_clk rx_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "clock %-8s %-5s registers %5d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
            $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}
