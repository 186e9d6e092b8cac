# =============================================================================
# eco_timing.tcl : timing repair on the extracted routed database
# =============================================================================

# Repair on estimated wires leaves the SRAM data inputs short of the hold
# margin at the fast corner, so the routed database is extracted, repaired
# and routed again around the changes, in one session for each step: setup in
# the functional mode (ECO_REPAIR=setup), then hold in each mode
# (ECO_REPAIR=hold), and last the clock nets' slew (ECO_REPAIR=clock), since
# the hold cells can push a clock net's wire aside.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set mode   $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)

set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
source [file join $flow_dir lef_cuts.tcl]
source [file join $flow_dir metal_fill.tcl]

# The LEF's cut resistances, with which sign-off extracts, in place of the
# platform's tenth of them, for the estimates of the changed nets.
lef_cut_resistances $::env(TECH_LEF)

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

# Setup is repaired on the parasitics that the layout will have with its
# metal fill, and hold on those without it, which give the shorter delays and
# are the sign-off's own. Both are extracted as sign-off extracts: the layout
# is written out, with the fill that the fill stage would draw, which is taken
# off again before any wire changes, or without it. OpenROAD's extractor, with
# the sign-off's rules and cut resistances, extracts the copy, whose fill is
# drawn as ground shapes, and each corner reads the nominal result scaled as
# sign-off scales it.
proc eco_parasitics {label variant} {
    set dir  [file join $::env(RESULTS_DIR) eco_extract]
    file mkdir $dir
    set base [file join $dir $::mode.$::repair.$label.$variant]
    if {$variant eq "fill"} {
        metal_fill::fill
        write_def $base.def
        puts "ECO: [metal_fill::remove] fill shapes taken off again"
        exec $::env(FLOW_PYTHON) [file join $::project_root scripts fill_ground_def.py] $base.def \
            --output $base.ground.def >@ stdout
        file delete $base.def
        file rename $base.ground.def $base.def
    } else {
        write_def $base.def
    }
    set ::env(EXTRACT_DEF)  $base.def
    set ::env(EXTRACT_SPEF) $base.spef
    if {[catch {exec $::env(EXTRACT_EXE) -no_splash -exit [file join $::flow_dir extract_fill.tcl] > $base.extract.log 2>@1} message]
        || ![file exists $base.spef]} {
        utl::error FLW 883 "The extraction of the $variant layout failed ($message); see $base.extract.log."
    }
    exec $::env(FLOW_PYTHON) [file join $::project_root scripts spef_corners.py] $base.spef \
        --scales {*}$::env(EXTRACT_CORNER_SCALES) --prefix $base >@ stdout
    foreach corner {slow fast} {
        read_spef -corner $corner ${base}_$corner.spef
    }
    foreach {corner scale} $::env(EXTRACT_CORNER_SCALES) {
        file delete ${base}_$corner.spef
    }
    file delete $base.def
}

proc report_eco_slack {label variant} {
    eco_parasitics $label $variant
    puts [format "ECO: %s %s, %s, setup %.3f ns slow, hold %.3f ns fast, hold %.3f ns slow" $::mode $label \
        [expr {$variant eq "fill" ? "with fill" : "without fill"}] \
        [worst_slack max slow] [worst_slack min fast] [worst_slack min slow]]
}

# Setup and clock slew read the parasitics with fill, hold those without.
set variant [expr {$repair eq "hold" ? "nofill" : "fill"}]
report_eco_slack before $variant

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Setup is repaired to its margin and power is recovered in the functional
# mode alone, because the shift mode's slack would let recovery slow the
# functional paths. Hold repair keeps the larger of the two margins.
set setup_margin [expr {max($::env(ECO_SETUP_MARGIN), $::env(ECO_RECOVER_MARGIN))}]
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

if {$repair in {setup clock}} {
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
                if {$larger eq "" && $slew <= $::env(ECO_CLOCK_SLEW_LIMIT)} {
                    puts [format "ECO: clock net %s at %.3f ns over the aim and under the limit of %.3f ns, kept: %s has no larger size" \
                        [get_full_name $net] $slew $::env(ECO_CLOCK_SLEW_LIMIT) $master]
                    continue
                }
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

if {$repair eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_MARGIN)
} elseif {$repair eq "hold"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# -----------------------------------------------------------------------------
# Incremental detailed routing
# -----------------------------------------------------------------------------

set drc_report [file join $::env(REPORTS_DIR) 5_2_eco_${mode}_${repair}_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Rerouted nets can break the antenna rules again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_eco_${mode}_${repair}_antennas.log]]
if {$antenna_violations > 0} {
    utl::error FLW 881 "$antenna_violations antenna violations remain after the repair of the $mode mode."
}
report_eco_slack after nofill
report_eco_slack after fill

write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
