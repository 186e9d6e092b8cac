# =============================================================================
# views_layout.tcl : abstract LEF and netlist of the macro
# =============================================================================

read_db $::env(VIEW_DB)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the top
# routes over it on TopMetal2 only and joins the supplies from there.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Only the fill cells are left out. The antenna diodes stay, so that every
# pin of the extracted parasitics is in the netlist.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_NETLIST)
