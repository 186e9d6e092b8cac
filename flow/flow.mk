# =============================================================================
# flow.mk : synthesis, floorplan and placement targets
# =============================================================================

include flow/config.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
FLOW_CORES   ?= 8
PYTHON       ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# -----------------------------------------------------------------------------
# Stock flow in the build folder
# -----------------------------------------------------------------------------

FLOW_OUT := $(abspath $(FLOW_BUILD))
RESULTS  := $(FLOW_OUT)/results
STAMPS   := $(FLOW_OUT)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_BUILD=$(FLOW_OUT) \
    WORK_HOME=$(FLOW_OUT) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_OUT)/logs \
    REPORTS_DIR=$(FLOW_OUT)/reports OBJECTS_DIR=$(FLOW_OUT)/objects \
    NUM_CORES=$(FLOW_CORES)

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs, or a setting that a
# command line may change, differs from its last run. The stamp of a stage is
# named after a hash of both and of the stage before it.
key = $(shell { echo $(1); cat $(2); } | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call key,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk \
                   constraints/func.sdc constraints/common.sdc)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(CORE_MARGIN), \
                   flow/config.mk flow/floorplan.tcl flow/scan_cells.tcl flow/scan_replace.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl)
GPLACE_KEY    := $(call key,$(FLOORPLAN_KEY) $(PLACE_DENSITY),flow/pins.tcl flow/scan_stitch.tcl)
PLACE_KEY     := $(call key,$(GPLACE_KEY),flow/write_def.tcl)

SYNTH_STAMP     := $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
GPLACE_STAMP    := $(STAMPS)/gplace.$(GPLACE_KEY)
PLACE_STAMP     := $(STAMPS)/place.$(PLACE_KEY)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place place-report ci-flow equiv early check-floorplan

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

$(SYNTH_STAMP):
	rm -f $(STAMPS)/*
	$(call synthesize,$(FLOW_OUT)/synth,$(RTL_FILES))
	mkdir -p $(RESULTS) $(STAMPS)
	cp $(FLOW_OUT)/synth/nettle_pse.v $(RESULTS)/1_synth.v
	$(ORFS) do-yosys do-1_synth
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/gplace.* $(STAMPS)/place.*
	$(ORFS) do-floorplan
	touch $@

$(GPLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/gplace.* $(STAMPS)/place.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(PLACE_STAMP): $(GPLACE_STAMP)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	VIEW_DB=$(RESULTS)/3_place.odb VIEW_DEF=$(RESULTS)/3_place.def \
	    $(call layout_script,flow/write_def.tcl,$(FLOW_OUT)/logs/3_place_def.log)
	touch $@

# Setup slack at the slow corner and hold slack at the fast one, by group.
place-report: $(PLACE_STAMP)
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_FILE=$(FLOW_OUT)/reports/3_place_groups.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/report_groups.tcl,$(FLOW_OUT)/logs/3_place_groups.log)
	cat $(FLOW_OUT)/reports/3_place_groups.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Global placement must leave no endpoint unconstrained, no constraint that
# matches nothing, no illegal macro and no unconnected supply.
ci-flow: $(GPLACE_STAMP)
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb \
	    $(call layout_script,flow/ci_checks.tcl,$(FLOW_OUT)/logs/3_3_ci_checks.log)
	grep -E "^(Check|FAIL)" $(FLOW_OUT)/logs/3_3_ci_checks.log

# The last netlist of ci-flow against the RTL.
equiv: $(GPLACE_STAMP)
	VIEW_DB=$(RESULTS)/3_3_place_gp.odb VIEW_NETLIST=$(RESULTS)/3_3_equiv.v \
	    $(call layout_script,flow/equiv_netlist.tcl,$(FLOW_OUT)/logs/3_3_equiv_netlist.log)
	$(call equivalence,$(FLOW_OUT)/equiv,$(abspath $(RTL_FILES)),$(RESULTS)/3_3_equiv.v,$(FLOW_OUT)/synth/stages)

early: $(PLACE_STAMP)
	signoff run signoff/nettle_pse.toml --early $(RESULTS)/3_place.def --out build/signoff-early -j $(FLOW_CORES)

# The placed design against the floorplan and scan targets. FLOORPLAN_TARGETS
# replaces targets by name and value, for trials with other settings.
check-floorplan: $(PLACE_STAMP)
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_TARGETS="$(FLOORPLAN_TARGETS)" \
	    $(call layout_script,scripts/check_floorplan.tcl,$(FLOW_OUT)/logs/3_place_check.log)
	grep -E "^(Check|FAIL|PASS|Outline|Straps|Chains)" $(FLOW_OUT)/logs/3_place_check.log
