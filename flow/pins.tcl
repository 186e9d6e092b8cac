# =============================================================================
# pins.tcl : sample pins north, all other pins in the south-east channel
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc macro_box {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 821 "No SRAM found under $wrapper."
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# North: the channel between the sample buffer and the first bank, next to
# the sample writer.
set north_low  [expr {double([[macro_box u_smp_buf] xMax]) / $dbu + 5}]
set north_high [expr {double([[macro_box u_bank0] xMin]) / $dbu - 5}]

# South: east of the last coherent memory, where the clocks enter.
set south_low  [expr {double([[macro_box u_coh_hi] xMax]) / $dbu + 10}]
set south_high [expr {double([$core xMax]) / $dbu - 10}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match smp_* [$bterm getName]]} {
        lappend north_pins [$bterm getName]
    } else {
        lappend south_pins [$bterm getName]
    }
}

set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high

puts [format "Pins: %d north (%.1f to %.1f um), %d south (%.1f to %.1f um)" \
    [llength $north_pins] $north_low $north_high [llength $south_pins] $south_low $south_high]
