# ===========================================================================
# nettle_pse_base.toml : design, layout and modes of the 117.5 MHz grade
# ===========================================================================

design = "design.json"

# The flow's build folder; -D flow=... names another one
[vars]
flow = "build/flow"

# Layout views from the flow
[files]
synth = "$flow/results/1_synth.v"
def   = "$flow/results/6_final.def"
gds   = "$flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
