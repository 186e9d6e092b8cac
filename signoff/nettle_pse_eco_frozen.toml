# ===========================================================================
# nettle_pse_eco_frozen.toml : what the spare change keeps of release 1.3
# ===========================================================================

# The masks from Via3 up keep every shape: the change draws on Metal1 to
# Metal3 with Via1 and Via2 only.
[frozen]
start  = "build/eco-metal/start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells are rewired on Metal1 to Metal3 with Via1 and Via2, and nothing else of release 1.3's layout moves; the spares brought into use join the clock tree, the synchronizer flops spare_11_flop and spare_12_flop on the hclk leaves of clkbuf_leaf_2_hclk and clkbuf_leaf_4_hclk, and the level's register spare_10_flop through the spare buffer spare_10_buf from the clk net of cfg_cdc's leaf buffers"
except = ["spare_10_buf", "spare_10_flop", "spare_11_flop", "spare_12_flop"]
