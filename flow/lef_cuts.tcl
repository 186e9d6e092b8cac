# =============================================================================
# lef_cuts.tcl : the technology LEF's cut resistances
# =============================================================================

# The platform's RC script sets every cut to a tenth of the resistance that
# the technology LEF gives, with which sign-off extracts. On a net of many
# vias that hid 0.14 ns of setup, so the LEF's values are put back before
# any extraction of the flow. TECH_LEF names the file.
proc lef_cut_resistances {tech_lef_path} {
    set tech_lef [open $tech_lef_path]
    set cut_layer ""
    set count 0
    foreach line [split [read $tech_lef] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer_name $name
            set cut_layer ""
        } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut_layer $layer_name
        } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
            puts "EXTRACT: cut $cut_layer at $ohms ohm"
            set cut_layer ""
            incr count
        }
    }
    close $tech_lef
    if {$count == 0} {
        error "no cut resistance in $tech_lef_path"
    }
}
