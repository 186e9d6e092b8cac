# =============================================================================
# floorplan.tcl : die and core of the frozen outline
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

# -----------------------------------------------------------------------------
# Cell area after scan replacement, and macro area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area  [expr {$cell_area  / ($dbu * $dbu)}]
set macro_area [expr {$macro_area / ($dbu * $dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die is the 3:1 rectangle fixed at RTL freeze (specification, section
# 11.2), so that later releases keep the outline and pins that the chip
# placed. The utilization that the cells reach in it is reported against the
# target of the freeze, where the die height h solved
# (3h - 2m)(h - 2m) = area / utilization.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin      $::env(CORE_MARGIN)
set width       $::env(DIE_WIDTH)
set height      $::env(DIE_HEIGHT)

# The core's corners go on the site grid, at least CORE_MARGIN inside the die.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_left   [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set core_right  [expr {$core_left + floor(($width - $margin - $core_left) / $site_width) * $site_width}]
set core_top    [expr {$core_bottom + floor(($height - $margin - $core_bottom) / $row_height) * $row_height}]

set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# The stock sizing would count neither the scan flops nor the die's aspect, so
# the outline is handed on as an explicit die and core instead.
unset ::env(CORE_UTILIZATION)

set core_size [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Outline: cells %.0f um2 after scan, macros %.0f um2, %.1f%% of the core against %.1f%% at the freeze" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_size}] [expr {100 * $utilization}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
