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

# The layout is rebuilt to GDS first. The own checks run even where the
# sign-off command fails, and a missing own-checks target fails the run. The
# command's status waits in a file, so that make -n never starts it.
# SIGNOFF_ARGS adds options, such as --record after a change of the figures.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: gds
	mkdir -p build
	signoff run signoff/nettle_pse.toml --out build/signoff -j $(FLOW_CORES) $(SIGNOFF_ARGS); \
	    echo $$? > build/signoff.status
	$(MAKE) --no-print-directory own-checks
	exit $$(cat build/signoff.status)
