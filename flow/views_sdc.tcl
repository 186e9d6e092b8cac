# =============================================================================
# views_sdc.tcl : constraints of one mode as written for the hand-off
# =============================================================================

# The port budgets count from the register nearest the mean clock arrival at
# both corners, as in the flow.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
