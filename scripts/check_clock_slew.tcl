# =============================================================================
# check_clock_slew.tcl : clock tree slew against the constraints' limit
# =============================================================================

# -----------------------------------------------------------------------------
# Clock-path limits of the constraints
# -----------------------------------------------------------------------------

# Every set_max_transition is recorded on its way into the timer, so that a
# -clock_path limit is found however the constraint files build it.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition

proc set_max_transition {args} {
    global clock_limits
    set flags    [lsearch -all -inline -glob $args -*]
    set operands [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $flags} {
        set edges [lsearch -all -inline $flags -rise]
        lappend edges {*}[lsearch -all -inline $flags -fall]
        if {[llength $edges] == 0} {
            set edges {-rise -fall}
        }
        lassign $operands value objects
        foreach clock [get_clocks $objects] {
            foreach edge $edges {
                set key [list [get_name $clock] [string range $edge 1 end]]
                if {![dict exists $clock_limits $key] || $value < [dict get $clock_limits $key]} {
                    dict set clock_limits $key $value
                }
            }
        }
    }
    sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] clock_network.tcl]

# -----------------------------------------------------------------------------
# Slew at every pin of each tree
# -----------------------------------------------------------------------------

set name    clock_slew_${mode}_$corner
set checked 0
set over    {}
set worst   [list 0.0 none]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set network [clock_network $port]
    set pins [concat [get_ports $port] {*}[dict values $network]]
    if {[llength [dict get $network registers]] == 0} {
        puts "FAIL $name no register clock pins found under $port"
        exit 1
    }
    foreach pin $pins {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin] $clock_name]
            }
            if {[dict exists $clock_limits [list $clock_name $edge]]} {
                set limit [dict get $clock_limits [list $clock_name $edge]]
                incr checked
                if {$slew > $limit} {
                    lappend over [list $slew $limit [get_full_name $pin] $edge]
                }
            }
        }
    }
    puts [format "Clock %-5s %5d tree pins" $clock_name [llength $pins]]
}
lassign $worst worst_slew worst_pin worst_clock
set worst_text [format "worst %.3f ns at %s (%s)" $worst_slew $worst_pin $worst_clock]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[dict size $clock_limits] == 0} {
    puts "FAIL $name constraints/$mode.sdc sets no clock-path slew limit (set_max_transition -clock_path); $worst_text"
    exit 1
}
dict for {key limit} $clock_limits {
    puts [format "Limit %-5s %-4s %.3f ns" {*}$key $limit]
}
if {[llength $over] > 0} {
    set over [lsort -real -decreasing -index 0 $over]
    foreach item [lrange $over 0 9] {
        puts [format "Over: %.3f ns against %.3f ns at %s (%s)" {*}$item]
    }
    lassign [lindex $over 0] slew limit pin edge
    puts [format "FAIL %s %d pin edges over the clock-path limit, worst %.3f ns against %.3f ns at %s" \
        $name [llength $over] $slew $limit $pin]
    exit 1
}
puts "PASS $name $checked pin edges within the clock-path limit, $parasitics; $worst_text"
