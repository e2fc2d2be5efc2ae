source [file dirname [info script]]/flat_load.tcl

proc fail {message} {
    puts "offset-table: FAIL $message"
    exit 1
}

# Rising clock arrival at a pin, midway between early and late, in ps.
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2.0}
}

# OFFSET SINKS
# Early sinks lose hold on the paths they launch, late sinks on the paths they capture.
set sinks {}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_SRAM_MASTER)" *]
if {[llength $srams] != 8} {
    fail "[llength $srams] cells of $::env(FLAT_SRAM_MASTER) found, 8 expected"
}
foreach sram $srams {
    set clock_pin [get_pins -quiet [get_full_name $sram]/clk]
    if {$clock_pin eq ""} { fail "[get_full_name $sram] has no clk pin" }
    lappend sinks [list $clock_pin $::env(FLAT_SRAM_OFFSET) launch]
}

set freeze [get_cells -quiet $::env(FLAT_FREEZE_REGISTER)]
if {$freeze eq ""} { fail "no register $::env(FLAT_FREEZE_REGISTER)" }
set freeze_clock {}
set freeze_data {}
foreach pin [get_pins -of_objects $freeze -filter "direction == input"] {
    if {[sta::is_clock $pin]} { lappend freeze_clock $pin } else { lappend freeze_data $pin }
}
if {[llength $freeze_clock] != 1} {
    fail "$::env(FLAT_FREEZE_REGISTER) has [llength $freeze_clock] clock pins, 1 expected"
}
lappend sinks [list [lindex $freeze_clock 0] $::env(FLAT_FREEZE_OFFSET) capture $freeze_data]

# A grade's late registers, when it names them, capture late like the freeze register.
if {[info exists ::env(FLAT_LATE_REGISTERS)] && $::env(FLAT_LATE_REGISTERS) ne ""} {
    set late [get_cells -quiet $::env(FLAT_LATE_REGISTERS)]
    if {$late eq ""} { fail "no late register $::env(FLAT_LATE_REGISTERS)" }
    foreach register $late {
        set clock {}
        set data {}
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend clock $pin } else { lappend data $pin }
        }
        if {[llength $clock] != 1} { fail "[get_full_name $register] has [llength $clock] clock pins, 1 expected" }
        lappend sinks [list [lindex $clock 0] $::env(FLAT_LATE_OFFSET) capture $data]
    }
}
set sink_names [lmap sink $sinks { get_full_name [lindex $sink 0] }]

# BALANCED LATENCY
# Mean over every core_clk register of the hierarchy, clock gates and offset sinks left out.
set count 0
set total(slow) 0.0
set total(fast) 0.0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $sink_names} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    foreach scene {slow fast} {
        set total($scene) [expr {$total($scene) + [arrival $pin $scene]}]
    }
    incr count
}
if {!$count} { fail "no core_clk registers" }
foreach scene {slow fast} {
    set balanced($scene) [expr {$total($scene) / $count}]
}
puts [format "offset-table: balanced core_clk latency %.1f ps at SS, %.1f ps at FF, mean of %d registers" \
    $balanced(slow) $balanced(fast) $count]

# OFFSETS AND HOLD COST
puts [format "offset-table: %-32s %7s %7s %7s %8s %8s  %s" sink target SS FF "hold FF" "offset" "worst hold path at FF"]
set rows {}
foreach sink $sinks {
    lassign $sink pin target side data_pins
    set name [get_full_name $pin]
    foreach scene {slow fast} {
        set offset($scene) [expr {[arrival $pin $scene] - $balanced($scene)}]
    }
    if {$side eq "launch"} {
        set path [lindex [find_timing_paths -path_delay min -scene fast -from $pin -sort_by_slack -group_path_count 1] 0]
    } else {
        set path [lindex [find_timing_paths -path_delay min -scene fast -to $data_pins -sort_by_slack -group_path_count 1] 0]
    }
    if {$path eq ""} { fail "no hold path $side at $name at FF" }
    set slack [sta::time_sta_ui [$path slack]]
    if {$side eq "launch"} {
        set ends "to [get_full_name [get_property $path endpoint]]"
    } else {
        set ends "from [get_full_name [get_property $path startpoint]] at [get_property [get_property $path endpoint] lib_pin_name]"
    }
    lappend rows [format "offset-table: %-32s %+7d %+7.1f %+7.1f %+8.1f %8.1f  %s" $name $target \
        $offset(slow) $offset(fast) $slack [expr {abs($offset(fast))}] $ends]
}
puts [join [lsort $rows] \n]
puts "offset-table: figures in ps. hold FF is the worst hold slack of the paths that the offset tightens, offset the part of it that the offset at FF takes"

# HOLD BUFFERS
# Areas from the LEFs of the standard cells. Taps, fillers and decaps are not standard-cell area.
set sizes {}
foreach lef $::env(FLAT_CELL_LEFS) {
    set channel [open $lef]
    set macro {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)\s*$} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro {}
        }
    }
    close $channel
}
if {![dict size $sizes]} { fail "no cell sizes in $::env(FLAT_CELL_LEFS)" }

set top_name $::env(FLAT_TOP_NAME)
foreach level [list tmx_port $top_name] {
    set cells($level) 0
    set area($level) 0.0
    set holds($level) 0
    set hold_area($level) 0.0
}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![dict exists $sizes $master]} { fail "no LEF size for $master" }
    set name [get_full_name $cell]
    if {[regexp {^u_port0/(.*)$} $name -> local]} {
        set level tmx_port
    } elseif {[regexp {^u_port\d/} $name]} {
        continue
    } else {
        set level $top_name
        set local $name
    }
    set size [dict get $sizes $master]
    incr cells($level)
    set area($level) [expr {$area($level) + $size}]
    if {[regexp {^(.*/)?hold\d+$} $local]} {
        incr holds($level)
        set hold_area($level) [expr {$hold_area($level) + $size}]
    }
}
foreach level [list tmx_port $top_name] {
    if {!$cells($level)} { fail "$level has no standard cells" }
    puts [format "offset-table: hold buffers %s %d cells, %.1f um2, %.2f%% of %.1f um2 standard-cell area (%d cells)" \
        $level $holds($level) $hold_area($level) [expr {100.0 * $hold_area($level) / $area($level)}] \
        $area($level) $cells($level)]
}
puts "offset-table: every figure of $::env(FLAT_TOP_NAME) measured"
