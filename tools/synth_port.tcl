# Invoked as: gatesyn tools/synth_port.tcl OUT_DIR SDC DESKEW_DEPTH FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set deskew_depth [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# LIBRARIES
# Slow corner, three thresholds. Every ASAP7 library is in ps and fF, so the order sets nothing.
foreach vt {R L SL} {
    foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SIMPLE_${vt}VT} {
        set group [subst $group]
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and clock gates come only from the wrappers and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# DESIGN
if {$deskew_depth eq "default"} {
    read_rtl -top tmx_port $rtl_files
} else {
    read_rtl -top tmx_port -parameter DESKEW_DEPTH=$deskew_depth $rtl_files
}

# REGISTERS
# Registers keep their names, values and polarity, so that sign-off's register-by-register proofs can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/tmx_port.v
