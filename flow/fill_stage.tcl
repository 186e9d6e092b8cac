# =============================================================================
# fill_stage.tcl : the fill stage of the flow
# =============================================================================

# The routed and repaired database, with its filler cells, takes its metal
# fill; the database before fill stays as 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] metal_fill.tcl]
metal_fill::fill
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
