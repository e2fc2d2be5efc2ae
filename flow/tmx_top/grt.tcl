# LIBRARIES AND CLOCK TREE
source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_OUT)/cts.odb
source $::env(TOP_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
set out $::env(TOP_OUT)

# The port budgets follow the tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rx_ports.tcl
leave_rx_ports

# GLOBAL ROUTE
# Clocks stay on M4 and above, off the crowded lower layers.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
global_route -congestion_report_file $out/congestion.rpt -verbose
write_db $out/routed_global.odb

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# No repair_design here: on global routes it buffers thousands of nets into
# and over the partitions for sharper edges that no limit asks for, and their
# detours cost more slack than they save. Real limit misses are left to the ECO.
global_route -start_incremental
set margin $::env(TOP_SETUP_MARGIN)
if {[info exists ::env(TOP_GRT_SETUP_MARGIN)] && $::env(TOP_GRT_SETUP_MARGIN) ne ""} { set margin $::env(TOP_GRT_SETUP_MARGIN) }
repair_timing -setup -setup_margin $margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# SAVE
write_db $out/grt.odb
write_def $out/grt.def
write_guides $out/grt.guide

# REPORTS
estimate_parasitics -global_routing
report_clock_tree [offset_pins]
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -scene fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
