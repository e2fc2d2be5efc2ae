set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# DESIGN
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach flavour {R L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_*]] 0]
        }
    }
}
read_db $::env(STAGE_DB)
if {[info exists ::env(FAULT)]} {
    source $::env(FAULT)
}
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# CELL AREA
# Hold buffers are the repair's own, named hold*. Fill, decap and taps are no standard cells here.
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set hold_share [expr {100 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "cells %d, standard-cell area %.1f um2" $cells $cell_area]
puts [format "hold buffers %.1f um2, %.2f%% of the standard-cell area (target under 8%%)" $hold_area $hold_share]
puts [format "SLVT cells %.2f%% (target at most 28%%)" $slvt_share]
if {$hold_share >= 8.0} { lappend failures [format "hold buffers take %.2f%% of the standard-cell area" $hold_share] }
if {$slvt_share > 28.0} { lappend failures [format "SLVT cells are %.2f%% of the cells" $slvt_share] }

# CLOCK TREES
# Skew is counted between the registers of one domain, against the plan's 80 ps. The rx tree's mean
# latency at the slow corner must lie within 5% of its 350 ps target. core_clk's share of the top's
# 595 ps is only reported, since the top balances its own part to it.
foreach clock {core_clk rx_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$high - $low}]
        puts [format "%s at %s: latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" $clock $corner $low $high $mean $skew]
        if {$skew >= 80} { lappend failures [format "%s has %.1f ps of skew at %s" $clock $skew $corner] }
        if {$clock eq "rx_clk" && $corner eq "slow" && abs($mean - 350) > 17.5} {
            lappend failures [format "rx_clk reaches its registers %.1f ps after its pin on average, not 350 ps" $mean]
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS layout targets"
