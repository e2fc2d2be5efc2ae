# SCAN FLOP SWAP
# Each plain flop becomes the scan flop of the same drive and threshold, under the same name. The kit's
# scan flops have only QN, as the plain ones, so D, CLK and QN keep their nets. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master_name]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 1 "no scan flop SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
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

puts "scan swap: $swapped flops became scan flops"
puts "scan swap: [llength $kept] flops with an asynchronous reset stay unscanned:"
foreach name [lsort $kept] {
    puts "  $name"
}
