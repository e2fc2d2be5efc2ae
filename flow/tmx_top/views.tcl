# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own, because with several loaded the fast
# view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The SDC's budgets follow the routed tree, as at sign-off, so the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name tmx_top_$corner $::env(VIEW_DIR)/tmx_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tmx_top.lef
}
