# =============================================================================
# routed.mk : routed repair, metal fill and extraction settings of nettle_pse
# =============================================================================

# These settings have a file of their own, so that a change to them restarts
# the flow at the routed repair, which extracts the layout with its fill.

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

# The shift mode's hold session repairs the scan paths to 0.16 ns in both
# grades. Its hold cells load flop outputs whose functional setup it cannot
# see, and a larger functional margin is for the SRAM data inputs, which the
# functional session repairs.
ECO_SHIFT_HOLD_MARGIN ?= 0.16

# Recovery on the extracted database keeps this setup slack in the functional
# mode. Sign-off read up to 0.10 ns less than the flow after such a recovery,
# against the 0.80 ns that it must read.
ECO_RECOVER_MARGIN ?= 0.95

# Routed clock nets are held under this slew at the slow corner, on the
# parasitics with fill, under the constraints' clock-path limit of 0.150 ns.
# A net whose driver has no larger size stays if it is under the limit.
ECO_CLOCK_SLEW_AIM   ?= 0.145
ECO_CLOCK_SLEW_LIMIT ?= 0.150

# -----------------------------------------------------------------------------
# Metal fill and the extraction with fill
# -----------------------------------------------------------------------------

# The kit's fill shapes on Metal1 to Metal5 and TopMetal1, each layer clear of
# the outline by the kit's fill-to-metal spacing (scripts/fill_rules.py). On
# Metal2 to Metal5 the kit's pattern, 1.2 um between shapes and 1.0 um from
# other metal, left the lowest 800 um windows at 21 to 24% against the deck's
# 25% in the busy middle of the die. There the shapes keep 0.6 um from each
# other and from other metal, over the deck's 0.42 um, and 4 x 1 and 2 x 2 um
# shapes fill the gaps where the kit's 5 x 2 um shape does not fit
# (specification section 21).
FILL_SPACE       ?= Metal2=0.6 Metal3=0.6 Metal4=0.6 Metal5=0.6
FILL_METAL_SPACE ?= Metal2=0.6 Metal3=0.6 Metal4=0.6 Metal5=0.6
FILL_SHAPES      ?= Metal2=4x1,2x2 Metal3=4x1,2x2 Metal4=4x1,2x2 Metal5=4x1,2x2

# Keep-outs, in um: fill on a clock net's own layer keeps FILL_CLOCK_SPACE
# from the wire, and none lies above or below it within FILL_CLOCK_OVERLAP of
# its edges; fill keeps FILL_PIN_SPACE from each pin on the pin's layer and
# the layers above and below.
FILL_CLOCK_SPACE   ?= 2.0
FILL_CLOCK_OVERLAP ?= 1.0
FILL_PIN_SPACE     ?= 2.0

# Capacitance scale of each corner against the nominal extraction, as the
# sign-off scales it (its slow SPEF holds *C_UNIT 1.12 PF and its fast one
# 0.88 PF, with the same resistances).
EXTRACT_CORNER_SCALES ?= slow 1.12 fast 0.88 typ 1.00
