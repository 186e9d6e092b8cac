# =============================================================================
# scan_replace.tcl : every flip-flop swapped for its scan twin
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The twin is a new instance under the old name with the same connections.
# SCE goes to scan_en now, SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set plain 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    if {![is_scan_flop [$inst getMaster]]} {
        utl::warn FLW 811 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin."
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 812 "$plain flip-flops are left without scan."
}
puts "Scan: $swapped flip-flops swapped for scan flip-flops"
