# =============================================================================
# common.sdc : ports, derates and crossings shared by both modes
# =============================================================================

# clk_period and hclk_period come from the mode file.

# -----------------------------------------------------------------------------
# Clock propagation and on-chip variation
# -----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {hreadyout hresp hrdata[*] irq_done}]

# -----------------------------------------------------------------------------
# clk: samples from the distributor (north)
# -----------------------------------------------------------------------------

set clk_edge [at_mean_arrival clk]

set_input_delay {*}$clk_edge -max 3.400 [get_ports {smp_tvalid smp_tdata[*]}]
set_input_delay {*}$clk_edge -min 0.000 [get_ports {smp_tvalid smp_tdata[*]}]

# -----------------------------------------------------------------------------
# clk: peak report to the allocator (south)
# -----------------------------------------------------------------------------

set_input_delay  {*}$clk_edge -max 3.800 [get_ports pk_tready]
set_input_delay  {*}$clk_edge -min 0.000 [get_ports pk_tready]
set_output_delay {*}$clk_edge -max 3.800 [get_ports {pk_tvalid pk_tlast pk_tdata[*]}]
set_output_delay {*}$clk_edge -min 0.000 [get_ports {pk_tvalid pk_tlast pk_tdata[*]}]

# -----------------------------------------------------------------------------
# hclk: AHB-Lite slave and interrupt (bridge across the die)
# -----------------------------------------------------------------------------

set hclk_edge [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq_done}]

set_input_delay  {*}$hclk_edge -max 10.000 $ahb_inputs
set_input_delay  {*}$hclk_edge -min  0.000 $ahb_inputs
set_output_delay {*}$hclk_edge -max 10.000 $ahb_outputs
set_output_delay {*}$hclk_edge -min  0.000 $ahb_outputs

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# The clocks are asynchronous and every crossing is a synchronized or qualified
# level. Each path is held to one compute period of data delay, and its hold
# check is dropped because the two edges have no fixed phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset pin asserts asynchronously and is released through its own reset
# synchronizer, so it has no input budget. Its path to the synchronizers (and,
# with the bypass of shift mode, to every flop) is held to one period of its
# own clock, and removal is left to the synchronizers.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]
