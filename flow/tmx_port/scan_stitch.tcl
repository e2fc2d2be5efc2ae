# SCAN CHAINS
# Chains 0 to 3 take the core_clk flops and chains 4 and 5 the rx_clk flops, so no chain crosses a clock
# domain and none needs a lockup latch. Flops are ordered by their global placement, in bands that run
# east and west in turn, and each domain's order is cut into equal chains.
# The flops behind each clock gate are kept together, in the order in which the bands first reach the
# gate's group. The tree balances gated branches only coarsely, so a hop from one gate's flops to
# another's costs hold buffers, and the first placement spent over 4,000 of them on such hops.
set block [ord::get_db_block]
set chains_per_domain {core_clk {0 1 2 3} rx_clk {4 5}}
set band_height [ord::microns_to_dbu 5.4]

# Clock ports that a net comes from, through clock gates, muxes and buffers.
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
        # Through a clock gate only its clock input leads back to the root.
        foreach input [$driver getITerms] {
            if {![$input isInputSignal]} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend sources {*}[clock_sources [$input getNet] visited]
        }
    }
    return [lsort -unique $sources]
}

proc flop_domain {inst} {
    array set visited {}
    set sources [clock_sources [[$inst findITerm CLK] getNet] visited]
    foreach clock {core_clk rx_clk} {
        if {$clock in $sources} { return $clock }
    }
    utl::error FLW 2 "[$inst getName] is clocked from none of core_clk and rx_clk ($sources)"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# FLOPS BY DOMAIN
array set flops {core_clk {} rx_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set location [$inst getLocation]
    set band [expr {[lindex $location 1] / $band_height}]
    set x [expr {$band % 2 ? -[lindex $location 0] : [lindex $location 0]}]
    lappend flops([flop_domain $inst]) [list $band $x [$inst getName] $inst]
}

# A synchronizer's second stage follows its first, so no chain ends on a first stage and the first stage
# feeds no flop outside its own synchronizer.
proc synchronizer_stage {inst} {
    if {[regexp {^(.*_sync)\.(meta|q)(\\?\[\d+\\?\])?(\$.*)?$} [$inst getName] -> base stage bit]} {
        return [list $stage "$base$bit"]
    }
    return {}
}

proc follow_synchronizers {order} {
    set firsts {}
    set seconds {}
    foreach inst $order {
        lassign [synchronizer_stage $inst] stage key
        if {$stage eq "meta"} { dict set firsts $key $inst }
        if {$stage eq "q"} { dict set seconds $key $inst }
    }
    set result {}
    foreach inst $order {
        lassign [synchronizer_stage $inst] stage key
        if {$stage eq "q" && [dict exists $firsts $key]} continue
        lappend result $inst
        if {$stage eq "meta" && [dict exists $seconds $key]} {
            lappend result [dict get $seconds $key]
        }
    }
    return $result
}

proc is_first_stage {inst} {
    expr {[lindex [synchronizer_stage $inst] 0] eq "meta"}
}

# The clock gate in front of a flop, or nothing for a flop on the root's net.
proc clock_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# STITCHING
foreach {domain chains} $chains_per_domain {
    set groups [dict create]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops($domain)]]] {
        set inst [lindex $entry 3]
        dict lappend groups [clock_gate $inst] $inst
    }
    set order [concat {*}[dict values $groups]]
    set order [follow_synchronizers $order]
    set count [llength $order]
    set start 0
    foreach chain $chains index [lsort -integer [lmap chain $chains { expr {$chain - [lindex $chains 0] + 1} }]] {
        set end [expr {($count * $index) / [llength $chains] - 1}]
        while {$end < $count - 1 && [is_first_stage [lindex $order $end]]} { incr end }
        set members [lrange $order $start $end]
        set start [expr {$end + 1}]

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }

        # The RTL ties each chain's output low; that tie is replaced by the last flop.
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        if {$tied ne "NULL"} {
            $out disconnect
            if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            }
        }
        $out connect $previous
        puts "scan chain $chain: $domain, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}
