# =============================================================================
# func_138.sdc : functional mode of the 138.24 MHz grade
# =============================================================================

# 36 times the chip rate. Everything else is the functional mode of the
# 117.5 MHz grade, port budgets included.
set grade_clk_period 7.234

source constraints/func.sdc
