# ===========================================================================
# sram_bound.toml : SRAM access power carried by the drop analysis
# ===========================================================================

# The power check charges part of each SRAM access, and adds one value to
# every instance of a macro. In the configurations that judge the drop and
# the current density, each instance carries on top the whole counted access
# power of its macro's busiest instance at the sustained load, the same in
# both grades, which bounds the counted load from above.
[power]
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 5.71   # u_bank0 to u_bank3, 5.708 mW counted
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.46   # u_coh_lo and u_coh_hi, 0.451 mW
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.13   # u_spec_ncoh, 1.122 mW
