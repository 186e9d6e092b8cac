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
# sign-off command fails, and a missing own-checks target fails the run.
.PHONY: signoff
signoff: gds
	status=0; \
	signoff run signoff/nettle_pse.toml --out build/signoff -j $(FLOW_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
