# =============================================================================
# check_fill_timing.tcl : slack on the parasitics with metal fill
# =============================================================================

# The sign-off's extraction leaves the fill out. This check times one mode at
# one corner on the parasitics with fill (LAYOUT_SPEF), and holds the worst
# setup and hold slack of all paths, the ports' among them, to FILL_SETUP_MIN
# and FILL_HOLD_MIN.
source [file join [file dirname [info script]] clock_network.tcl]

if {![string match "SPEF *" $parasitics]} {
    puts "FAIL fill_timing_${mode}_$corner no parasitics with fill were read"
    exit 1
}

proc worst {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$args \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set name     fill_timing_${mode}_$corner
set setup    [worst max]
set hold     [worst min]
set ports    [worst max -from [all_inputs]]
set outputs  [worst max -to [all_outputs]]
if {$setup eq "" || $hold eq ""} {
    puts "FAIL $name no constrained path was found"
    exit 1
}
foreach {label value} [list "port inputs" $ports "port outputs" $outputs] {
    if {$value ne ""} {
        puts [format "Worst setup slack from %s: %.3f ns" $label $value]
    }
}
report_checks -path_delay max -fields {cap slew} -digits 3
report_checks -path_delay min -fields {cap slew} -digits 3

set failures {}
if {$setup < $::env(FILL_SETUP_MIN)} {
    lappend failures [format "setup %.3f ns under %.3f ns" $setup $::env(FILL_SETUP_MIN)]
}
if {$hold < $::env(FILL_HOLD_MIN)} {
    lappend failures [format "hold %.3f ns under %.3f ns" $hold $::env(FILL_HOLD_MIN)]
}
if {[llength $failures] > 0} {
    puts "FAIL $name [join $failures {, }]"
    exit 1
}
puts [format "PASS %s setup %+.3f ns (at least %.3f), hold %+.3f ns (at least %.3f), with fill" \
    $name $setup $::env(FILL_SETUP_MIN) $hold $::env(FILL_HOLD_MIN)]
