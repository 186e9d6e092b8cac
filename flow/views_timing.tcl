# =============================================================================
# views_timing.tcl : timing model of one mode at one corner
# =============================================================================

# Only this corner's libraries are loaded, so that no other corner's delays
# can reach its model.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The corner's parasitics with the metal fill, from the flow
read_spef $::env(VIEW_SPEF)

# -----------------------------------------------------------------------------
# Slack on the extracted layout
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name nettle_pse_$::env(VIEW_MODE)_$::env(VIEW_CORNER) -cell_name nettle_pse \
    $::env(VIEW_LIB)

# -----------------------------------------------------------------------------
# Clocks of the ports
# -----------------------------------------------------------------------------

# Each port with its role and the clocks of the registers that it reaches or
# that drive it. The model must have an arc from each of these clocks.
proc path_clocks {side port property} {
    set clocks {}
    foreach path [find_timing_paths $side $port -path_delay min_max \
            -group_path_count 1000 -endpoint_path_count 1] {
        set clock [get_property $path $property]
        if {$clock ne ""} {
            lappend clocks [get_name $clock]
        }
    }
    return [lsort -unique $clocks]
}

set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend port_clocks [get_name $source] [get_name $clock]
    }
}

set listing [open $::env(VIEW_PORTS) w]
foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
    if {[dict exists $port_clocks $port]} {
        puts $listing [list $port input clock [dict get $port_clocks $port]]
    } else {
        puts $listing [list $port input data [path_clocks -from [get_ports $port] endpoint_clock]]
    }
}
foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    puts $listing [list $port output data [path_clocks -to [get_ports $port] startpoint_clock]]
}
close $listing
