source [file dirname [info script]]/flat_load.tcl

# SLACK
# The worst path over all clocks decides. The worst path within each clock is
# printed beside it, because the top's constraints name no exception for the
# crossings inside the partitions, which its own constraints bound.
set mode $::env(FLAT_MODE)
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
exit [expr {$failures > 0}]
