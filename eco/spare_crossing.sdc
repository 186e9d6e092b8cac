# =============================================================================
# spare_crossing.sdc : the BUSY level's crossing on its mapped spares
# =============================================================================

# The layout of the spare change names the level's register and its first
# synchronizer stage after the spares that hold them, which the patched
# constraints cannot find by their RTL names.
set spare_clk_period [get_property [get_clocks clk] period]

# Level into its first synchronizer stage, held to one compute period
set_max_delay $spare_clk_period -ignore_clock_latency -from [get_cells spare_10_flop] -to [get_pins spare_11_flop/D]

# No hold check, because the two clocks have no fixed phase
set_false_path -hold -from [get_cells spare_10_flop] -to [get_pins spare_11_flop/D]
