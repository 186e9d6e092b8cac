# ===========================================================================
# nettle_pse_eco_end_feed.toml : spare change with stripes fed at their ends
# ===========================================================================

# The same drop as nettle_pse_end_feed.toml, on the change's layout.
include = ["signoff/nettle_pse.limits.toml", "signoff/nettle_pse_eco_base.toml", "signoff/power_ends.toml"]
name = "nettle_pse-eco-end_feed"

[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"
