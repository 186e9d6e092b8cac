# =============================================================================
# macros.tcl : two facing SRAM rows along the long edges
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# The SRAMs are found by their wrapper instance, whatever the separator that
# synthesis put between the wrapper and its u_mem.
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 801 "Expected one SRAM under $wrapper, found [llength $found]."
    }
    return [lindex $found 0]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# -----------------------------------------------------------------------------
# North row: R0, pins facing south, top edges on the core's north edge
# -----------------------------------------------------------------------------

# Wrapper and the channel to its east neighbour, in um.
set north_row {
    u_smp_buf   60
    u_bank0     40
    u_bank1     60
    u_spec_ncoh 0
}

set x [um [$core xMin]]
foreach {wrapper channel} $north_row {
    set inst   [find_macro $wrapper]
    set master [$inst getMaster]
    set y [expr {[um [$core yMax]] - [um [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set left($wrapper) $x
    set x [expr {$x + [um [$master getWidth]] + $channel}]
}

# -----------------------------------------------------------------------------
# South row: MX, pins facing north, bottom edges on the core's south edge
# -----------------------------------------------------------------------------

# The banks stand under the northern banks so that the permutation network
# sits between four pin edges. The coherent memories flank them.
set y [um [$core yMin]]
set bank_channel 40

foreach {wrapper above} {u_bank2 u_bank0 u_bank3 u_bank1} {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $left($above) $y] -orientation MX -exact
    set left($wrapper) $left($above)
}

set inst  [find_macro u_coh_lo]
set x     [expr {$left(u_bank2) - $bank_channel - [um [[$inst getMaster] getWidth]]}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
set left(u_coh_lo) $x

set inst  [find_macro u_coh_hi]
set x     [expr {$left(u_bank3) + [um [[[find_macro u_bank3] getMaster] getWidth]] + $bank_channel}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
set left(u_coh_hi) $x

# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

foreach wrapper [array names left] {
    set box [[find_macro $wrapper] getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 802 "$wrapper does not fit in the core; the outline is too small."
    }
    [find_macro $wrapper] setPlacementStatus FIRM
}

# All south pins enter east of u_coh_hi. About 150 pins at two Metal2 tracks
# each need some 150 um there, and the clock roots more.
set pin_channel [expr {[um [$core xMax]] - [um [[[find_macro u_coh_hi] getBBox] xMax]]}]
puts [format "Macros: south-east pin channel %.1f um" $pin_channel]
if {$pin_channel < 200} {
    utl::error FLW 803 [format "The south-east pin channel is %.1f um, under 200 um." $pin_channel]
}

# -----------------------------------------------------------------------------
# Soft blockages over the channels between neighbours in a row
# -----------------------------------------------------------------------------

# Global placement would fill these channels, and their mouths then overflow
# at global routing. Repair may still put buffers there.
foreach row {{u_smp_buf u_bank0 u_bank1 u_spec_ncoh} {u_coh_lo u_bank2 u_bank3 u_coh_hi}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[find_macro $west] getBBox]
        set east_box [[find_macro $east] getBBox]
        set y_low  [expr {min([$west_box yMin], [$east_box yMin])}]
        set y_high [expr {max([$west_box yMax], [$east_box yMax])}]
        set blockage [odb::dbBlockage_create $block [$west_box xMax] $y_low [$east_box xMin] $y_high]
        $blockage setSoft
    }
}
