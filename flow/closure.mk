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

# SRAM clock pins ahead of the mean register arrival at the slow corner, in ns.
# Routing adds 0.04 to 0.09 ns to the advance that the tree shows, so a target
# of 0.50 ns puts the routed advance near the middle of the 0.3 to 0.8 ns
# window, with room at both ends for a rebuild's shift.
export SRAM_CLOCK_ADVANCE ?= 0.50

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

# -----------------------------------------------------------------------------
# Routed-database repair
# -----------------------------------------------------------------------------

# Hold is repaired on extracted parasitics with a margin over the 0.1 ns that
# sign-off must read at the fast corner. Sign-off read 0.03 ns less than the
# repair on the scan paths out of the engine's clock, which arrives two gates
# late. Setup is repaired to 0.92 ns, because the rebuild of release 1.5 left
# 0.864 ns after routing, which sign-off read as 0.773 ns against its goal of
# 0.8 ns, on multiplier paths behind a chain of small buffers.
ECO_HOLD_MARGIN  ?= 0.16
ECO_SETUP_MARGIN ?= 0.92

# Recovery on the extracted database keeps this setup slack in the functional
# mode. Sign-off read up to 0.10 ns less than the flow after such a recovery,
# against the 0.80 ns that it must read.
ECO_RECOVER_MARGIN ?= 0.95

# Routed clock nets are held under this slew at the slow corner. The repair's
# extraction read 0.147 ns on a clock gate's net where the final parasitics
# read 0.154 ns, against the constraints' clock-path limit of 0.150 ns.
ECO_CLOCK_SLEW_AIM ?= 0.140
