# =============================================================================
# tapcell.tcl : rows cut around the SRAMs
# =============================================================================

# The kit has no tap or end cap cells. The rows keep MACRO_PLACE_HALO from the
# SRAMs, more above and below, where their pins are.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
