# ===========================================================================
# nettle_pse_average.toml : power averaged over the whole workload run
# ===========================================================================

# The whole run, sample fill, scan and report included, as a second figure
# beside the sustained one. Run with --only power.
include = ["signoff/nettle_pse.limits.toml", "signoff/nettle_pse_common.toml", "signoff/nettle_pse_base.toml", "signoff/power_straps.toml"]
name = "nettle_pse-average"
