# =============================================================================
# metal_fill.tcl : metal fill of the block on its own layers
# =============================================================================

# Sourced by the fill stage and by the routed repair, which extracts the
# layout with the fill that this stage would draw. The rules file is made at
# build time by scripts/fill_rules.py from the kit's fill rules: the kit's
# shapes and spacings on Metal1 to Metal5 and TopMetal1, no TopMetal2, and a
# band at the outline as wide as the layer's fill-to-metal spacing.
#
# The fill step keeps its distance from every shape of the layout, special
# wires among them. Keep-outs are drawn as the wires of a temporary special
# net, which is removed once the layout is filled, for
#   - clock nets: on their own layer FILL_CLOCK_SPACE from the wire, and on
#     the layers above and below none over or under the wire widened by
#     FILL_CLOCK_OVERLAP on each side, since clock-path slew, skew and SRAM
#     clock advance have little margin for added capacitance;
#   - pins: FILL_PIN_SPACE around each pin shape on its own layer and the
#     layers above and below, where the top's wires and vias land.
# The SRAMs' obstructions keep fill out of Metal1 to Metal4 over the memories.
#
# Settings (environment): FILL_RULES, FILL_TABLE, FILL_CLOCK_SPACE, FILL_CLOCK_OVERLAP,
# FILL_PIN_SPACE, all in um.

namespace eval metal_fill {}

# The table that goes with the rules file: each filled layer, its
# fill-to-metal spacing and its band at the outline, in um.
proc metal_fill::rules {} {
    set handle [open $::env(FILL_TABLE)]
    set rules [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 0} {
            continue
        }
        if {[llength $line] != 3} {
            utl::error FLW 893 "Unread line in $::env(FILL_TABLE): $line"
        }
        lassign $line layer space band
        dict set rules $layer [dict create space $space band $band]
    }
    close $handle
    if {[dict size $rules] == 0} {
        utl::error FLW 894 "$::env(FILL_TABLE) names no layer."
    }
    return $rules
}

proc metal_fill::layer_space {rules layer} {
    if {![dict exists $rules $layer]} {
        return ""
    }
    return [dict get $rules $layer space]
}

# Routing layers below and above a layer, where they are filled.
proc metal_fill::neighbours {layer} {
    set result {}
    foreach step {-1 1} {
        set neighbour [metal_fill::routing_layer [expr {[$layer getRoutingLevel] + $step}]]
        if {$neighbour ne ""} {
            lappend result $neighbour
        }
    }
    return $result
}

proc metal_fill::routing_layer {level} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
            return $layer
        }
    }
    return ""
}

# A keep-out box such that the fill, which keeps the layer's own spacing from
# it, stays DISTANCE from the shape (box in database units).
proc metal_fill::keepout {wire rules layer box distance} {
    set space [metal_fill::layer_space $rules [$layer getName]]
    if {$space eq ""} {
        return 0
    }
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set grow [expr {max(0, round(($distance - $space) * $dbu))}]
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $wire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
        [expr {$x2 + $grow}] [expr {$y2 + $grow}] NONE
    return 1
}

# Fills the layout and returns a dictionary of fill shapes and area by layer.
proc metal_fill::fill {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set rules [metal_fill::rules]
    set clock_space   $::env(FILL_CLOCK_SPACE)
    set clock_overlap $::env(FILL_CLOCK_OVERLAP)
    set pin_space     $::env(FILL_PIN_SPACE)

    if {[llength [$block getFills]] > 0} {
        utl::error FLW 890 "The layout holds [llength [$block getFills]] fill shapes before the fill step."
    }

    set net  [odb::dbNet_create $block fill_keepout]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set boxes 0

    # Clock nets: their own layer at the clock spacing, the layers above and
    # below over the widened wire. The spacing of those layers is taken off
    # the box, so that fill beside the box is still no nearer than the
    # overlap.
    set itr   [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set clock_nets 0
    foreach clock [$block getNets] {
        if {[$clock getSigType] ne "CLOCK" || [$clock getWire] eq "NULL"} {
            continue
        }
        incr clock_nets
        $itr begin [$clock getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            incr boxes [metal_fill::keepout $wire $rules $layer $box $clock_space]
            foreach neighbour [metal_fill::neighbours $layer] {
                set space [metal_fill::layer_space $rules [$neighbour getName]]
                if {$space ne ""} {
                    incr boxes [metal_fill::keepout $wire $rules $neighbour $box [expr {$space + $clock_overlap}]]
                }
            }
        }
    }
    odb::delete_dbWireShapeItr $itr
    odb::delete_dbShape $shape

    # Pins: their own layer and the layers above and below.
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set layer [$pin_box getTechLayer]
                set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                foreach target [concat [list $layer] [metal_fill::neighbours $layer]] {
                    incr boxes [metal_fill::keepout $wire $rules $target $box $pin_space]
                }
            }
        }
    }
    # The band at the outline: a thin box along each edge, from which each
    # layer's fill keeps its band.
    set die [$block getDieArea]
    dict for {name rule} $rules {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            utl::error FLW 895 "$::env(FILL_TABLE) names $name, which the technology does not have."
        }
        set edge 10
        lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x1 y1 x2 y2
        foreach box [list [list $x1 $y1 $x2 [expr {$y1 + $edge}]] [list $x1 [expr {$y2 - $edge}] $x2 $y2] \
                         [list $x1 $y1 [expr {$x1 + $edge}] $y2] [list [expr {$x2 - $edge}] $y1 $x2 $y2]] {
            incr boxes [metal_fill::keepout $wire $rules $layer $box [dict get $rule band]]
        }
    }

    puts [format "FILL keep-outs: %d boxes, %d clock nets, clock space %.2f um, clock overlap %.2f um, pin space %.2f um" \
        $boxes $clock_nets $clock_space $clock_overlap $pin_space]

    # The whole die is filled; each layer keeps its band at the outline.
    density_fill -rules $::env(FILL_RULES) -area [list [expr {double([$die xMin]) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    odb::dbNet_destroy $net

    # Shapes and area by layer; a shape in a band or on a layer without a
    # rule stops the stage.
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    set summary [dict create]
    set area [dict create]
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        set space [metal_fill::layer_space $rules $layer]
        if {$space eq ""} {
            utl::error FLW 891 "A fill shape lies on $layer, which has no fill rule."
        }
        set box [$fill getRect]
        set band [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin], \
            [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
        if {$band < round([dict get $rules $layer band] * $dbu)} {
            utl::error FLW 892 "A fill shape on $layer lies [expr {double($band) / $dbu}] um from the outline."
        }
        dict incr summary $layer
        if {![dict exists $area $layer]} {
            dict set area $layer 0.0
        }
        dict set area $layer [expr {[dict get $area $layer] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    dict for {layer count} $summary {
        puts [format "FILL %-10s %7d shapes %10.0f um2 %6.2f%% of the die" $layer $count \
            [dict get $area $layer] [expr {100.0 * [dict get $area $layer] / $die_area}]]
    }
    return $summary
}

# Removes every fill shape, before a router or a repair changes the wires.
proc metal_fill::remove {} {
    set count 0
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
        incr count
    }
    return $count
}
