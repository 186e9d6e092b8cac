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

# Setup must be met, with no slack goal beyond it. Repair after the tree aims
# 0.10 ns over it, and power recovery stops at 0.20 ns, since sign-off read up
# to 0.12 ns less than the tree's estimate on the routed layout.
export RECOVER_SETUP_MARGIN = 0.20
export SETUP_SLACK_MARGIN   = 0.10

# -----------------------------------------------------------------------------
# Routed-database repair
# -----------------------------------------------------------------------------

# Sign-off read up to 0.10 ns less than the flow after a recovery on the
# extracted database.
ECO_SETUP_MARGIN   = 0.05
ECO_RECOVER_MARGIN = 0.20
