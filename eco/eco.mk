# =============================================================================
# eco.mk : functional ECO of a late change on the final layout
# =============================================================================

# The released sources stay as they are. The patches named by ECO_PATCHES are
# applied to a copy in the build folder, the copy is synthesized with the
# frozen settings, and its changed registers' cones are copied into a saved
# copy of the final database (specification, section 16). No patch is
# pending, so the targets stop until one is named. Each grade has its own
# folder and is timed with its own functional constraints.
ECO_PATCHES  ?=
ECO_DIR       = build/eco$(if $(GRADE),-$(GRADE))
ECO_SRC       = $(ECO_DIR)/src
ECO_FLOW      = $(abspath $(ECO_DIR)/flow)
ECO_RESULTS   = $(ECO_FLOW)/results
ECO_STAMPS    = $(ECO_FLOW)/stamps
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES  = $(wildcard tb/*.sv tb/*.sby)
ECO_SDC_FILES = $(GRADE_SDC) constraints/shift.sdc constraints/common.sdc
ECO_SDC_DIR   = $(ECO_SRC)/constraints

# Hold is repaired on the new paths only. The margin must stay under the
# final layout's hold slack at the fast corner, so that its own paths are
# left untouched.
ECO_REPAIR_HOLD_MARGIN ?= 0.09

ECO_SRC_KEY    := $(call key,eco-src $(GRADE),$(RTL_FILES) $(ECO_TB_FILES) $(ECO_SDC_FILES) $(ECO_PATCHES))
ECO_SYNTH_KEY  := $(call key,$(ECO_SRC_KEY),tools/synth.tcl tools/tools.mk $(GRADE_SDC) constraints/common.sdc)
ECO_PATCH_KEY  := $(call key,$(ECO_SYNTH_KEY) $(FINAL_KEY),scripts/eco_patch.py)
ECO_LAYOUT_KEY := $(call key,$(ECO_PATCH_KEY) $(ECO_REPAIR_HOLD_MARGIN),flow/eco_functional.tcl flow/closure.mk \
                    $(GRADE_FILE) $(ECO_SDC_FILES))
ECO_FINAL_KEY  := $(call key,$(ECO_LAYOUT_KEY) $(FILL_SETTINGS),flow/closure.mk $(FILL_FILES) flow/fill_stage.tcl)

ECO_SRC_STAMP    := $(ECO_STAMPS)/src.$(ECO_SRC_KEY)
ECO_SYNTH_STAMP  := $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)
ECO_PATCH_STAMP  := $(ECO_STAMPS)/patch.$(ECO_PATCH_KEY)
ECO_LAYOUT_STAMP := $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)
ECO_FINAL_STAMP  := $(ECO_STAMPS)/final.$(ECO_FINAL_KEY)

# The final stamp of the base layout, named here so that a sub-make that points the
# views at the ECO's results still finds it.
ECO_BASE_STAMP   := $(STAMPS)/final.$(FINAL_KEY)
ECO_BASE_RESULTS := $(FLOW_OUT)/results

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_BUILD=$(ECO_FLOW) \
    WORK_HOME=$(ECO_FLOW) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_FLOW)/logs \
    REPORTS_DIR=$(ECO_FLOW)/reports OBJECTS_DIR=$(ECO_FLOW)/objects \
    NUM_CORES=$(FLOW_CORES)

SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# $(call eco_session,MODE,INPUT,OUTPUT,PATCH,FILL): one session of the ECO.
eco_session = $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_functional.tcl) RUN_LOG_NAME_STEM=7_eco_$(1) \
    ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_SDC=7_eco_$(1).sdc ECO_PATCH=$(4) ECO_FILL=$(5) \
    ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) ECO_LOG=$(ECO_FLOW)/reports/7_eco_changes.tsv

.PHONY: eco-src eco-synth eco-patch eco-layout eco-gds

eco-src: $(ECO_SRC_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco-patch: $(ECO_PATCH_STAMP)
eco-layout: $(ECO_LAYOUT_STAMP)
eco-gds: $(ECO_FINAL_STAMP)

$(ECO_SRC_STAMP):
	@test -n "$(strip $(ECO_PATCHES))" || { echo "ECO_PATCHES names no patch"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	rm -f $(ECO_STAMPS)/src.*
	touch $@

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	rm -f $(ECO_STAMPS)/synth.* $(ECO_STAMPS)/patch.* $(ECO_STAMPS)/layout.* $(ECO_STAMPS)/final.*
	$(call synthesize,$(ECO_FLOW)/synth,$(abspath $(ECO_RTL_FILES)))
	touch $@

# The start is a saved copy of the repaired database before its metal fill,
# with the constraints that it was closed with. The fill is drawn again once
# the ECO's wires stand.
$(ECO_PATCH_STAMP): $(ECO_SYNTH_STAMP) $(ECO_BASE_STAMP)
	rm -f $(ECO_STAMPS)/patch.* $(ECO_STAMPS)/layout.* $(ECO_STAMPS)/final.*
	rm -rf $(ECO_DIR)/start $(ECO_DIR)/patch && mkdir -p $(ECO_DIR)/start $(ECO_DIR)/patch
	cp $(addprefix $(ECO_BASE_RESULTS)/,5_route.odb 6_final.def 6_final.v 5_route.sdc) $(ECO_DIR)/start/
	$(PYTHON) scripts/eco_patch.py $(foreach lib,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS),--liberty $(lib)) \
	    --old $(FLOW_OUT)/synth/nettle_pse.v --new $(ECO_FLOW)/synth/nettle_pse.v \
	    --tcl $(ECO_DIR)/patch/patch.tcl --summary $(ECO_DIR)/patch/summary.json | tee $(ECO_DIR)/patch/patch.log
	touch $@

# The functional session patches and repairs its mode; the scan session
# repairs shift and closes the rows with fill.
$(ECO_LAYOUT_STAMP): $(ECO_PATCH_STAMP)
	rm -f $(ECO_STAMPS)/layout.* $(ECO_STAMPS)/final.*
	rm -rf $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports && mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp $(ECO_DIR)/start/5_route.odb $(ECO_RESULTS)/7_eco_start.odb
	cp $(ECO_SDC_DIR)/$(notdir $(SDC_FILE)) $(ECO_RESULTS)/7_eco_func.sdc
	cp $(ECO_SDC_DIR)/shift.sdc $(ECO_RESULTS)/7_eco_shift.sdc
	$(call eco_session,func,7_eco_start.odb,7_eco_func.odb,$(abspath $(ECO_DIR)/patch/patch.tcl),0)
	$(call eco_session,shift,7_eco_func.odb,7_eco_shift.odb,,1)
	cp $(ECO_RESULTS)/7_eco_shift.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_DIR)/start/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

# The ECO's database takes the metal fill as the flow's fill stage draws it,
# and its parasitics with and without fill are extracted as in the flow.
$(ECO_FINAL_STAMP): $(ECO_LAYOUT_STAMP)
	rm -f $(ECO_STAMPS)/final.*
	$(PYTHON) scripts/fill_rules.py $(PLATFORM_DIR)/fill.json --output $(ECO_RESULTS)/fill_rules.json \
	    --table $(ECO_RESULTS)/fill_rules.txt --fill-space $(FILL_SPACE) --metal-space $(FILL_METAL_SPACE) \
	    --shapes $(FILL_SHAPES)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/fill_stage.tcl) RUN_LOG_NAME_STEM=6_1_fill \
	    $(subst $(RESULTS)/,$(ECO_RESULTS)/,$(fill_settings))
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	$(PYTHON) scripts/fill_ground_def.py $(ECO_RESULTS)/6_final.def --output $(ECO_RESULTS)/6_final_fill.ground.def
	$(call extract_copy,$(ECO_RESULTS)/6_final_fill.ground.def,$(ECO_RESULTS)/6_final_fill,$(ECO_FLOW)/logs/6_final_fill_extract.log)
	$(PYTHON) scripts/fill_ground_def.py $(ECO_RESULTS)/6_final.def --drop --output $(ECO_RESULTS)/6_final_nofill.def
	$(call extract_copy,$(ECO_RESULTS)/6_final_nofill.def,$(ECO_RESULTS)/6_final_nofill,$(ECO_FLOW)/logs/6_final_nofill_extract.log)
	touch $@

# -----------------------------------------------------------------------------
# Frozen table and own checks
# -----------------------------------------------------------------------------

# The frozen table of the ECO's sign-off configuration is written from the
# stage's change log.
ECO_FROZEN ?= $(ECO_DIR)/frozen.toml

.PHONY: eco-frozen eco-own-checks

eco-frozen: $(ECO_FINAL_STAMP)
	$(PYTHON) scripts/eco_frozen.py $(ECO_FLOW)/reports/7_eco_changes.tsv --start $(ECO_DIR)/start/6_final.def \
	    --output $(ECO_FROZEN)

# The ECO's sign-off runs, whose drop currents the own checks read
ECO_SIGNOFF ?= build/signoff-eco$(if $(GRADE),-$(GRADE))

# The own checks of the ECO's layout, with the base's placed DEF for the
# clock-tree fault and the ECO's drop runs for the current density.
ECO_OWN_ARGS = OWN_RESULTS=$(ECO_RESULTS) OWN_BUILD=build/own-eco$(if $(GRADE),-$(GRADE)) PLACED_DEF=$(ECO_BASE_RESULTS)/3_place.def \
               OWN_IR_DIRS="$(ECO_SIGNOFF)/ir $(ECO_SIGNOFF)-end-feed/ir"

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_ARGS)
