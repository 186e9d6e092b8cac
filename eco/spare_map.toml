# =============================================================================
# spare_map.toml : spare cells of the BUSY level change
# =============================================================================

# Each entry binds one spare of the release 1.3 layout to a cell of the
# patched netlist. A pin takes the net that INSTANCE/PIN has on release 1.3's
# final DEF, or a new net. Moved pins leave their net for another.

reach_um = 440

[layers]
route = ["Metal1", "Metal2", "Metal3"]
cut   = ["Via1", "Via2"]

[use]
eco_active_clk = "CLOCK"

# -----------------------------------------------------------------------------
# Cluster 23: the level's input
# -----------------------------------------------------------------------------

# active <= start_seen | run
[[cell]]
spare = "spare_23_nor2"
role  = "u_cfg_cdc.active input, inverted"
[cell.pins]
A = "u_cfg_cdc.u_sync_start.stage2$_DFF_P_/Q"
B = "u_cfg_cdc.run$_DFFE_PN0P_/Q"
Y = "new eco_active_n"

[[cell]]
spare = "spare_23_inv"
role  = "u_cfg_cdc.active input"
[cell.pins]
A = "new eco_active_n"
Y = "new eco_active_d"

# -----------------------------------------------------------------------------
# Cluster 10: the level's register, and the fabric's search level
# -----------------------------------------------------------------------------

# No clk leaf of fewer than eight flops lies within reach, so the cluster's
# buffer takes the clock from the net that drives the leaf buffers of
# cfg_cdc's own registers, one buffer's delay ahead of their flops, so that
# active is clocked within the spread of the clk registers.
[[cell]]
spare = "spare_10_buf"
role  = "clock of u_cfg_cdc.active"
[cell.pins]
A = "clkbuf_leaf_28_clk/A"
X = "new eco_active_clk"

# No reset: the reset pin shares the tie-high cell of u_sync_run's first
# stage. Scan between two sequencer flops of a clk chain.
[[cell]]
spare = "spare_10_flop"
role  = "u_cfg_cdc.active"
[cell.pins]
D       = "new eco_active_d"
CLK     = "new eco_active_clk"
RESET_B = "u_cfg_cdc.u_sync_run.stage1$_DFF_P_/RESET_B"
SCE     = "u_seg_sched.transform_timer[2]$_DFFE_PN0P_/SCE"
SCD     = "u_seg_sched.transform_timer[6]$_DFFE_PN0P_/Q"
Q       = "new eco_active"

[[move]]
pin = "u_seg_sched.transform_timer[4]$_DFFE_PN0P_/SCD"
net = "new eco_active"

# search_seen = run_fabric | active_fabric, into BUSY and DONE
[[cell]]
spare = "spare_10_nor2"
role  = "u_cfg_cdc.search_seen, inverted"
[cell.pins]
A = "u_cfg_cdc.u_sync_run.stage2$_DFF_P_/Q"
B = "new eco_active_fabric"
Y = "new eco_search_idle"

[[cell]]
spare = "spare_10_inv"
role  = "u_cfg_cdc.search_seen"
[cell.pins]
A = "new eco_search_idle"
Y = "new eco_search_seen"

# The refusal is taken only with active_fabric: the gate that ORs run_fabric
# with refused_fabric is replaced by one that ORs it with refused_fabric &
# active_fabric, and release 1.3's gate _63383_ is left without a load.
[[cell]]
spare = "spare_10_a21oi"
role  = "u_cfg_cdc.start_req and run_state: neither run nor an answered refusal"
[cell.pins]
A1 = "u_cfg_cdc.u_sync_refused.stage2$_DFF_P_/Q"
A2 = "new eco_active_fabric"
B1 = "u_cfg_cdc.u_sync_run.stage2$_DFF_P_/Q"
Y  = "new eco_taken_n"

[[move]]
pin = "_63385_/A"
net = "new eco_taken_n"

[[move]]
pin = "_63392_/A1"
net = "new eco_taken_n"

[[move]]
pin = "_32013_/C"
net = "new eco_search_seen"

[[move]]
pin = "_32296_/A"
net = "new eco_search_seen"

# -----------------------------------------------------------------------------
# Cluster 11: first synchronizer stage, and the hold of run_state
# -----------------------------------------------------------------------------

# The synchronizer has no reset: its reset pin shares a nearby tie-high cell.
# The two stages follow each other in the hclk chain.
[[cell]]
spare = "spare_11_flop"
role  = "u_cfg_cdc.u_sync_active.stage1"
[cell.pins]
D       = "new eco_active"
CLK     = "u_ahb_regs.data_word[1]$_DFFE_PN0P_/CLK"
RESET_B = "u_coh_accum.partial_word[39]$_DFF_P_/RESET_B"
SCE     = "u_cfg_cdc.tag[0]$_DFF_PN0_/SCE"
SCD     = "u_ahb_regs.cfg_tag[4]$_DFFE_PN0P_/Q"
Q       = "new eco_active_meta"

# run_state's next state gains run_state & active_fabric
[[cell]]
spare = "spare_11_a21oi"
role  = "u_cfg_cdc.run_state next state, inverted"
[cell.pins]
A1 = "u_cfg_cdc.run_state$_DFFE_PN0P_/Q"
A2 = "new eco_active_fabric"
B1 = "_63385_/Y"
Y  = "new eco_run_state_n"

[[cell]]
spare = "spare_11_inv"
role  = "u_cfg_cdc.run_state next state"
[cell.pins]
A = "new eco_run_state_n"
Y = "new eco_run_state_d"

[[move]]
pin = "u_cfg_cdc.run_state$_DFFE_PN0P_/D"
net = "new eco_run_state_d"

# -----------------------------------------------------------------------------
# Cluster 12: second synchronizer stage
# -----------------------------------------------------------------------------

# The leaf of the fabric reset's synchronizer, flops only
[[cell]]
spare = "spare_12_flop"
role  = "u_cfg_cdc.u_sync_active.stage2"
[cell.pins]
D       = "new eco_active_meta"
CLK     = "u_rst_sync_hclk.stage1$_DFF_PN0_/CLK"
RESET_B = "u_coh_accum.old_sum[57]$_DFF_P_/RESET_B"
SCE     = "u_coh_accum.old_sum[62]$_DFF_P_/SCE"
SCD     = "new eco_active_meta"
Q       = "new eco_active_fabric"

[[move]]
pin = "u_ahb_regs.data_word[1]$_DFFE_PN0P_/SCD"
net = "new eco_active_fabric"
