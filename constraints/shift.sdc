# =============================================================================
# shift.sdc : scan shift mode of nettle_pse
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period  40.000
set hclk_period 40.000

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

# Shift mode: scan flops take their scan data, clock gates are open and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Paths count from the project root, where every tool reads the constraints.
source constraints/common.sdc

# -----------------------------------------------------------------------------
# Scan chains: 0 to 6 on clk, 7 on hclk
# -----------------------------------------------------------------------------

# The tester drives and samples the chains within a fifth of the period.
set clk_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_edge  -max 8.000 $clk_chain_inputs
set_input_delay  {*}$clk_edge  -min 0.000 $clk_chain_inputs
set_output_delay {*}$clk_edge  -max 8.000 $clk_chain_outputs
set_output_delay {*}$clk_edge  -min 0.000 $clk_chain_outputs

set_input_delay  {*}$hclk_edge -max 8.000 [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_edge -min 0.000 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_edge -max 8.000 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_edge -min 0.000 [get_ports {scan_out[7]}]
