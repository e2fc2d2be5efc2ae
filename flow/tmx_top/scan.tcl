# SCAN FLOP SWAP
# Each plain flop of the top becomes the scan flop of the same drive and threshold, under the
# same name, so D, CLK and QN keep their nets and SE takes scan_en. The reset synchronizer's
# flops have an asynchronous reset, which no scan flop of the kit has, and stay as they are.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
                lappend kept "[$inst getName] ($master_name)"
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            utl::error FLW 11 "no scan flop SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
        }

        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        $scan_inst setLocation {*}$location
        $scan_inst setOrient $orient
        $scan_inst setPlacementStatus $status
        foreach {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect

    puts "scan swap: $swapped flops became scan flops, [llength $kept] stay unscanned"
    foreach name [lsort $kept] {
        puts "  $name"
    }
}

# SCAN CHAINS
# Chains 24 and 25 take the core_clk flops and chain 26 the hclk flops, so no chain crosses a
# clock domain. The die is wide and low, so flops are ordered by their global placement in
# columns that run north and south in turn from the west, and the core_clk order is cut into
# a west and an east chain of equal length. Flops on one clock net stay together, which keeps
# a clock gate's group whole.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set chains_per_domain {core_clk {24 25} hclk {26}}
    set column_width [ord::microns_to_dbu 5.4]

    array set flops {core_clk {} hclk {}}
    set domain_of_net [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            utl::error FLW 12 "[$inst getName] already has its scan input connected"
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {![dict exists $domain_of_net [$clock_net getName]]} {
            array unset visited
            set sources [clock_sources $clock_net visited]
            set domains [lmap clock {core_clk hclk} { if {$clock in $sources} { set clock } else continue }]
            if {[llength $domains] != 1} {
                utl::error FLW 13 "[$inst getName] is clocked from [join $sources {, }], not from one of core_clk and hclk"
            }
            dict set domain_of_net [$clock_net getName] [lindex $domains 0]
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend flops([dict get $domain_of_net [$clock_net getName]]) [list $column $along [$inst getName] $inst [$clock_net getName]]
    }

    foreach {domain chains} $chains_per_domain {
        set groups [dict create]
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops($domain)]]] {
            dict lappend groups [lindex $entry 4] [lindex $entry 3]
        }
        set order [follow_synchronizers [concat {*}[dict values $groups]]]
        set count [llength $order]
        if {$count < [llength $chains]} {
            utl::error FLW 14 "$count $domain flops for chains $chains"
        }

        set start 0
        set index 0
        foreach chain $chains {
            incr index
            set end [expr {($count * $index) / [llength $chains] - 1}]
            while {$end < $count - 1 && [lindex [synchronizer_stage [lindex $order $end]] 0] eq "meta"} { incr end }
            set members [lrange $order $start $end]
            set start [expr {$end + 1}]
            if {[lindex [synchronizer_stage [lindex $members end]] 0] eq "meta"} {
                utl::error FLW 15 "chain $chain would end on the first stage [[lindex $members end] getName]"
            }

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set iterm [$inst findITerm QN]
                if {[$iterm getNet] eq "NULL"} {
                    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                }
                set previous [$iterm getNet]
            }

            set out [$block findBTerm "scan_out\[$chain\]"]
            set tied [$out getNet]
            if {$tied ne "NULL"} {
                $out disconnect
                drop_constant $tied
            }
            $out connect $previous
            puts "chain $chain: [llength $members] flops, $domain, [[lindex $members 0] getName] to [[lindex $members end] getName]"
        }
    }
}

# Clock ports that a net comes from, through muxes, gates and buffers.
proc clock_sources {net seen} {
    upvar $seen visited
    if {$net eq "NULL" || [info exists visited([$net getName])]} { return {} }
    set visited([$net getName]) 1
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend sources [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        foreach input [$driver getITerms] {
            if {![$input isInputSignal]} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend sources {*}[clock_sources [$input getNet] visited]
        }
    }
    return [lsort -unique $sources]
}

proc synchronizer_stage {inst} {
    if {[regexp {^(.*_sync)\.(meta|q)(\\?\[\d+\\?\])?(\$.*)?$} [$inst getName] -> base stage bit]} {
        return [list $stage "$base$bit"]
    }
    return {}
}

# A synchronizer's second stage follows its first, so the first stage feeds no flop outside
# its own synchronizer and no chain can end on it.
proc follow_synchronizers {order} {
    set seconds [dict create]
    foreach inst $order {
        lassign [synchronizer_stage $inst] stage key
        if {$stage eq "q"} { dict set seconds $key $inst }
    }
    set firsts [dict create]
    foreach inst $order {
        lassign [synchronizer_stage $inst] stage key
        if {$stage eq "meta" && [dict exists $seconds $key]} { dict set firsts $key $inst }
    }
    set result {}
    foreach inst $order {
        lassign [synchronizer_stage $inst] stage key
        if {$stage eq "q" && [dict exists $firsts $key]} continue
        lappend result $inst
        if {[dict exists $firsts $key] && $stage eq "meta"} {
            lappend result [dict get $seconds $key]
        }
    }
    return $result
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

# The RTL ties the top's scan outputs low through a tie cell and buffers. Each buffer goes
# with its chain's old output net, and the tie cell with the last of them.
proc drop_constant {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads > 0 || ![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} return
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        puts "scan chains: [$driver getName] ([[$driver getMaster] getName]) removed from the old scan output"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}
