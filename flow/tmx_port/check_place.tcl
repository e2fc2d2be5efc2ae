set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures {}

# DESIGN
foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*]
    }
}
read_db $::env(STAGE_DB)
if {[info exists ::env(FAULT)]} {
    source $::env(FAULT)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $setup_text -> count]} {
    lappend failures "$count unconstrained endpoints"
    puts $setup_text
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$unconnected < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# TIMING
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set utilization [expr {100.0 * [rsz::utilization]}]
set summary [format "wns %.1f ps, tns %.1f ps, worst hold %.1f ps, utilization %.1f%%" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $utilization]
puts "placement: $summary"
set channel [open $report_dir/summary.txt w]
puts $channel $summary
close $channel

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS placement checks: every endpoint constrained, macros legal, supplies connected"
