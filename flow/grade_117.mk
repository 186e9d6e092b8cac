# =============================================================================
# grade_117.mk : settings of the 117.5 MHz grade
# =============================================================================

# The shared settings in config.mk and closure.mk are this grade's own.
