# =============================================================================
# Makefile : build entry points of nettle_pse
# =============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include model/model.mk
include tb/bench.mk
include eco/eco.mk

# The project's own checks beside the sign-off command.
-include scripts/own_checks.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The layout is rebuilt to GDS first, and the feed points must be its own.
# The drop with the stripes fed at their ends only runs before the whole
# sign-off, because the fault of the own current-density check reads its
# currents. Sign-off copies no run folder into a fault's project, so the
# currents are copied out of it first. The idle power runs beside that drop,
# and its report is copied out in the same way for the fault of the own
# idle-power check. The power averaged over the whole workload runs beside the
# whole sign-off. The own checks run even where the sign-off command fails,
# and a missing own-checks target fails the run. Each command's status waits
# in a file, so that make -n never starts it. SIGNOFF_ARGS adds options, such
# as --record after a change of the figures.
SIGNOFF_ARGS  ?=
SIGNOFF_SIDES  = average idle
SIDE_CORES     = 2
SIGNOFF_CORES_EACH ?= 10

SIGNOFF_RUNS = signoff signoff-end-feed $(addprefix signoff-,$(SIGNOFF_SIDES))

# $(call end_feed,CONFIG,RUN,CURRENTS): the end-feed drop and its currents.
end_feed = { signoff run signoff/$(1).toml --only ir --out build/$(2) -j $(SIGNOFF_CORES_EACH) \
        > build/$(2).log 2>&1; echo $$? > build/$(2).status; tail -n 3 build/$(2).log; \
    rm -rf $(3) && mkdir -p $(3); \
    cp build/$(2)/ir/VDD.current.csv build/$(2)/ir/VSS.current.csv $(3)/ \
        || echo "the run $(2) left no currents, so its current-density fault cannot run"; }

# $(call side_power,CONFIG,RUN): the power of one side configuration.
side_power = { signoff run signoff/$(1).toml --only power --out build/$(2) -j $(SIDE_CORES) \
        > build/$(2).log 2>&1; echo $$? > build/$(2).status; }

# $(call keep_idle,RUN,FOLDER): the idle run's report for its own check.
keep_idle = rm -rf $(2) && mkdir -p $(2) && { cp build/$(1)/report.json $(2)/ \
    || echo "the run $(1) left no report, so its idle-power fault cannot run"; }

.PHONY: signoff
signoff: gds check-power-sources
	mkdir -p build
	$(call side_power,nettle_pse_idle,signoff-idle) & \
	$(call end_feed,nettle_pse_end_feed,signoff-end-feed,build/own/currents-end-feed); wait
	$(call keep_idle,signoff-idle,build/own/idle)
	$(call side_power,nettle_pse_average,signoff-average) & \
	signoff run signoff/nettle_pse.toml --out build/signoff -j $(SIGNOFF_CORES_EACH) $(SIGNOFF_ARGS); \
	    echo $$? > build/signoff.status; wait
	for side in $(SIGNOFF_SIDES); do tail -n 3 build/signoff-$$side.log; done
	$(MAKE) --no-print-directory own-checks
	status=0; for run in $(SIGNOFF_RUNS); do \
	    status=$$(( status | $$(cat build/$$run.status) )); done; exit $$status
