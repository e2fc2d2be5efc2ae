set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(ECO_REPORTS)
file mkdir $reports

# LIBRARIES
# The kit's folder holds two SIMPLE libraries; the earlier one is the flow's.
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach flavour {R L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_*]] 0]
        }
    }
}

# ROUTED DESIGN
read_db $::env(ECO_DB)
source $::env(PORT_FLOW_DIR)/wire_rc.tcl
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF (SS and FF) is read where a run on this same route left one; else the route is
# extracted here.
proc load_parasitics {spef_dir} {
    global platform reports
    if {$spef_dir ne ""} {
        read_spef -corner slow $spef_dir/SS.spef
        read_spef -corner fast $spef_dir/FF.spef
        return
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/eco.spef
    read_spef -corner slow $reports/eco.spef
    read_spef -corner fast $reports/eco.spef
}
load_parasitics [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Sign-off's extraction reads slews a few percent above this session's: a net at
# 318 ps here came out over the 320 ps limit there. The repair keeps 10% in hand.
set_max_transition 288 [current_design]

# MODE PINS
# scan_en and test_mode are constant in either mode, so case analysis leaves
# their trees without slews, while sign-off judges those too. Slews are counted
# and repaired with the two pins free.
set mode_value [string match *shift* $::env(ECO_SDC)]
proc free_mode_pins {} { unset_case_analysis [get_ports {scan_en test_mode}] }
proc hold_mode_pins {} { set_case_analysis $::mode_value [get_ports {scan_en test_mode}] }

# MISSES
proc report_misses {label} {
    global reports
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    free_mode_pins
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_limits.rpt
    hold_mode_pins
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label $setup $hold $slews $loads]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${label}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${label}_hold.rpt
    expr {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0}
}
if {![report_misses before]} {
    puts "eco: nothing to repair, the routed database is kept as it is"
    write_db $::env(ECO_OUT)
    exit
}

# CONNECTIONS BEFORE THE REPAIR
# A net is routed again when any of its pins changed or moved.
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [net_pins]

# REPAIR
remove_fillers
global_route -start_incremental
free_mode_pins
repair_design
hold_mode_pins
repair_timing -setup -hold -setup_margin 0 -hold_margin 5
detailed_placement
check_placement

set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/eco_route_drc.rpt -verbose 1
# Rows keep the threshold flavour of their cells, so every flavour's fillers are offered.
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement
write_db $::env(ECO_OUT)

# AFTER
load_parasitics ""
report_misses after
