# ===========================================================================
# nettle_pse.toml : sign-off configuration of the path searcher macro
# ===========================================================================

include = "signoff/nettle_pse.limits.toml"
design = "design.json"
patience = 3

# Layout views from the flow
[files]
synth = "build/flow/results/1_synth.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
