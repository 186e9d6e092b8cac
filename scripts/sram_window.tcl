# =============================================================================
# sram_window.tcl : SRAM clock advance window from the SRAM paths
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

# Slack moves one for one with the SRAM branch's advance A: the SRAM inputs
# lose setup and gain hold, the paths from the SRAM outputs gain setup and
# lose hold. Each worst slack therefore bounds A.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

set clk [clock_network clk]
set registers [dict get $clk registers]
set srams [dict get $clk srams]
if {[llength $registers] == 0 || [llength $srams] == 0} {
    puts "FAIL sram_window no clk register or SRAM clock pins found"
    exit 1
}

# -----------------------------------------------------------------------------
# Worst slacks by SRAM and pin group
# -----------------------------------------------------------------------------

set slacks_by_pin [dict create]
foreach clock_pin $srams {
    set inst [get_cells -of_objects $clock_pin]
    set groups [dict create]
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {[string match *CLK $port]} continue
        set direction [get_property $pin direction]
        regsub {^[AB]_} $port {} field
        regsub {\[.*$} $field {} field
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {![finite $setup] && ![finite $hold]} continue
        set key "$direction $field"
        foreach {kind value} [list setup $setup hold $hold] {
            if {![finite $value]} continue
            if {![dict exists $groups $key $kind] || $value < [dict get $groups $key $kind]} {
                dict set groups $key $kind $value
            }
        }
    }
    dict set slacks_by_pin $clock_pin $groups
}

# The advance is read as the clock-tree check reads it, from nominal
# arrivals without the on-chip variation derates.
unset_timing_derate
set arrivals [lmap pin $registers {arrival $pin}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set bounds [dict create]
set rows 0
dict for {clock_pin groups} $slacks_by_pin {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    set advance [expr {$register_mean - [arrival $clock_pin]}]
    dict for {key slacks} $groups {
        lassign $key direction field
        set setup [expr {[dict exists $slacks setup] ? [dict get $slacks setup] : 1e9}]
        set hold  [expr {[dict exists $slacks hold] ? [dict get $slacks hold] : 1e9}]
        # inputs: setup caps A, hold floors it; outputs: the reverse
        if {$direction eq "input"} {
            set upper [expr {$advance + $setup}]
            set lower [expr {$advance - $hold}]
        } else {
            set upper [expr {$advance + $hold}]
            set lower [expr {$advance - $setup}]
        }
        puts [format "SRAM %-22s %-6s %-5s advance %.3f  setup %8.3f  hold %8.3f  A from %7.3f to %7.3f" \
            $name $direction $field $advance $setup $hold $lower $upper]
        incr rows
        foreach {side value} [list lower $lower upper $upper] {
            if {![dict exists $bounds $side] || \
                    ($side eq "lower" && $value > [lindex [dict get $bounds $side] 0]) || \
                    ($side eq "upper" && $value < [lindex [dict get $bounds $side] 0])} {
                dict set bounds $side [list $value "$name $direction $field"]
            }
        }
    }
}
if {$rows == 0} {
    puts "FAIL sram_window no timed SRAM pin found"
    exit 1
}
lassign [dict get $bounds lower] lower lower_by
lassign [dict get $bounds upper] upper upper_by
puts [format "PASS sram_window %s %s: the SRAM paths allow an advance of %.3f ns (%s) to %.3f ns (%s)" \
    $mode $corner $lower $lower_by $upper $upper_by]
