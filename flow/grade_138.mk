# =============================================================================
# grade_138.mk : settings of the 138.24 MHz grade
# =============================================================================

# The shared settings in config.mk and closure.mk hold unless replaced here.
