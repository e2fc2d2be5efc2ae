# SMALL GATED NETS
# The tree builder can leave a gated net of ten registers or fewer without a tree cell, which
# sign-off counts as no tree. Give each such net a buffer of its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} { incr registers } { incr others }
    }
    if {$others > 0 || $registers == 0 || $registers > 10} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
        -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    puts "post_cts: buffered [$net getName] ($registers registers)"
}

# RX CLOCK INSERTION
# The rx tree alone reaches its registers about 200 ps after the pin, against the plan's 350 ps. Buffers
# between the pin and the scan clock mux make up the rest. They are common to every rx register, so
# they add no skew, and only the lane inputs' hold grows with them (about 100 hold buffers).
set ::clock_tree_built 1
source $::env(PORT_SDC)
estimate_parasitics -placement
proc rx_mean_latency {} {
    set pins [dict get [::clock_arrival::sinks rx_clk] slow]
    expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}
set delay_buffers 0
# The routed tree reaches its registers about 15 ps sooner than this estimate, so the
# estimate is taken up to the 350 ps target itself.
# With PORT_RX_NEAREST, a buffer goes in only if the step that the last one made would bring the
# estimate nearer the target, since a whole step overshot it by 22 ps once routed.
set step 0.0
while {[set before [rx_mean_latency]] < 350 && $delay_buffers < 12} {
    if {[info exists ::env(PORT_RX_NEAREST)] && $step > 0 && $before + $step - 350 > 350 - $before} break
    insert_buffer -net rx_clk -buffer_cell BUFx2_ASAP7_75t_R -buffer_name rx_clk_delay -net_name rx_clk_delay
    incr delay_buffers
    estimate_parasitics -placement
    set step [expr {[rx_mean_latency] - $before}]
}
puts [format "post_cts: %d buffers ahead of the rx clock mux, mean rx latency %.1f ps" $delay_buffers [rx_mean_latency]]

# PORT BUDGETS ON THE TREE
# The budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again on the finished tree.
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PORT_FLOW_DIR)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min

# PORT BUFFERS
# The inputs that PORT_HELD_INPUTS names get a port buffer where the placement stage left them
# none, and the nets from their pins to the buffers are held, so that repair can neither remove
# the buffer nor put logic on the pin. Their hold delay then goes behind the buffer.
if {[info exists ::env(PORT_HELD_INPUTS)]} {
    foreach port [get_ports $::env(PORT_HELD_INPUTS)] {
        set name [get_full_name $port]
        set net [get_nets -of_objects $port]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {!([llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]])} {
            set label [regsub -all {[^A-Za-z0-9]+} $name _]
            insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_${label} \
                -net_name port_${label}
            puts "post_cts: port buffer on $name"
        }
        set_dont_touch [get_nets -of_objects $port]
    }
}

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
