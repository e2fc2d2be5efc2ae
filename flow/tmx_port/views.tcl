set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]

# One corner a session: with several loaded, every view would take the slow clock to output.
foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_*]] 0]
    }
}
read_db $::env(STAGE_DB)
read_spef $::env(VIEW_SPEF)

# The port budgets follow the routed tree, as at sign-off.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tmx_port_$corner $::env(VIEW_DIR)/tmx_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tmx_port.lef
}
