# LIBRARIES AND GLOBAL ROUTES
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/grt.odb
source $::env(TOP_PLATFORM)/setRC.tcl
set out $::env(TOP_OUT)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# FILL
# Every row is filled, so that the wells run unbroken from tap to tap. Decap
# cells carry metal on M1, so they go in before routing, largest first, which
# also keeps the count of spacers low on a die that is mostly empty.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_MAX_LAYER) \
    -output_drc $out/route_drc.rpt -verbose 1

# SAVE
write_db $out/route.odb
write_def $out/route.def

# PARASITICS FOR THE ECO
# Extraction drops the router's patches, so it comes after the database is saved,
# and the ECO reads the SPEF rather than extracting again.
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $out/route.spef
