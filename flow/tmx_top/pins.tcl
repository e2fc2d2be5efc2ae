# RELEASED PINS
# A speed grade keeps the released top's pins, fixed from its layout, so the placer has none left.
if {[info exists ::env(TOP_FIXED_PINS)] && $::env(TOP_FIXED_PINS) ne ""} {
    source $::env(TOP_FIXED_PINS)
    return
}

# LANE PINS
# Each lane, rx clock and rx reset port stands on the south edge right under the
# partition pin that it feeds, on the same layer, so its wire is a straight drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports {lane_rx* lane_tx* rx_clk* rx_rst_n*}] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set partition_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tmx_port"} {
            set partition_pin $iterm
        }
    }
    if {$partition_pin eq ""} {
        error "$name reaches no partition pin"
    }
    set shape [lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$partition_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
}

# NORTH PINS
# Regions by interface come from the generated floorplan.
place_pins -hor_layers M4 -ver_layers $::env(TOP_PIN_LAYERS) -corner_avoidance 5
