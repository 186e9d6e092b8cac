# =============================================================================
# eco_spare_db.tcl : database of the spare change from its DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
