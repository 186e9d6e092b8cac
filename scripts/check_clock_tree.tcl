# =============================================================================
# check_clock_tree.tcl : clock skew and insertion delay at one corner
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

# The SRAM clock pins hang on an early branch. Its advance on the mean of the
# register tree is held to the grade's range at each corner that the window
# names (LAYOUT_ADVANCE_WINDOW: corner, least and most in ns, repeated).
set advance_window [dict create]
foreach {window_corner window_least window_most} $::env(LAYOUT_ADVANCE_WINDOW) {
    dict set advance_window $window_corner [list $window_least $window_most]
}
if {![dict exists $advance_window slow]} {
    puts "FAIL clock_tree_$corner the SRAM advance window names no slow corner: $::env(LAYOUT_ADVANCE_WINDOW)"
    exit 1
}

# Insertion delays are read without the on-chip variation derates, so that
# skew is the spread of nominal arrivals at this corner.
unset_timing_derate

# Rise arrival at a pin, from the clock source, in ns.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc spread {pins} {
    set arrivals [lmap pin $pins {arrival $pin}]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most  [tcl::mathfunc::max {*}$arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $least $mean $most]
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

set clk  [clock_network clk]
set hclk [clock_network hclk]

set faults  {}
set figures {}
set means   [dict create]
foreach {label pins} [list \
        "clk registers" [dict get $clk registers] \
        "clk SRAMs"     [dict get $clk srams] \
        "hclk"          [dict get $hclk registers]] {
    if {[llength $pins] == 0} {
        lappend faults "no $label clock pins found"
        continue
    }
    lassign [spread $pins] least mean most
    set skew [expr {$most - $least}]
    puts [format "Clock %-14s %5d pins  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $label [llength $pins] $least $most $mean $skew]
    dict set means $label $mean
    lappend figures [format "%s insertion %.3f skew %.3f" $label $mean $skew]
}
foreach {label pins} [list clk [dict get $clk others] hclk [dict get $hclk others]] {
    if {[llength $pins] > 0} {
        puts "Clock $label also reaches [llength $pins] pins of other logic, first [get_full_name [lindex $pins 0]]"
    }
}

# -----------------------------------------------------------------------------
# SRAM branch advance
# -----------------------------------------------------------------------------

if {[llength [dict get $clk registers]] > 0 && [llength [dict get $clk srams]] > 0} {
    set register_mean [dict get $means "clk registers"]
    set advances [lmap pin [dict get $clk srams] {expr {$register_mean - [arrival $pin]}}]
    set least [tcl::mathfunc::min {*}$advances]
    set most  [tcl::mathfunc::max {*}$advances]
    puts [format "Clock SRAM advance on the register mean: %.3f to %.3f ns" $least $most]
    lappend figures [format "SRAM advance %.3f to %.3f" $least $most]
    if {[dict exists $advance_window $corner]} {
        lassign [dict get $advance_window $corner] advance_least advance_most
        if {$least < $advance_least || $most > $advance_most} {
            lappend faults [format "SRAM clock advance is %.3f to %.3f ns, outside %.2f to %.2f ns" \
                $least $most $advance_least $advance_most]
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Insertion is the mean of each branch.
set summary "$mode, $parasitics: [join $figures {, }] ns"
if {[llength $faults] > 0} {
    puts "FAIL clock_tree_$corner [join $faults {; }] ($summary)"
    exit 1
}
puts "PASS clock_tree_$corner $summary"
