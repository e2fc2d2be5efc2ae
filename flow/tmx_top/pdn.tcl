# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The grid ends on M7, whose straps are the supply pins. Their centres come
# from the floorplan geometry, VDD first.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 and M6 straps are about twice the partition's width: the SRAMs draw their
# current across them from M7 straps whose drop points stand up to 20 um away.
# The M6 straps keep 2.4 um off the partitions' north edge, where the wires
# into the partition pins need the room.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
# A speed grade can widen them and set them closer (TOP_M6_STRAP_WIDTH, _PITCH and _OFFSET)
# where its logic draws more current.
proc m6_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set m6_width [m6_setting TOP_M6_STRAP_WIDTH 0.544]
set m6_pitch [m6_setting TOP_M6_STRAP_PITCH 5.4]
set m6_offset [m6_setting TOP_M6_STRAP_OFFSET 2.7]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
set strap_width [dict get $m7_straps width]
set strap_pitch [dict get $m7_straps pitch]
# The offset places the centre of the first strap, not its edge.
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $strap_pitch -starts_with POWER \
    -spacing [expr {[dict get $m7_straps vss] - [dict get $m7_straps vdd] - $strap_width}] \
    -offset [dict get $m7_straps vdd]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Rails on M4 across the macro, joined by the M5 straps that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY MX R180} -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITIONS
# Supplies arrive on M6 and are joined to the M7 straps overhead.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tmx_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tmx_port"} continue
    set inst
}]

# BUNDLES OVER THE PARTITIONS
# Each M7 strap over a partition gets three more of its net on either side, 0.64 apart,
# stitched to every partition pin they cross. A drop point can lie 38 um from the end of
# its strap over a partition, and a lone strap there held most of the top's drop. M7
# carries no signal over the partitions, so the bundles cost no tracks.
set dbu [$block getDbUnitsPerMicron]
set bundle_shifts {-1.92 -1.28 -0.64 0.64 1.28 1.92}
# The via is the one that the grid made where an M7 strap crosses a partition pin.
set rail_height 0
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    foreach pin [$mterm getMPins] {
        foreach shape [$pin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                set rail_height [$shape getDY]
            }
        }
    }
}
set via_pattern [format "via6_7_%d_%d_*" [expr {round($strap_width * 1000)}] \
    [expr {round($rail_height * 1000.0 / $dbu)}]]
set bundle_via ""
foreach via [$block getVias] {
    if {[string match $via_pattern [$via getName]]} {
        set bundle_via $via
    }
}
if {$bundle_via eq ""} {
    error "no M6 to M7 via over the partitions to stitch the bundles with"
}
set half_width [expr {round($strap_width * $dbu / 2)}]
foreach partition $partitions {
    set transform [$partition getTransform]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} continue
        set wire [lindex [$net getSWires] 0]
        set rails {}
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} continue
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend rails [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        set west [tcl::mathfunc::max {*}[lmap rail $rails { lindex $rail 0 }]]
        set east [tcl::mathfunc::min {*}[lmap rail $rails { lindex $rail 2 }]]
        set south [tcl::mathfunc::min {*}[lmap rail $rails { lindex $rail 1 }]]
        set north [tcl::mathfunc::max {*}[lmap rail $rails { lindex $rail 3 }]]
        set centre [dict get $m7_straps [string tolower [$net getName]]]
        set strap [expr {$centre + ceil(($west / double($dbu) - $centre - 2.0) / $strap_pitch) * $strap_pitch}]
        for {} {$strap * $dbu < $east + 2.0 * $dbu} {set strap [expr {$strap + $strap_pitch}]} {
            foreach shift $bundle_shifts {
                set x [expr {round(($strap + $shift) * $dbu)}]
                if {$x - $half_width < $west || $x + $half_width > $east} continue
                odb::dbSBox_create $wire [$tech findLayer M7] [expr {$x - $half_width}] $south \
                    [expr {$x + $half_width}] $north STRIPE
                foreach rail $rails {
                    odb::dbSBox_create $wire $bundle_via $x [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}] STRIPE
                }
            }
        }
    }
}
