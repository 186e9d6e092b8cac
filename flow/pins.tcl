# =============================================================================
# pins.tcl : signal pins at the positions that both grades share
# =============================================================================

# Sample pins lie north, in the channel between the sample buffer and the
# first bank, next to the sample writer. All other pins lie south, east of
# the last coherent memory, where the clocks enter. The positions are those
# of release 1.4 (flow/pins.csv), so that the strip takes either grade
# whatever its macros and cells do.
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Position table
# -----------------------------------------------------------------------------

set table [open [file join [file dirname [info script]] pins.csv]]
set positions [dict create]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
    lassign [split $line ,] name side layer x y width height
    dict set positions $name [list $side $layer $x $y $width $height]
}
close $table

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set placed {north 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $positions $name]} {
        utl::error FLW 831 "Pin $name has no row in pins.csv."
    }
    lassign [dict get $positions $name] side layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict incr placed $side
    dict unset positions $name
}
if {[dict size $positions] > 0} {
    utl::error FLW 832 "pins.csv names pins that the design lacks: [dict keys $positions]"
}

puts [format "Pins: %d north, %d south, from pins.csv" [dict get $placed north] [dict get $placed south]]
