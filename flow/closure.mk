# =============================================================================
# closure.mk : clock tree, routing and finishing settings of nettle_pse
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(SDC_FILE)

# The library's fanout limit of 8 binds the clock nets too.
export CTS_CLUSTER_SIZE = 8

# Leaf slew that the tree aims at, at the slow corner, in ns, under the
# constraints' clock-path limit of 0.150 ns. The tree builder holds any aim
# to 0.9 of that limit, so this reaches the leaves as 0.135 ns.
export CTS_SLEW_AIM ?= 0.140

# Longest wire between two cells of the tree, in um. Unbounded, the upper
# levels ran 1.0 to 1.7 mm from one buffer, and reached 0.147 to 0.153 ns of
# slew at the slow corner once routed, against the 0.150 ns clock-path limit,
# with no larger driver left for the routed repair.
export CTS_BUF_DISTANCE ?= 500

# SRAM clock pins ahead of the mean register arrival at the slow corner, in ns.
# Routing adds 0.04 to 0.09 ns to the advance that the tree shows, so a target
# of 0.55 ns puts the routed advance near the middle of the 0.3 to 0.8 ns
# window. With the tree's wires cut at 500 um, 0.50 ns left the fast corner's
# advance at 0.107 ns against its window's 0.1 ns.
export SRAM_CLOCK_ADVANCE ?= 0.55

# -----------------------------------------------------------------------------
# Timing repair after the tree and at global route
# -----------------------------------------------------------------------------

# The SRAM inputs need about 1 ns of hold at the slow corner and 0.41 ns at the
# fast one. The margin is 0.1 ns because sign-off, on extracted parasitics,
# reads about 0.04 ns less hold there than the repair's estimates.
export HOLD_SLACK_MARGIN  ?= 0.10
export SETUP_SLACK_MARGIN ?= 0.00

# Power recovery after the tree slows paths down to this setup slack at the
# slow corner, the 0.80 ns that sign-off must read. On placement estimates the
# recovery keeps 0.15 to 0.2 ns more in hand, and sign-off read up to 0.12 ns
# less than the tree's estimate on the routed layout.
export RECOVER_SETUP_MARGIN ?= 0.80

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/input_diodes.tcl

# -----------------------------------------------------------------------------
# Detailed routing, decap and fill
# -----------------------------------------------------------------------------

# Decap cells go in before the router, where they keep clear of the Metal1
# spacing rule, and plain fill closes the rows after it. The target in pF
# holds the droop from the charge of one busy cycle at the sustained load,
# with every SRAM access counted, under 10% of the supply in both grades.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF     ?= 4000
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
