# ROUTED TOP OF THE FROZEN RELEASE
read_db $::env(ECO_START)
set block [ord::get_db_block]

# CONNECTIONS
# One line a cell or port, tab-separated, with the database's own names.
set channel [open $::env(ECO_OUT) w]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $channel [join [list port [$term getName] [string tolower [$term getIoType]] [$net getName]] "\t"]
}
foreach inst [$block getInsts] {
    set fields [list cell [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend fields "[[$iterm getMTerm] getName]=[$net getName]"
    }
    lappend fields "@[join [$inst getLocation] ,]"
    puts $channel [join $fields "\t"]
}
close $channel
puts "netlist: [llength [$block getInsts]] cells and [llength [$block getBTerms]] ports written"
