# =============================================================================
# eco_timing.tcl : timing repair on the extracted routed database
# =============================================================================

# Repair on estimated wires leaves the SRAM data inputs short of the hold
# margin at the fast corner, so the routed database is extracted and repaired
# once for each mode, one session each, and routed again around the changes.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set mode  $::env(ECO_MODE)

# The platform's RC script sets every cut to a tenth of the resistance that
# the technology LEF gives, with which sign-off extracts. On a net of many
# vias that hid 0.14 ns of setup, so the LEF's values are put back before
# any extraction here.
set tech_lef [open $::env(TECH_LEF)]
set cut_layer ""
foreach line [split [read $tech_lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer_name $name
        set cut_layer ""
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut_layer $layer_name
    } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
        puts "ECO: cut $cut_layer at $ohms ohm"
        set cut_layer ""
    }
}
close $tech_lef

# -----------------------------------------------------------------------------
# Slack on extracted parasitics
# -----------------------------------------------------------------------------

proc worst_slack {delay corner} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_eco_slack {label} {
    extract_parasitics -ext_model_file $::rules -for_timing
    puts [format "ECO: %s %s, setup %.3f ns slow, hold %.3f ns fast, hold %.3f ns slow" $::mode $label \
        [worst_slack max slow] [worst_slack min fast] [worst_slack min slow]]
}

report_eco_slack before

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Setup is repaired to its margin and power is recovered in the functional
# mode alone, because the shift mode's slack would let recovery slow the
# functional paths. Hold repair then keeps the larger of the two margins.
set setup_margin $::env(ECO_SETUP_MARGIN)
global_route -start_incremental

# The tree builder sees a clock net only on placement estimates, and the net
# from a clock gate to its first buffers can pass the constraints' clock-path
# limit once routed. Such a net gets a strong buffer beside its clock gate,
# or its buffer or inverter the next larger size, before timing is repaired.
proc larger_master {name} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $name -> family size]} {
        return ""
    }
    set sizes {1 2 4 8 16}
    set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
    if {$next eq "" || [[ord::get_db] findMaster ${family}_$next] eq "NULL"} {
        return ""
    }
    return ${family}_$next
}

if {$mode eq "func"} {
    set slew_aim $::env(ECO_CLOCK_SLEW_AIM)
    set clock_repairs 0
    set drivers [concat [get_cells -quiet clkbuf_*] [get_cells -quiet clkload*] \
        [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]]
    foreach cell $drivers {
        set master [get_property $cell ref_name]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} {
                continue
            }
            set slew 0.0
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
            }
            if {$slew <= $slew_aim} {
                continue
            }
            if {[string match sg13g2_*lgcp_* $master]} {
                set inst [[ord::get_db_block] findInst [get_full_name $cell]]
                set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
                lassign [$inst getLocation] x y
                insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_clock_buffer \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                set action "a buffer after its gate"
            } else {
                set larger [larger_master $master]
                if {$larger eq ""} {
                    utl::error FLW 882 "Clock net [get_full_name $net] reaches $slew ns, and [get_full_name $cell] ($master) has no larger size."
                }
                replace_cell $cell $larger
                set action "its driver from $master to $larger"
            }
            puts [format "ECO: clock net %s at %.3f ns over the aim of %.3f ns, %s" \
                [get_full_name $net] $slew $slew_aim $action]
            incr clock_repairs
        }
    }
    puts "ECO: $clock_repairs clock nets repaired for slew"
}

if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_MARGIN)
    set setup_margin [expr {max($setup_margin, $::env(ECO_RECOVER_MARGIN))}]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# -----------------------------------------------------------------------------
# Incremental detailed routing
# -----------------------------------------------------------------------------

set drc_report [file join $::env(REPORTS_DIR) 5_2_eco_${mode}_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Rerouted nets can break the antenna rules again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_eco_${mode}_antennas.log]]
if {$antenna_violations > 0} {
    utl::error FLW 881 "$antenna_violations antenna violations remain after the repair of the $mode mode."
}
report_eco_slack after

write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
