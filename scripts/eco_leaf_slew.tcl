# =============================================================================
# eco_leaf_slew.tcl : slew of the clock nets that the spare change joins
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

# Worst slew over each net's pins, and its sink count, at this corner
set limit [expr {double($::env(LEAF_LIMIT))}]
set failed 0
foreach net_name $::env(LEAF_NETS) {
    set net [get_nets -quiet $net_name]
    if {[llength $net] == 0} {
        puts "FAIL leaf_slew no net $net_name"
        exit 1
    }
    set worst 0.0
    set worst_pin none
    set sinks 0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            incr sinks
        }
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set verdict [expr {$worst < $limit ? "within" : "over"}]
    if {$worst >= $limit} {
        set failed 1
    }
    puts [format "leaf_slew %s %s %d sinks, worst %.4f ns at %s, %s %.3f ns" $corner $net_name $sinks $worst $worst_pin $verdict $limit]
}
exit $failed
