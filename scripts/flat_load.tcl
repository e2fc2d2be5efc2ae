# LIBRARIES
define_corners slow fast
foreach lib $::env(FLAT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLAT_FAST_LIBS) { read_liberty -corner fast $lib }

# FILES READ
proc full_path {path} {
    if {$path eq ""} { return "none" }
    file join [pwd] $path
}
set check $::env(FLAT_CHECK)
set top_name $::env(FLAT_TOP_NAME)
puts "$check: judges $top_name, with tmx_port behind each of its four copies"
foreach {level code} [list tmx_port PORT $top_name TOP] {
    puts "$check: $level netlist [full_path $::env(FLAT_${code}_NETLIST)]"
    puts "$check: $level parasitics SS [full_path $::env(FLAT_${code}_SPEF_SS)]"
    puts "$check: $level parasitics FF [full_path $::env(FLAT_${code}_SPEF_FF)]"
    puts "$check: $level layout DEF [full_path $::env(FLAT_${code}_DEF)]"
}

# NETLISTS
# The partition's final netlist stands behind each of its four copies, so the
# top links to its registers rather than to its timing view.
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tmx_top

# PARASITICS
foreach {corner code} {slow SS fast FF} {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF_$code)
    foreach port {0 1 2 3} {
        read_spef -corner $corner -path u_port$port $::env(FLAT_PORT_SPEF_$code)
    }
}
report_parasitic_annotation

# CONSTRAINTS
# The SDC is read twice: its port budgets count from the mean register
# arrival, which exists only once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
    source $::env(FLAT_FAULT)
}
