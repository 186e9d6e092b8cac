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

# Register names end in their cell type after a dollar sign. The synchronizers
# are modules of their own in synthesis (u_sync_run/stage1) and flat in the
# layout (u_sync_run.stage1), so their first stages are found by full name.
proc synchronizer_inputs {pattern} {
    get_pins -hierarchical -filter "full_name =~ u_cfg_cdc.u_sync_${pattern}*stage1*/D"
}

# From hclk to clk
set to_clk_sources [get_cells {
    u_cfg_cdc.start_req$*
    u_ahb_regs.cfg_code[*]* u_ahb_regs.cfg_coh_len_m1[*]* u_ahb_regs.cfg_ncoh_len_m1[*]*
    u_ahb_regs.cfg_pilot[*]* u_ahb_regs.cfg_tag[*]*
}]
set to_clk_ends [concat [synchronizer_inputs start] [get_pins {
    u_cfg_cdc.code_number[*]*/D u_cfg_cdc.coh_len_m1[*]*/D u_cfg_cdc.ncoh_len_m1[*]*/D
    u_cfg_cdc.pilot[*]*/D u_cfg_cdc.tag[*]*/D
}]]

# From clk to hclk
set to_hclk_sources [get_cells {
    u_cfg_cdc.run$* u_cfg_cdc.result_ok$* u_cfg_cdc.overrun_flag$* u_cfg_cdc.in_reset$*
    u_cfg_cdc.refused$* u_cfg_cdc.active$* u_seg_sched.perf_segment[*]* u_seg_sched.perf_transform[*]*
}]
set to_hclk_ends [concat \
    [synchronizer_inputs run] [synchronizer_inputs result_ok] \
    [synchronizer_inputs overrun] [synchronizer_inputs creset] [synchronizer_inputs refused] \
    [synchronizer_inputs active] \
    [get_pins {u_cfg_cdc.held_segment[*]*/D u_cfg_cdc.held_transform[*]*/D}]]

# The clocks are asynchronous. Each crossing runs from its source register to
# a synchronizer's first stage or to a register captured on a qualified clock,
# and only these paths are held to one compute period of data delay. Their
# hold check is dropped because the two edges have no fixed phase.
set_max_delay $clk_period -ignore_clock_latency -from $to_clk_sources  -to $to_clk_ends
set_max_delay $clk_period -ignore_clock_latency -from $to_hclk_sources -to $to_hclk_ends
set_false_path -hold -from $to_clk_sources  -to $to_clk_ends
set_false_path -hold -from $to_hclk_sources -to $to_hclk_ends

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset pin asserts asynchronously and is released through the reset
# synchronizer of its own domain, so it has no input budget. Its paths to the
# reset pins of that domain (the synchronizers, and in shift mode every register
# behind the bypass) are held to one period of the domain's clock. Removal from
# the pin is not timed, as the port has no input delay, and is left to the
# synchronizers.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]   -to [get_clocks clk]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks hclk]
