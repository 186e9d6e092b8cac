# =============================================================================
# spares.tcl : spare cell clusters on a grid over the logic band
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# A metal-only change must reach a cluster from any row within spare_reach,
# the longest unbuffered Metal3 wire whose own slew stays under a third of
# the 0.150 ns limit. The pitch puts about 1% of the cells into spares.
set spare_reach   440.0
set spare_pitch_x 250.0
set spare_pitch_y 270.0

# The logic band lies between the tops of the south SRAM row and the bottoms
# of the north row.
set band_low  [um [$core yMin]]
set band_high [um [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [um [$box yMax]])}]
    } elseif {[$box yMax] == [$core yMax]} {
        set band_high [expr {min($band_high, [um [$box yMin]])}]
    }
}

set core_low   [um [$core xMin]]
set core_high  [um [$core xMax]]
set columns    [expr {int(ceil(($core_high - $core_low) / $spare_pitch_x))}]
set rows       [expr {int(ceil(($band_high - $band_low) / $spare_pitch_y))}]
set x_middle   [expr {($core_low + $core_high) / 2}]
set y_middle   [expr {($band_low + $band_high) / 2}]

set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list \
            [expr {$x_middle + ($column - ($columns - 1) / 2.0) * $spare_pitch_x}] \
            [expr {$y_middle + ($row - ($rows - 1) / 2.0) * $spare_pitch_y}]]
    }
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Every row site outside the SRAMs, on a 5 um raster, against its nearest
# cluster by Manhattan distance.
set farthest 0.0
set farthest_at {}
foreach row_obj [$block getRows] {
    set box [$row_obj getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 5.0}]} {
        set inside 0
        foreach macro $macro_boxes {
            lassign $macro x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        set nearest 1e9
        foreach point $points {
            lassign $point px py
            set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
}
puts [format "Spares: %d clusters, %d x %d at %.0f x %.0f um, band %.1f to %.1f um, farthest row point %.0f um away at (%.0f, %.0f)" \
    [llength $points] $columns $rows $spare_pitch_x $spare_pitch_y $band_low $band_high $farthest {*}$farthest_at]
if {$farthest > $spare_reach} {
    utl::error FLW 841 [format "A row point lies %.0f um from the nearest spare cluster, beyond %.0f um." $farthest $spare_reach]
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# The flop is the kit's scan flop with reset, as scan replacement uses.
set db [ord::get_db]
set logic_masters [list \
    nand2 sg13g2_nand2_1 \
    nor2  sg13g2_nor2_1 \
    inv   sg13g2_inv_1 \
    a21oi sg13g2_a21oi_1 \
    o21ai sg13g2_o21ai_1 \
    mux2  sg13g2_mux2_1 \
    xor2  sg13g2_xor2_1 \
    buf   sg13g2_buf_1]
set flop_master [scan_twin [$db findMaster sg13g2_dfrbpq_1]]
set tie_master [$db findMaster sg13g2_tielo]
set tie_port   L_LO
set tie_fanout 8

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set logic_cells 0
set flops       0
set ties        0
set spare_area  0.0

set number 0
foreach point $points {
    incr number
    set prefix [format "spare_%02d" $number]
    lassign $point x y

    set logic {}
    foreach {function name} $logic_masters {
        lappend logic [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$function]
    }
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]

    set row_y [expr {[um [$core yMin]] + round(($y - [um [$core yMin]]) / $row_height) * $row_height}]
    set members [list $logic [list $flop]]

    # Every input, the flop's clock and reset included, is held low. Each tie
    # cell takes at most the library's fanout limit.
    set inputs {}
    foreach inst [concat $logic [list $flop]] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_insts {}
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[expr {$first / $tie_fanout + 1}]]
        set net [odb::dbNet_create $block ${prefix}_low_[expr {$first / $tie_fanout + 1}]]
        [$tie findITerm $tie_port] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend tie_insts $tie
    }
    lset members 1 [concat [lindex $members 1] $tie_insts]

    # Logic on one row and the flop with the tie cells on the next, centred
    # on the grid point. Detailed placement makes them legal.
    foreach group $members offset {0 1} {
        set width 0.0
        foreach inst $group {
            set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
        }
        set left [expr {$x - $width / 2}]
        foreach inst $group {
            $inst setLocation [expr {round($left * $dbu)}] [expr {round(($row_y + $offset * $row_height) * $dbu)}]
            $inst setPlacementStatus PLACED
            set left [expr {$left + [um [[$inst getMaster] getWidth]]}]
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }

    # Repair must leave the logic alone. A kept flop would stop the tree
    # builder, so the flop stays free.
    foreach inst [concat $logic $tie_insts] {
        set_dont_touch [get_cells [$inst getName]]
    }
    incr logic_cells [llength $logic]
    incr flops
    incr ties [llength $tie_insts]
}

global_connect
puts [format "Spares: %d logic cells, %d flops and %d tie cells, %.1f um2" $logic_cells $flops $ties $spare_area]
