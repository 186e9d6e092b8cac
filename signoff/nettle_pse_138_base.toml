# ===========================================================================
# nettle_pse_138_base.toml : design, layout and modes of the 138.24 MHz grade
# ===========================================================================

design = "design_138.json"

# The flow's build folder; -D flow=... names another one
[vars]
flow = "build/flow-138"

# Layout views from the flow
[files]
synth = "$flow/results/1_synth.v"
def   = "$flow/results/6_final.def"
gds   = "$flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_138.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
