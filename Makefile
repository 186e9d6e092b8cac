# =============================================================================
# Makefile : build entry points of nettle_pse
# =============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include model/model.mk
include tb/bench.mk

# The project's own checks beside the sign-off command.
-include scripts/own_checks.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The layout is rebuilt to GDS first, and the feed points must be its own.
# Three partial runs go beside the whole one: the drop with the stripes fed
# at their ends only, and the power averaged over the whole workload and in
# the idle window. The own checks run even where the sign-off command fails,
# and a missing own-checks target fails the run. Each command's status waits
# in a file, so that make -n never starts it.
# SIGNOFF_ARGS adds options, such as --record after a change of the figures.
SIGNOFF_ARGS  ?=
SIGNOFF_SIDES  = end_feed:ir average:power idle:power
SIDE_CORES     = 2

.PHONY: signoff
signoff: gds check-power-sources
	mkdir -p build
	for side in $(SIGNOFF_SIDES); do \
	    name=$${side%%:*}; out=build/signoff-$$(echo $$name | tr _ -); \
	    { signoff run signoff/nettle_pse_$$name.toml --only $${side#*:} --out $$out -j $(SIDE_CORES) \
	          > $$out.log 2>&1; echo $$? > $$out.status; } & \
	done; \
	signoff run signoff/nettle_pse.toml --out build/signoff -j $(FLOW_CORES) $(SIGNOFF_ARGS); \
	    echo $$? > build/signoff.status; wait
	for side in $(SIGNOFF_SIDES); do \
	    name=$${side%%:*}; out=build/signoff-$$(echo $$name | tr _ -); tail -n 3 $$out.log; done
	$(MAKE) --no-print-directory own-checks
	status=0; for file in build/signoff.status $(foreach side,$(SIGNOFF_SIDES),build/signoff-$(subst _,-,$(firstword $(subst :, ,$(side)))).status); do \
	    status=$$(( status | $$(cat $$file) )); done; exit $$status
