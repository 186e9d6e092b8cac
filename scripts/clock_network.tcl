# =============================================================================
# clock_network.tcl : layout at one corner and its clock tree pins
# =============================================================================

# LAYOUT_CORNER names the corner (slow or fast) and LAYOUT_MODE the mode,
# whose constraints are constraints/MODE.sdc.
set corner $::env(LAYOUT_CORNER)
set mode   $::env(LAYOUT_MODE)

# -----------------------------------------------------------------------------
# Layout and libraries
# -----------------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
# The functional mode is the grade's (SDC_FILE from the flow's settings).
if {$mode eq "func" && [info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
} else {
    read_sdc constraints/$mode.sdc
}
if {[info exists ::env(LAYOUT_EXTRA_SDC)]} {
    foreach sdc $::env(LAYOUT_EXTRA_SDC) {
        read_sdc $sdc
    }
}
set_propagated_clock [all_clocks]

# The flow extracts one SPEF, which is read at both corners. A SPEF older
# than the DEF belongs to an earlier layout and stops the check. Without one
# the wires are estimated from placement.
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
    if {[file mtime $spef] < [file mtime $::env(LAYOUT_DEF)]} {
        error "$spef is older than $::env(LAYOUT_DEF)"
    }
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "Layout: [file tail $::env(LAYOUT_DEF)], corner $corner, mode $mode, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Clock tree pins
# -----------------------------------------------------------------------------

# Instance names may come with their brackets escaped from the DEF or not.
# They are escaped once here, since get_pins reads brackets as a pattern.
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set name [string map {\\\[ \[ \\\] \]} $name]
    get_pins [string map {\[ \\\[ \] \\\]} $name]
}

# Walks the nets under a clock port through buffers, inverters and clock
# gates. Returns a dict of STA pins: registers and srams (clock pins of the
# sinks), tree (inputs and outputs of the cells between) and others (logic
# that reads the clock as data).
proc clock_network {port} {
    set block [ord::get_db_block]
    set pins  [dict create registers {} srams {} tree {} others {}]
    set nets  [list [[$block findBTerm $port] getNet]]
    set seen  [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            set cell   [get_lib_cells [$master getName]]
            set output "NULL"
            if {[$master isBlock]} {
                dict lappend pins srams [sta_pin $iterm]
                continue
            }
            if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
                set output [$inst findITerm GCLK]
            } elseif {$pin eq "CLK"} {
                dict lappend pins registers [sta_pin $iterm]
                continue
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set output $candidate
                    }
                }
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                dict lappend pins others [sta_pin $iterm]
                continue
            }
            dict lappend pins tree [sta_pin $iterm] [sta_pin $output]
            lappend nets [$output getNet]
        }
    }
    return $pins
}
