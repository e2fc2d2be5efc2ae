lassign $argv netlist sdc file_list reports
set libs $::env(TOP_LIBS)

# LIBRARIES
# The SRAM's library goes last, because the first one read sets the units.
foreach lib $libs {
    read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_thread_count $::env(THREADS)

# SOURCES
set files [split [string trim [read [set channel [open $file_list]]]] "\n"]
close $channel
read_rtl -top tmx_top -blackbox tmx_port {*}$files

# REGISTERS
# Every register of the RTL keeps its own flip-flop, so the sign-off's RTL
# comparison can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

# REPORTS
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 5 > $reports/estimate.txt
write_netlist $netlist
