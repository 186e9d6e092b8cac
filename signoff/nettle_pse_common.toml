# ===========================================================================
# nettle_pse_common.toml : settings shared by both grades
# ===========================================================================

patience = 3

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; scan_out is tied low in the RTL"

# Inputs that the AHB slave never reads
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every transfer acts on the whole word, so the byte address and size are ignored, and htrans[1] alone tells an active transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 23"

# Read data bits that no register drives
[[allow]]
what = "constant_output"
names = ["hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register of the map has a field above bit 28, so the read mux drives these bits low"

# Crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.start_req", "u_cfg_cdc.run", "u_cfg_cdc.result_ok", "u_cfg_cdc.overrun_flag", "u_cfg_cdc.in_reset", "u_cfg_cdc.refused", "u_cfg_cdc.active"]
reason = "levels that cross through the sync_2ff instances u_cfg_cdc.u_sync_*: the start request to clk, and run, result, overrun, compute reset, the refusal of a request after a compute reset and the search level active back to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_code", "u_ahb_regs.cfg_coh_len_m1", "u_ahb_regs.cfg_ncoh_len_m1", "u_ahb_regs.cfg_pilot", "u_ahb_regs.cfg_tag"]
to = ["u_cfg_cdc.code_number", "u_cfg_cdc.coh_len_m1", "u_cfg_cdc.ncoh_len_m1", "u_cfg_cdc.pilot", "u_cfg_cdc.tag"]
reason = "the configuration is held while busy, and clk captures it once through a clock gate enabled from the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_seg_sched.perf_segment", "u_seg_sched.perf_transform"]
to = ["u_cfg_cdc.held_segment", "u_cfg_cdc.held_transform"]
reason = "the figures stand still once a search has ended, and hclk captures them through a clock gate enabled by the synchronized fall of run"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "each reset asserts asynchronously and is released through the reset_sync of its own domain; shift mode bypasses the synchronizers"

# The kit's density rules are judged by the own check density on the block's
# own layers, Metal1 to TopMetal1. The deck's TopMetal2 rules cannot pass on
# the block, whose TopMetal2 belongs to the top: its power straps cross every
# instance, and the chip fills that layer.
[decks]
density = false
