# =============================================================================
# layout_image.tcl : picture of the routed layout
# =============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# IMAGE_AREA (x1 y1 x2 y2 in um) shows a part of the die, and IMAGE_NETS
# highlights the nets that match its patterns.
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
    set area [list -area $::env(IMAGE_AREA)]
}
if {[info exists ::env(IMAGE_NETS)]} {
    foreach pattern $::env(IMAGE_NETS) {
        gui::select Net $pattern 1
    }
}

# The supply nets and fill would hide the signal routing.
save_image {*}$area -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(IMAGE_FILE)
