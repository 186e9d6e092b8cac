# ===========================================================================
# nettle_pse_end_feed.toml : drop with the stripes fed at their ends only
# ===========================================================================

# The worst feed that an integrator could build: each TopMetal1 stripe joined
# to the top only at its two ends. Run with --only ir.
include = ["signoff/nettle_pse.limits.toml", "signoff/nettle_pse_common.toml", "signoff/nettle_pse_base.toml", "signoff/power_ends.toml",
           "signoff/sram_bound.toml"]
name = "nettle_pse-end_feed"

# At the sustained load, as the main configuration
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"
