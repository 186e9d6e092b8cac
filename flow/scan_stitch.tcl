# =============================================================================
# scan_stitch.tcl : eight chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 6 shift on clk and chain 7 on hclk, so no chain mixes clocks.
set chains_of_clock {clk {0 1 2 3 4 5 6} hclk {7}}

# -----------------------------------------------------------------------------
# Clock of each scan flop
# -----------------------------------------------------------------------------

# Follows a clock net back through gates and buffers to its input port.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$port eq "" && $driver ne "NULL"} {
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set port [clock_port [$input getNet]]
        }
    }
    set clock_port_of($net) $port
    return $port
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_of_clock $clock]} {
        utl::error FLW 831 "[$inst getName] is clocked from '$clock', which has no scan chain."
    }
    dict lappend flops $clock $inst
}

# -----------------------------------------------------------------------------
# Synchronizer flops
# -----------------------------------------------------------------------------

# Synthesis lists the instances of sync_2ff and reset_sync. No chain may end
# on one of their flops: the scan output would then be a second reader of a
# synchronizer stage.
set synchronizers {}
set list_file [open $::env(SYNCHRONIZER_LIST)]
foreach line [split [read $list_file] \n] {
    if {[llength $line] > 0} {
        lappend synchronizers [lindex $line 0]
    }
}
close $list_file

proc in_synchronizer {inst synchronizers} {
    set name [string map {\\ ""} [$inst getName]]
    foreach path $synchronizers {
        if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Order and cut
# -----------------------------------------------------------------------------

# Serpentine through vertical strips, west to east, then cut into chains of
# equal length, so that each chain covers one stretch of the die.
set strip [expr {100 * $dbu}]

set chains {}
dict for {clock members} $flops {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [$inst getName] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]

    set numbers [dict get $chains_of_clock $clock]
    set count   [llength $numbers]
    set total   [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]

        # Move the last flop that is no synchronizer stage to the tail.
        for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
            if {![in_synchronizer [lindex $chain $tail] $synchronizers]} break
        }
        if {$tail < 0} {
            utl::error FLW 832 "Chain [lindex $numbers $k] holds only synchronizer flops."
        }
        set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
        dict set chains [lindex $numbers $k] $chain
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

dict for {number chain} $chains {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${number}_[$inst getName]"]
            $q connect $net
        }
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set port [$block findBTerm "scan_out\[$number\]"]
    set tie_net [$port getNet]
    $port connect $net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    } elseif {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    puts [format "Scan: chain %d of %d flops, %s to %s" $number [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
