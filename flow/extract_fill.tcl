# =============================================================================
# extract_fill.tcl : extraction of a layout with its metal fill
# =============================================================================

# Run in OpenROAD, whose extractor the sign-off uses, on a DEF whose fill
# scripts/fill_ground_def.py has drawn as ground shapes. The rules file and
# the technology LEF's cut resistances are the sign-off's. One nominal SPEF
# is written; scripts/spef_corners.py scales it to the corners.
# Settings (environment): TECH_LEF, SC_LEF, ADDITIONAL_LEFS, EXTRACT_DEF,
# EXTRACT_SPEF, RCX_RULES.

source [file join [file dirname [info script]] lef_cuts.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set block [ord::get_db_block]
if {[llength [$block getFills]] > 0} {
    error "$::env(EXTRACT_DEF) still holds [llength [$block getFills]] fill shapes, which the extractor would leave out"
}
lef_cut_resistances $::env(TECH_LEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT: [llength [$block getNets]] nets written to $::env(EXTRACT_SPEF)"
