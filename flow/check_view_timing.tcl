# =============================================================================
# check_view_timing.tcl : timing models read and compared in sta
# =============================================================================

set failed 0
proc verdict {name problems text} {
    if {[llength $problems]} {
        set ::failed 1
        set problems [lsort -unique $problems]
        puts "FAIL $name [join [lrange $problems 0 9] {; }]"
    } else {
        puts "PASS $name $text"
    }
}

# Each line holds a port, its direction, its role (clock or data) and its
# clocks, as the corner session found them on the layout.
set ports {}
set listing [open $::env(CHECK_PORTS)]
foreach line [split [string trim [read $listing]] \n] {
    lassign $line name direction role clocks
    dict set ports $name [list $direction $role $clocks]
}
close $listing

set clock_ports {}
dict for {name port} $ports {
    lassign $port direction role clocks
    if {$role eq "clock"} {
        foreach clock $clocks {
            dict set clock_ports $clock $name
        }
    }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The corners are listed from slow to fast. Each model is read for its own
# corner, as a top reads them.
set corners [dict keys $::env(CHECK_LIBS)]
define_corners {*}$corners
dict for {corner file} $::env(CHECK_LIBS) {
    read_liberty -corner $corner $file
}

# -----------------------------------------------------------------------------
# Ports and arcs of each model
# -----------------------------------------------------------------------------

foreach corner $corners {
    set problems {}
    set library [get_libs nettle_pse_$corner]
    set cell [$library find_liberty_cell nettle_pse]
    if {$cell eq "NULL"} {
        verdict liberty_$corner [list "no cell nettle_pse in library nettle_pse_$corner"] ""
        continue
    }

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set from] eq "NULL"} continue
        dict lappend arcs [list [[$arc_set from] name] [[$arc_set to] name]] [$arc_set role]
    }

    set timed 0
    dict for {name port} $ports {
        lassign $port direction role clocks
        set lib_port [$cell find_liberty_port $name]
        if {$lib_port eq "NULL"} {
            lappend problems "no pin $name"
            continue
        }
        if {[get_property $lib_port direction] ne $direction} {
            lappend problems "pin $name is [get_property $lib_port direction], the port $direction"
        }
        if {$role eq "clock" && ![get_property $lib_port is_clock]} {
            lappend problems "pin $name is no clock"
        }
        if {$role ne "data" || ![llength $clocks]} continue

        incr timed
        foreach clock $clocks {
            if {![dict exists $arcs [list [dict get $clock_ports $clock] $name]]} {
                lappend problems "pin $name has no arc from $clock"
            }
        }
    }

    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set lib_port [$iterator next]
        if {[$lib_port is_pwr_gnd] || [$lib_port is_bus]} continue
        if {![dict exists $ports [$lib_port name]]} {
            lappend problems "pin [$lib_port name] is no port of the layout"
        }
    }
    $iterator finish

    verdict liberty_$corner $problems "[get_name $library] ([file tail [dict get $::env(CHECK_LIBS) $corner]]):\
        [dict size $ports] pins, and each of the $timed ports with a clock has an arc from it"
}

# -----------------------------------------------------------------------------
# Clock-to-output
# -----------------------------------------------------------------------------

# A wrapper holds the macro with every port brought out, so that sta times
# the models' arcs with propagated clocks at each corner.
set top_index {}
dict for {name port} $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        dict set top_index $base [expr {[dict exists $top_index $base] ? max([dict get $top_index $base], $index) : $index}]
        dict set directions $base [lindex $port 0]
    } else {
        dict set top_index $name ""
        dict set directions $name [lindex $port 0]
    }
}
set wrapper [open $::env(CHECK_WRAPPER) w]
puts $wrapper "module nettle_pse_views ([join [dict keys $top_index] {, }]);"
dict for {base top} $top_index {
    set range [expr {$top eq "" ? "" : "\[$top:0\] "}]
    puts $wrapper "  [dict get $directions $base] $range$base;"
}
puts $wrapper "  nettle_pse u_block ([join [lmap base [dict keys $top_index] { format ".%s(%s)" $base $base }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $::env(CHECK_WRAPPER)
link_design nettle_pse_views

dict for {clock name} $clock_ports {
    create_clock -name $clock -period 10 [get_ports $name]
}
set_propagated_clock [all_clocks]

set outputs {}
dict for {name port} $ports {
    lassign $port direction role clocks
    if {$direction ne "output" || ![llength $clocks]} continue
    lappend outputs $name
    foreach clock $clocks {
        set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    }
}

# Latest and earliest arrival of an output at a corner, in ns.
proc arrival {name corner side} {
    set times {}
    foreach path [find_timing_paths -to [get_ports $name] -corner $corner -path_delay $side \
            -group_path_count 10 -endpoint_path_count 10] {
        lappend times [sta::time_sta_ui [$path data_arrival_time]]
    }
    if {![llength $times]} {
        return ""
    }
    expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}
}

set problems {}
set table [open $::env(CHECK_REPORT) w]
puts $table [format "%-14s %-6s %s" port side [join [lmap corner $corners { format %8s $corner }] " "]]
foreach name $outputs {
    foreach side {max min} {
        set times {}
        foreach corner $corners {
            set time [arrival $name $corner $side]
            if {$time eq ""} {
                lappend problems "$name has no $side path at the $corner corner"
                set time 0.0
            }
            lappend times $time
            dict lappend worst $corner,$side $time
        }
        puts $table [format "%-14s %-6s %s" $name $side [join [lmap time $times { format %8.3f $time }] " "]]
        for {set later 1} {$later < [llength $times]} {incr later} {
            if {[lindex $times $later] >= [lindex $times $later-1]} {
                lappend problems "$name $side [lindex $corners $later] [format %.3f [lindex $times $later]]\
                    not below [lindex $corners $later-1] [format %.3f [lindex $times $later-1]] ns"
            }
        }
    }
}
close $table

set summary [lmap corner $corners {
    format "%s %.3f to %.3f" $corner [tcl::mathfunc::min {*}[dict get $worst $corner,min]] \
        [tcl::mathfunc::max {*}[dict get $worst $corner,max]]
}]
verdict clock_to_output $problems "[llength $outputs] outputs, each faster at every corner than at the one\
    before, from the earliest to the latest ns: [join $summary {, }]"

if {$failed} {
    exit 1
}
