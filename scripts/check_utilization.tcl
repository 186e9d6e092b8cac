# =============================================================================
# check_utilization.tcl : utilization and outline of the layout
# =============================================================================

set starting_utilization 46.0
set aspect               3.0

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc square_um {width height} {
    global dbu
    expr {double($width) * $height / $dbu / $dbu}
}

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# Fill, decap and antenna cells hold no logic, so they stay out of the
# standard-cell area.
set cell_area  0.0
set sram_area  0.0
set cell_count 0
set sram_count 0
set skipped    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [square_um [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        incr skipped
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core_area [square_um [$core dx] [$core dy]]
set used      [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

puts [format "Cells:   %6d standard cells %9.4f mm2 (%d fill, decap and antenna cells left out)" \
    $cell_count [expr {$cell_area / 1e6}] $skipped]
puts [format "SRAMs:   %6d macros         %9.4f mm2" $sram_count [expr {$sram_area / 1e6}]]
puts [format "Core:    %.2f x %.2f um     %9.4f mm2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {$core_area / 1e6}]]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio  [expr {$width / $height}]
puts [format "Die:     %.2f x %.2f um, %.4f to 1" $width $height $ratio]

set summary [format "%.1f%% against the starting %.1f%% (%+.1f points), die %.2f x %.2f um" \
    $used $starting_utilization [expr {$used - $starting_utilization}] $width $height]

# The grid of rows and sites may move an edge by a fraction of a site, so
# the ratio is held to a tenth of a percent.
if {$cell_count == 0 || $sram_count == 0} {
    puts "FAIL utilization the layout holds $cell_count standard cells and $sram_count SRAMs"
    exit 1
}
if {abs($ratio - $aspect) > 0.001 * $aspect} {
    puts [format "FAIL utilization die is %.4f to 1, not 3 to 1; %s" $ratio $summary]
    exit 1
}
puts "PASS utilization $summary, 3 to 1"
