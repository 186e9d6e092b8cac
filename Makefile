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
# The drop with the stripes fed at their ends only runs before the whole
# sign-off, because the fault of the own current-density check reads its
# currents. Sign-off copies no run folder into a fault's project, so the
# currents are copied out of it first. The power averaged over the whole workload and in the idle window
# runs beside the whole sign-off. The own checks run even where the sign-off
# command fails, and a missing own-checks target fails the run. Each
# command's status waits in a file, so that make -n never starts it.
# SIGNOFF_ARGS adds options, such as --record after a change of the figures.
SIGNOFF_ARGS  ?=
SIGNOFF_SIDES  = average idle
SIDE_CORES     = 2

.PHONY: signoff
signoff: gds check-power-sources
	mkdir -p build
	signoff run signoff/nettle_pse_end_feed.toml --only ir --out build/signoff-end-feed -j $(FLOW_CORES) \
	    > build/signoff-end-feed.log 2>&1; echo $$? > build/signoff-end-feed.status; tail -n 3 build/signoff-end-feed.log
	rm -rf build/own/currents-end-feed && mkdir -p build/own/currents-end-feed
	cp build/signoff-end-feed/ir/VDD.current.csv build/signoff-end-feed/ir/VSS.current.csv build/own/currents-end-feed/ \
	    || echo "the end-feed run left no currents, so the current-density fault cannot run"
	for side in $(SIGNOFF_SIDES); do \
	    { signoff run signoff/nettle_pse_$$side.toml --only power --out build/signoff-$$side -j $(SIDE_CORES) \
	          > build/signoff-$$side.log 2>&1; echo $$? > build/signoff-$$side.status; } & \
	done; \
	signoff run signoff/nettle_pse.toml --out build/signoff -j $(FLOW_CORES) $(SIGNOFF_ARGS); \
	    echo $$? > build/signoff.status; wait
	for side in $(SIGNOFF_SIDES); do tail -n 3 build/signoff-$$side.log; done
	$(MAKE) --no-print-directory own-checks
	status=0; for run in signoff signoff-end-feed $(addprefix signoff-,$(SIGNOFF_SIDES)); do \
	    status=$$(( status | $$(cat build/$$run.status) )); done; exit $$status
