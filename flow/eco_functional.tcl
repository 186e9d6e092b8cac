# =============================================================================
# eco_functional.tcl : functional patch and repair on the routed database
# =============================================================================

# One session for each mode. The functional session applies the patch of
# ECO_PATCH first: new cells take sites freed from fill beside their loads,
# changed registers are reconnected, dead gates are swept, and new flops
# become scan flops in a chain of their own clock. Both sessions then repair
# their mode on extracted parasitics inside an incremental global route, with
# every cell that the session did not add or resize locked.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set mode  $::env(ECO_MODE)
set log   [open $::env(ECO_LOG) a]

proc record {args} {
    puts $::log [join $args "\t"]
    flush $::log
}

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
    set line [format "ECO: %s %s, setup %.3f ns slow, hold %.3f ns fast, hold %.3f ns slow" $::mode $label \
        [worst_slack max slow] [worst_slack min fast] [worst_slack min slow]]
    puts $line
    record slack $::mode $label $line
}

report_eco_slack before

# -----------------------------------------------------------------------------
# Names and nets
# -----------------------------------------------------------------------------

# Netlist names carry bus brackets that the database escapes.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    $::block findInst [db_name $name]
}

proc is_buffer {master} {
    regexp {^sg13g2_(buf|dlygate)} [$master getName]
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    foreach iterm [$net getITerms] {
        return [[$iterm getInst] getLocation]
    }
    return {0 0}
}

# Every net that carries the root's signal through buffers only, so that a
# load can join the nearest branch of a buffer or clock tree.
proc buffer_tree {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue] > 0 && [llength $nets] < 20000} {
        set net  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer [$inst getMaster]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The database net of an old netlist net: its driver's net, else the net at
# one of its old loads.
proc old_root {driver loads} {
    if {[lindex $driver 0] eq "port"} {
        set bterm [$::block findBTerm [db_name [lindex $driver 1]]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            return [$bterm getNet]
        }
    } else {
        set inst [find_inst [lindex $driver 1]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [lindex $driver 2]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    foreach load $loads {
        set inst [find_inst [lindex $load 0]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [lindex $load 1]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 901 "No net of the layout carries old net [lindex $driver end]."
}

# A new load joins the root, or the nearest branch with room on a wide net.
# A clock pin joins a leaf of the tree that drives flops only: a leaf that
# feeds a clock gate arrives early by the gated branch below it.
proc pick_branch {root x y limit {leaf 0}} {
    if {!$leaf && [input_loads $root] < $limit} {
        return $root
    }
    set best ""
    set best_distance 1e30
    foreach net [buffer_tree $root] {
        if {[input_loads $net] >= $limit} continue
        if {$leaf} {
            set sinks 0
            set others 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
                    incr sinks
                } else {
                    incr others
                }
            }
            if {$sinks == 0 || $others > 0} continue
        }
        lassign [net_location $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 902 "No branch of [$root getName] has fewer than $limit loads."
    }
    return $best
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# A new cell takes the nearest run of fill in a row, or of decap if no fill
# lies close, and the spacers of that run are removed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend spacers [list $x $y [[$inst getMaster] getWidth] $inst \
            [string match "*decap*" [[$inst getMaster] getName]]]
    }
}
set by_row [dict create]
foreach spacer [lsort -integer -index 0 $spacers] {
    dict lappend by_row [lindex $spacer 1] $spacer
}

proc free_site {width x y allow_decap} {
    set best ""
    set best_distance 1e30
    dict for {row_y row} $::by_row {
        if {abs($row_y - $y) > 60 * $::dbu} continue
        set run {}
        set run_end -1
        foreach spacer $row {
            lassign $spacer sx sy sw inst is_decap
            if {abs($sx - $x) > 150 * $::dbu} {
                set run {}
                set run_end -1
                continue
            }
            if {$inst eq "USED" || ($is_decap && !$allow_decap)} {
                set run {}
                set run_end -1
                continue
            }
            if {$sx != $run_end} {
                set run {}
            }
            lappend run $spacer
            set run_end [expr {$sx + $sw}]
            set start [lindex $run 0 0]
            while {[llength $run] > 1 && $run_end - [lindex $run 1 0] >= $width} {
                set run [lrange $run 1 end]
                set start [lindex $run 0 0]
            }
            if {$run_end - $start >= $width} {
                set distance [expr {abs($start - $x) + abs($row_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $start $row_y $run]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc take_site {site} {
    lassign $site x y run
    set names {}
    foreach spacer $run {
        lappend names [[lindex $spacer 3] getName]
    }
    set row [dict get $::by_row $y]
    set kept {}
    foreach spacer $row {
        if {[lindex $spacer 3] ne "USED" && [[lindex $spacer 3] getName] in $names} {
            set inst [lindex $spacer 3]
            record cell removed [$inst getName] [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
            lappend kept [lreplace $spacer 3 3 USED]
        } else {
            lappend kept $spacer
        }
    }
    dict set ::by_row $y $kept
}

set orient_of_row [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set orient_of_row $ry [$row getOrient]
}

proc place_new {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site [free_site $width $x $y 0]
    if {$site eq ""} {
        set site [free_site $width $x $y 1]
    }
    if {$site eq ""} {
        utl::error FLW 906 "No free site near [$inst getName]."
    }
    take_site $site
    $inst setOrient [dict get $::orient_of_row [lindex $site 1]]
    $inst setLocation [lindex $site 0] [lindex $site 1]
    $inst setPlacementStatus PLACED
}


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set placed [dict create]
global_route -start_incremental

if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    source $::env(ECO_PATCH)
    set touched_nets {}
    set new_insts {}
    set tie_count 0

    # Location of each changed sink, and of the cone cells that feed it
    set target [dict create]
    set sum_x 0
    set sum_y 0
    foreach edit $eco_sinks {
        lassign $edit kind name pin ref
        if {$kind eq "port"} {
            set bterm [$block findBTerm [db_name $name]]
            set location [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
        } else {
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 903 "Changed register $name is not in the layout."
            }
            set location [$inst getLocation]
        }
        lassign $location x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set queue [list $ref]
        while {[llength $queue] > 0} {
            set item [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[lindex $item 0] ne "new" || [dict exists $target [lindex $item 1]]} continue
            dict set target [lindex $item 1] $location
            foreach cell $eco_cells {
                foreach connection [lindex $cell 2] {
                    if {[lindex $connection 1] eq $item} {
                        foreach input [lindex $cell 2] {
                            lappend queue [lindex $input 1]
                        }
                    }
                }
            }
        }
    }
    set centre [list [expr {$sum_x / max(1, [llength $eco_sinks])}] [expr {$sum_y / max(1, [llength $eco_sinks])}]]

    # New nets, one for each output of a new cell or flop
    set new_net [dict create]
    foreach cell [concat $eco_cells $eco_flops] {
        foreach connection [lindex $cell 2] {
            set ref [lindex $connection 1]
            if {[lindex $ref 0] in {new newflop} && ![dict exists $new_net $ref]} {
                set name "eco_net_[dict size $new_net]"
                dict set new_net $ref [odb::dbNet_create $block $name]
                lappend touched_nets $name
            }
        }
    }

    proc net_of_ref {ref x y limit {leaf 0}} {
        switch [lindex $ref 0] {
            new - newflop {
                return [dict get $::new_net $ref]
            }
            old {
                lassign $ref kind name driver loads
                set net [pick_branch [old_root $driver $loads] $x $y $limit $leaf]
                lappend ::touched_nets [$net getName]
                return $net
            }
        }
        utl::error FLW 904 "Unknown reference $ref."
    }

    # A constant input gets a tie cell of its own beside the cell.
    proc connect_ref {iterm ref x y limit {leaf 0}} {
        if {[lindex $ref 0] eq "const"} {
            set master [$::db findMaster [expr {[lindex $ref 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie [odb::dbInst_create $::block $master "eco_tie_[incr ::tie_count]"]
            set net [odb::dbNet_create $::block "eco_tie_net_$::tie_count"]
            foreach output [$tie getITerms] {
                if {[$output isOutputSignal]} {
                    $output connect $net
                }
            }
            $iterm connect $net
            lappend ::new_insts [list $tie $x $y]
            record cell added [$tie getName] [$master getName]
            return
        }
        $iterm connect [net_of_ref $ref $x $y $limit $leaf]
    }

    # New cells of the cones
    foreach cell $eco_cells {
        lassign $cell name master_name connections
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        set location $centre
        foreach connection $connections {
            if {[dict exists $target [lindex $connection 1]]} {
                set location [dict get $target [lindex $connection 1]]
            }
        }
        lassign $location x y
        foreach connection $connections {
            lassign $connection pin ref
            connect_ref [$inst findITerm $pin] $ref $x $y 12
        }
        lappend new_insts [list $inst $x $y]
        record cell added $name $master_name
    }

    # New flops, as their scan twins, beside the cells that they feed or
    # that feed them
    source [file join [file dirname [info script]] scan_cells.tcl]
    set new_flops {}
    foreach flop $eco_flops {
        lassign $flop name master_name connections
        set master [scan_twin [$db findMaster $master_name]]
        set inst [odb::dbInst_create $block $master $name]
        set location $centre
        foreach connection $connections {
            set ref [lindex $connection 1]
            if {[lindex $ref 0] eq "new" && [dict exists $target [lindex $ref 1]]} {
                set location [dict get $target [lindex $ref 1]]
            }
        }
        lassign $location x y
        foreach connection $connections {
            lassign $connection pin ref
            if {$pin eq "CLK"} {
                connect_ref [$inst findITerm $pin] $ref $x $y 8 1
            } else {
                connect_ref [$inst findITerm $pin] $ref $x $y 12
            }
        }
        lappend new_insts [list $inst $x $y]
        lappend new_flops $inst
        record cell added $name [$master getName]
    }

    # Changed registers, clock gates and ports take their new cones.
    foreach edit $eco_sinks {
        lassign $edit kind name pin ref
        if {$kind eq "port"} {
            set bterm [$block findBTerm [db_name $name]]
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect [net_of_ref $ref [[$bterm getBBox] xMin] [[$bterm getBBox] yMin] 12]
        } else {
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            lassign [$inst getLocation] x y
            connect_ref $iterm $ref $x $y 12
        }
        if {$old ne "NULL"} {
            lappend touched_nets [$old getName]
        }
        record sink changed $name $pin
    }

    # Dead gates: cells whose outputs no longer reach a load, followed back
    # from the nets that the changed sinks left.
    proc is_state {master} {
        regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]
    }
    set queue {}
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            lappend queue [[$net getFirstOutput] getInst]
        }
    }
    set removed 0
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[catch {$inst getMaster} master]} continue
        if {[$master isBlock] || [$master getType] ne "CORE" || [is_state $master]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([input_loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
                incr used
            }
        }
        if {$outputs == 0 || $used > 0} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        record cell removed $name [$master getName]
        odb::dbInst_destroy $inst
        incr removed
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            lappend touched_nets [$net getName]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend queue [$driver getInst]
            }
            # Antenna diodes of a net that lost every other load go with it.
            if {[input_loads $net] > 0 && [$net getFirstOutput] ne "NULL"} {
                set others 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                        incr others
                    }
                }
                if {$others == 0} {
                    foreach iterm [$net getITerms] {
                        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                            record cell removed [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
                            odb::dbInst_destroy [$iterm getInst]
                            incr removed
                        }
                    }
                    lappend queue [[$net getFirstOutput] getInst]
                }
            }
        }
    }
    puts "ECO: $removed dead gates removed"

    # Scan: each new flop goes between two flops of a chain of its own clock,
    # neither of them a synchronizer stage.
    set synchronizers {}
    set list_file [open $::env(SYNCHRONIZER_LIST)]
    foreach line [split [read $list_file] \n] {
        if {[llength $line] > 0} {
            lappend synchronizers [lindex $line 0]
        }
    }
    close $list_file

    proc in_synchronizer {name} {
        set name [string map {\\ ""} $name]
        foreach path $::synchronizers {
            if {[string first "$path." $name] == 0} {
                return 1
            }
        }
        return 0
    }

    proc clock_root {net} {
        for {set depth 0} {$depth < 40} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
        return ""
    }

    foreach flop $new_flops {
        set clock [clock_root [[$flop findITerm CLK] getNet]]
        lassign [lindex [lsearch -inline -index 0 $new_insts $flop] 1 2] fx
        set fx [lindex [lsearch -inline -index 0 $new_insts $flop] 1]
        set fy [lindex [lsearch -inline -index 0 $new_insts $flop] 2]
        set best ""
        set best_distance 1e30
        foreach inst [$block getInsts] {
            if {$inst in $new_flops || ![is_scan_flop [$inst getMaster]]} continue
            if {[in_synchronizer [$inst getName]]} continue
            set scd [[$inst findITerm SCD] getNet]
            if {$scd eq "NULL" || [llength [$scd getBTerms]] > 0} continue
            set previous [$scd getFirstOutput]
            if {$previous eq "NULL" || [in_synchronizer [[$previous getInst] getName]]} continue
            if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 905 "No chain of clock $clock takes [$flop getName]."
        }
        set hop [[$best findITerm SCD] getNet]
        [$best findITerm SCD] disconnect
        [$flop findITerm SCD] connect $hop
        [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
        [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
        lappend touched_nets [$hop getName] [[[$flop findITerm Q] getNet] getName]
        record scan [$flop getName] before [$best getName] clock $clock
    }

    foreach item $new_insts {
        lassign $item inst x y
        place_new $inst $x $y
        dict set placed [$inst getName] 1
    }

    global_connect
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $eco_cells] cone cells, [llength $new_flops] flops, $tie_count ties added"

    # The constraints name the new crossing's registers, which exist only now.
    read_sdc [file join $::env(RESULTS_DIR) $::env(ECO_SDC)]
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Repair inside an incremental global route
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair buffers take freed sites beside the place that the repair chose, and
# only new and resized cells may move.
set moved_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
    if {![dict exists $before $name] && ![dict exists $placed $name]} {
        lassign [$inst getLocation] x y
        place_new $inst $x $y
        dict set placed $name 1
        record cell added $name $master
    } elseif {[dict exists $before $name]} {
        record cell resized $name $master
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend moved_nets [$iterm getNet]
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] in {PLACED LOCKED}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
foreach net [lsort -unique $moved_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Incremental detailed routing
# -----------------------------------------------------------------------------

set drc_report [file join $::env(REPORTS_DIR) 7_eco_${mode}_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) 7_eco_${mode}_antennas.log]]
if {$antenna_violations > 0} {
    utl::error FLW 907 "$antenna_violations antenna violations remain after the ECO of the $mode mode."
}
report_eco_slack after

# The last session closes the rows with fill and joins the supplies.
if {[info exists ::env(ECO_FILL)] && $::env(ECO_FILL)} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
close $log
