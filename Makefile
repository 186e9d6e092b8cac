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
# Sign-off of both grades
# -----------------------------------------------------------------------------

# Each grade is rebuilt to GDS first, and the feed points must be its own.
# The drop with the stripes fed at their ends only runs before the whole
# sign-off, because the fault of the own current-density check reads its
# currents. Sign-off copies no run folder into a fault's project, so the
# currents are copied out of it first. The idle power and the sustained power
# without the SRAM bound run beside that drop, with the netlist run that
# records each SRAM access, and their files are copied out in the same way for
# the faults of the own power checks. The power averaged over the whole
# workload and the stricter antenna deck run beside the whole sign-off. The
# two grades run side by side, each with its own
# configurations, run folders and own checks. The own checks run even where
# the sign-off command fails, and a missing own-checks target fails the run.
# Each command's status waits in a file, so that make -n never starts it.
# SIGNOFF_ARGS adds options, such as --record after a change of the figures.
SIGNOFF_ARGS       ?=
SIGNOFF_GRADES      = 117 138
SIGNOFF_SIDES       = average idle sustained
SIDE_CORES          = 2
SIGNOFF_CORES_EACH ?= 6

# $(call grade_var,GRADE): the flow's GRADE, empty for 117.5 MHz
grade_var = $(filter-out 117,$(1))
# $(call grade_config,GRADE) and $(call grade_run,GRADE): names of the
# grade's configurations and run folders
grade_config = nettle_pse$(if $(call grade_var,$(1)),_$(1))
grade_run    = signoff$(if $(call grade_var,$(1)),-$(1))

SIGNOFF_RUNS = $(foreach grade,$(SIGNOFF_GRADES),$(call grade_run,$(grade)) $(call grade_run,$(grade))-end-feed \
                 $(call grade_run,$(grade))-antenna $(addprefix $(call grade_run,$(grade))-,$(SIGNOFF_SIDES)))

# $(call end_feed,CONFIG,RUN,CURRENTS): the end-feed drop and its currents.
end_feed = { signoff run signoff/$(1).toml --only ir --out build/$(2) -j $(SIGNOFF_CORES_EACH) \
        > build/$(2).log 2>&1; echo $$? > build/$(2).status; tail -n 3 build/$(2).log; \
    rm -rf $(3) && mkdir -p $(3); \
    cp build/$(2)/ir/VDD.current.csv build/$(2)/ir/VSS.current.csv $(3)/ \
        || echo "the run $(2) left no currents, so its current-density fault cannot run"; }

# $(call side_power,CONFIG,RUN): the power of one side configuration.
side_power = { signoff run signoff/$(1).toml --only power --out build/$(2) -j $(SIDE_CORES) \
        > build/$(2).log 2>&1; echo $$? > build/$(2).status; }

# $(call keep_power,RUN,FOLDER): a power run's report, instance table,
# port loads, SRAM models and activity for the own checks that count its SRAM
# accesses and add the metal fill's power.
keep_power = rm -rf $(2) && mkdir -p $(2)/power $(2)/activity && { cp build/$(1)/report.json $(2)/ && \
    cp build/$(1)/power/instances.tsv build/$(1)/power/ports.sdc build/$(1)/power/macro*.lib $(2)/power/ && \
    cp build/$(1)/activity/activity.tcl $(2)/activity/ \
    || echo "the run $(1) left no power files, so the own checks that count it cannot run"; }

# $(call grade_first,GRADE): the end-feed drop, the idle and sustained power
# without the SRAM bound, and the SRAM access record of a grade.
grade_first = $(call side_power,$(call grade_config,$(1))_idle,$(call grade_run,$(1))-idle) & \
    $(call side_power,$(call grade_config,$(1))_sustained,$(call grade_run,$(1))-sustained) & \
    { $(MAKE) --no-print-directory -f scripts/own_checks.mk own-sram-access GRADE=$(call grade_var,$(1)) \
          > build/$(call grade_run,$(1))-access.log 2>&1; tail -n 1 build/$(call grade_run,$(1))-access.log; } & \
    $(call end_feed,$(call grade_config,$(1))_end_feed,$(call grade_run,$(1))-end-feed,$(OWN_BUILD_$(1))/currents-end-feed)

# $(call grade_whole,GRADE): the whole sign-off of a grade, its average power,
# and the stricter antenna deck on its GDS.
grade_whole = $(call side_power,$(call grade_config,$(1))_average,$(call grade_run,$(1))-average) & \
    { $(MAKE) --no-print-directory antenna-strict GRADE=$(call grade_var,$(1)) > build/$(call grade_run,$(1))-antenna.log 2>&1; \
          echo $$? > build/$(call grade_run,$(1))-antenna.status; } & \
    { signoff run signoff/$(call grade_config,$(1)).toml --out build/$(call grade_run,$(1)) -j $(SIGNOFF_CORES_EACH) \
          $(SIGNOFF_ARGS) > build/$(call grade_run,$(1)).log 2>&1; echo $$? > build/$(call grade_run,$(1)).status; }

OWN_BUILD_117 = build/own
OWN_BUILD_138 = build/own-138

# Both grades' layouts, side by side
.PHONY: grades-gds signoff
grades-gds:
	$(MAKE) --no-print-directory gds GRADE= & first=$$!; \
	    $(MAKE) --no-print-directory gds GRADE=138; status=$$?; wait $$first && exit $$status

signoff: grades-gds
	$(MAKE) --no-print-directory check-power-sources GRADE=
	$(MAKE) --no-print-directory check-power-sources GRADE=138
	mkdir -p build
	$(call grade_first,117) & $(call grade_first,138) & wait
	$(foreach grade,$(SIGNOFF_GRADES),$(foreach side,idle sustained,\
	    $(call keep_power,$(call grade_run,$(grade))-$(side),$(OWN_BUILD_$(grade))/$(side));))
	$(call grade_whole,117) & $(call grade_whole,138) & wait
	for run in $(foreach grade,$(SIGNOFF_GRADES),$(call grade_run,$(grade))); do \
	    for side in $(SIGNOFF_SIDES); do tail -n 3 build/$$run-$$side.log; done; \
	    tail -n 3 build/$$run-antenna.log; tail -n 40 build/$$run.log; done
	$(MAKE) --no-print-directory own-checks GRADE=
	$(MAKE) --no-print-directory own-checks GRADE=138
	status=0; for run in $(SIGNOFF_RUNS); do \
	    status=$$(( status | $$(cat build/$$run.status) )); done; exit $$status
