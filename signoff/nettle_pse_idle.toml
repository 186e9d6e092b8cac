# ===========================================================================
# nettle_pse_idle.toml : power with the clocks running and no search
# ===========================================================================

# One quarter after the workload search, with samples arriving and the bus
# quiet. Run with --only power.
include = ["signoff/nettle_pse.limits.toml", "signoff/nettle_pse_common.toml", "signoff/nettle_pse_base.toml", "signoff/power_straps.toml"]
name = "nettle_pse-idle"

[power]
from_ns = "idle_from_ns"
to_ns   = "idle_to_ns"
