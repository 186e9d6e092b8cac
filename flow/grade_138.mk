# =============================================================================
# grade_138.mk : settings of the 138.24 MHz grade
# =============================================================================

# The shared settings in config.mk and closure.mk hold unless replaced here.

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The coherent memories' read into the accumulators binds at 7.234 ns: with
# the 117.5 MHz grade's 0.50 ns the trial missed it by 0.003 ns after the
# tree. Each 0.1 ns of advance moves 0.1 ns of slack from the SRAM inputs,
# which had 1.5 ns, to that read.
export SRAM_CLOCK_ADVANCE = 0.80

# -----------------------------------------------------------------------------
# Timing repair after the tree and at global route
# -----------------------------------------------------------------------------

# The grade closes to +0.2 ns at sign-off, the margin for the top's fill.
# Repair after the tree aims at 0.15 ns over zero and power recovery stops at
# 0.20 ns, since sign-off read up to 0.12 ns less than the tree's estimate.
export RECOVER_SETUP_MARGIN = 0.20
export SETUP_SLACK_MARGIN   = 0.15

# -----------------------------------------------------------------------------
# Routed-database repair
# -----------------------------------------------------------------------------

# Setup is repaired to the goal's 0.2 ns, the 0.10 ns that sign-off read less
# than the flow after a recovery on the extracted database, and 0.06 ns for a
# rebuild, and recovery stops above it. Sign-off also read 0.063 ns less hold
# at the SRAM data inputs at the fast corner (0.097 ns against the flow's
# 0.160 ns in the first build), so hold is repaired to 0.22 ns.
ECO_SETUP_MARGIN   = 0.36
ECO_RECOVER_MARGIN = 0.40
ECO_HOLD_MARGIN    = 0.22
