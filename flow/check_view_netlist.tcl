# =============================================================================
# check_view_netlist.tcl : netlist, constraints and parasitics timed in sta
# =============================================================================

foreach lib $::env(CHECK_CELL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design nettle_pse
read_sdc $::env(CHECK_SDC)

# Every net and pin of the parasitics must be found in the netlist.
with_output_to_variable messages { read_spef $::env(CHECK_SPEF) }
puts -nonewline $messages
set missing [regexp -all -line -inline {^Warning.* not found\.$} $messages]

proc worst_slack {side} {
    get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack
}
set setup [worst_slack max]
set hold  [worst_slack min]

set name netlist_$::env(CHECK_MODE)_$::env(CHECK_CORNER)
set problems {}
if {[llength $missing]} {
    lappend problems "[llength $missing] names of the parasitics are not in the netlist, first [lindex $missing 0]"
}
if {$setup < 0 || $hold < 0} {
    lappend problems [format "setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
}

if {[llength $problems]} {
    puts "FAIL $name [join $problems {; }]"
    exit 1
}
puts [format "PASS %s setup slack %.3f ns, hold slack %.3f ns, every name of the parasitics in the netlist" \
    $name $setup $hold]
