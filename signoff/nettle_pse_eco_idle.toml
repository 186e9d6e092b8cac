# ===========================================================================
# nettle_pse_eco_idle.toml : idle power of the spare change's layout
# ===========================================================================

# The window of nettle_pse_idle.toml, on the change's layout and patched
# bench. Run with --only power.
include = ["signoff/nettle_pse.limits.toml", "signoff/nettle_pse_eco_base.toml", "signoff/power_straps.toml"]
name = "nettle_pse-eco-idle"

[power]
from_ns = "idle_from_ns"
to_ns   = "idle_to_ns"
