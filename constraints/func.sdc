# =============================================================================
# func.sdc : functional mode of nettle_pse
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The 138.24 MHz grade's mode file sets grade_clk_period and sources this
# one. The variable is unset once read, so that a later read of this file
# alone in the same session gets 8.510 ns.
set clk_period 8.510
if {[info exists grade_clk_period]} {
    set clk_period $grade_clk_period
    unset grade_clk_period
}
set hclk_period 20.000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# Clock tree transition at every pin. At 0.15 ns the flops' clock-to-Q at the
# slow corner is 50 ps over its value at a sharp edge.
set_max_transition -clock_path 0.150 [all_clocks]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------

# Functional mode: scan shift off and reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Paths count from the project root, where every tool reads the constraints.
source constraints/common.sdc

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The scan ports have a budget in shift only and carry nothing that the chip
# reads in this mode. Their paths to and from the chains are bounded by one
# period of the chain's clock instead, as the resets are, so that no endpoint
# is left untimed.
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency \
    -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {scan_in[7]}] -to [get_clocks hclk]
set_max_delay $hclk_period -ignore_clock_latency -to   [get_ports {scan_out[7]}]
