# ===========================================================================
# nettle_pse_138_sustained.toml : power at the sustained load, no bound added
# ===========================================================================

# The power check's own figure at the sustained load, from which the counted
# power is taken. Run with --only power.
include = ["signoff/nettle_pse_138.limits.toml", "signoff/nettle_pse_common.toml",
           "signoff/nettle_pse_138_base.toml", "signoff/power_straps.toml"]
name = "nettle_pse_138-sustained"

[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"
