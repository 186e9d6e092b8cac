# =============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# =============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set failures 0

proc report_check {name faults} {
    global failures
    if {[llength $faults] == 0} {
        puts "Check $name: pass"
        return
    }
    incr failures
    puts "FAIL $name: [llength $faults] fault(s)"
    foreach fault [lrange $faults 0 19] {
        puts "    $fault"
    }
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# The functional constraints are read afresh, and every query that finds
# nothing is caught from its warning.
with_output_to_variable sdc_log {
    read_sdc $::env(SDC_FILE)
}
set unmatched {}
foreach line [split $sdc_log \n] {
    if {[regexp {not found} $line]} {
        lappend unmatched [string trim $line]
    }
}
report_check "constraints that match nothing" $unmatched

# -----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# -----------------------------------------------------------------------------

proc gaps_of {check} {
    with_output_to_variable text {
        check_setup -verbose $check
    }
    set lines {}
    foreach line [split $text \n] {
        if {[string trim $line] ne "" && ![string match Warning:* [string trim $line]]} {
            lappend lines [string trim $line]
        }
    }
    return $lines
}

# A port or pin that check_setup lists passes only where a timed path starts
# or ends at it. The resets, and the scan ports in functional mode, are timed
# so by their set_max_delay alone.
proc timed {direction name} {
    set object [get_ports -quiet $name]
    if {[llength $object] == 0} {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] == 0} {
        return 0
    }
    with_output_to_variable paths {
        report_checks $direction $object -format end
    }
    return [regexp {max_delay/setup} $paths]
}

set gaps {}
foreach check {-no_clock -multiple_clock -loops -generated_clocks} {
    foreach gap [gaps_of $check] {
        lappend gaps "$check: $gap"
    }
}
foreach {check direction} {-unconstrained_endpoints -to -no_output_delay -to -no_input_delay -from} {
    foreach gap [gaps_of $check] {
        if {![timed $direction $gap]} {
            lappend gaps "$check: $gap"
        }
    }
}
report_check "unconstrained endpoints, inputs and outputs" $gaps

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[$block getTech] getManufacturingGrid]
set illegal {}
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend illegal "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY]) ||
        $orient ni {R0 MX MY R180}} {
        lappend illegal "$name has orientation $orient, which its LEF does not allow"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 8} {
    lappend illegal "[llength $macros] SRAMs found, not 8"
}
report_check "illegal macros" $illegal

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Cells are not legal yet, so the grid is checked as drawn, macro pins with it.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
        lappend unconnected "the $net grid is not connected in one piece"
    }
}
report_check "unconnected supplies" $unconnected

if {$failures > 0} {
    utl::error FLW 841 "$failures check(s) failed after global placement."
}
