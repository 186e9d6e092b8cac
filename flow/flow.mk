# =============================================================================
# flow.mk : layout flow targets from synthesis to GDS
# =============================================================================

include flow/config.mk
include flow/routed.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
FLOW_CORES   ?= 8
PYTHON       ?= python3
PYTHON_EXE   ?= python3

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

GRADE_SDC     := $(sort constraints/func.sdc $(patsubst $(PROJECT_ROOT)/%,%,$(SDC_FILE)))

SYNTH_KEY     := $(call key,synth $(GRADE),$(RTL_FILES) tools/synth.tcl tools/tools.mk \
                   $(GRADE_SDC) constraints/common.sdc)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(CORE_MARGIN) $(DIE_WIDTH) $(DIE_HEIGHT), \
                   flow/config.mk flow/floorplan.tcl flow/scan_cells.tcl flow/scan_replace.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl $(GRADE_FILE))
GPLACE_KEY    := $(call key,$(FLOORPLAN_KEY) $(PLACE_DENSITY),flow/pins.tcl flow/scan_stitch.tcl)
PLACE_KEY     := $(call key,$(GPLACE_KEY),flow/spares.tcl flow/write_def.tcl)
CTS_KEY       := $(call key,$(PLACE_KEY) $(SRAM_CLOCK_ADVANCE) $(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN) $(RECOVER_SETUP_MARGIN) \
                   $(CTS_SLEW_AIM),flow/closure.mk $(GRADE_FILE) flow/sram_clock_detach.tcl flow/cts_repair.tcl flow/port_buffers.tcl)
GRT_KEY       := $(call key,$(CTS_KEY),flow/fastroute.tcl flow/input_diodes.tcl)
ROUTE_KEY     := $(call key,$(GRT_KEY) $(DECAP_TARGET_PF),flow/closure.mk $(GRADE_FILE) flow/decap.tcl)
FILL_FILES    := flow/routed.mk flow/metal_fill.tcl flow/extract_fill.tcl flow/lef_cuts.tcl scripts/fill_rules.py \
                   scripts/fill_ground_def.py scripts/spef_corners.py $(PLATFORM_DIR)/fill.json
FILL_SETTINGS  = $(FILL_SPACE) $(FILL_METAL_SPACE) $(FILL_SHAPES) $(FILL_CLOCK_SPACE) $(FILL_CLOCK_OVERLAP) $(FILL_PIN_SPACE) $(EXTRACT_CORNER_SCALES)
ECO_KEY       := $(call key,$(ROUTE_KEY) $(ECO_HOLD_MARGIN) $(ECO_SHIFT_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_RECOVER_MARGIN) $(ECO_CLOCK_SLEW_AIM) \
                   $(ECO_CLOCK_SLEW_LIMIT) $(FILL_SETTINGS),flow/eco_timing.tcl $(FILL_FILES) $(GRADE_SDC) constraints/shift.sdc constraints/common.sdc)
FILL_KEY      := $(call key,$(ECO_KEY) $(FILL_SETTINGS),flow/fill_stage.tcl $(FILL_FILES))
FINAL_KEY     := $(call key,$(FILL_KEY),flow/closure.mk $(GRADE_FILE))

SYNTH_STAMP     := $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
GPLACE_STAMP    := $(STAMPS)/gplace.$(GPLACE_KEY)
PLACE_STAMP     := $(STAMPS)/place.$(PLACE_KEY)
CTS_STAMP       := $(STAMPS)/cts.$(CTS_KEY)
GRT_STAMP       := $(STAMPS)/grt.$(GRT_KEY)
ROUTE_STAMP     := $(STAMPS)/route.$(ROUTE_KEY)
ECO_STAMP       := $(STAMPS)/eco.$(ECO_KEY)
FILL_STAMP      := $(STAMPS)/fill.$(FILL_KEY)
FINAL_STAMP     := $(STAMPS)/final.$(FINAL_KEY)

# A stage removes its own stamps and those of every later stage.
LATER_STAMPS = $(addprefix $(STAMPS)/,$(addsuffix .*,$(1)))

# The fill rules and their table of spacings, made from the kit's at build time
FILL_RULES_FILE = $(RESULTS)/fill_rules.json
FILL_TABLE_FILE = $(RESULTS)/fill_rules.txt
fill_rules = $(PYTHON) scripts/fill_rules.py $(PLATFORM_DIR)/fill.json --output $(FILL_RULES_FILE) \
    --table $(FILL_TABLE_FILE) --fill-space $(FILL_SPACE) --metal-space $(FILL_METAL_SPACE) --shapes $(FILL_SHAPES)

# Settings of the fill step and of the extraction with fill. The extraction
# runs in OpenROAD, whose extractor the sign-off uses.
EXTRACT_EXE ?= $(shell command -v openroad)
fill_settings = FILL_RULES=$(FILL_RULES_FILE) FILL_TABLE=$(FILL_TABLE_FILE) FILL_CLOCK_SPACE=$(FILL_CLOCK_SPACE) \
    FILL_CLOCK_OVERLAP=$(FILL_CLOCK_OVERLAP) FILL_PIN_SPACE=$(FILL_PIN_SPACE) \
    EXTRACT_EXE=$(EXTRACT_EXE) EXTRACT_CORNER_SCALES="$(EXTRACT_CORNER_SCALES)" FLOW_PYTHON=$(PYTHON)

# $(call routed_repair,MODE,REPAIR,INPUT,OUTPUT): one repair session on the
# routed database, with the mode's constraints.
routed_repair = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_2_eco_$(1)_$(2) \
    ECO_MODE=$(1) ECO_REPAIR=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_SDC=5_2_eco_$(1).sdc \
    ECO_HOLD_MARGIN=$(if $(filter shift,$(1)),$(ECO_SHIFT_HOLD_MARGIN),$(ECO_HOLD_MARGIN)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) \
    ECO_CLOCK_SLEW_AIM=$(ECO_CLOCK_SLEW_AIM) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) $(fill_settings)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco fill gds place-report cts-report final-report port-report fill-report ci-flow equiv early check-floorplan

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
fill: $(FILL_STAMP)
gds: $(FINAL_STAMP)

$(SYNTH_STAMP):
	rm -f $(STAMPS)/*
	$(call synthesize,$(FLOW_OUT)/synth,$(RTL_FILES))
	mkdir -p $(RESULTS) $(STAMPS)
	cp $(FLOW_OUT)/synth/nettle_pse.v $(RESULTS)/1_synth.v
	$(ORFS) do-yosys do-1_synth
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(call LATER_STAMPS,floorplan gplace place cts grt route eco fill final)
	$(ORFS) do-floorplan
	touch $@

$(GPLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(call LATER_STAMPS,gplace place cts grt route eco fill final)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(PLACE_STAMP): $(GPLACE_STAMP)
	rm -f $(call LATER_STAMPS,place cts grt route eco fill final)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	VIEW_DB=$(RESULTS)/3_place.odb VIEW_DEF=$(RESULTS)/3_place.def \
	    $(call layout_script,flow/write_def.tcl,$(FLOW_OUT)/logs/3_place_def.log)
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(call LATER_STAMPS,cts grt route eco fill final)
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global routing is where changes are judged, before the long detailed route.
$(GRT_STAMP): $(CTS_STAMP)
	rm -f $(call LATER_STAMPS,grt route eco fill final)
	$(ORFS) do-5_1_grt
	touch $@

# The routed database is kept as it left the router, before its repair.
$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(call LATER_STAMPS,route eco fill final)
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb
	touch $@

# Setup and hold are repaired on extracted parasitics, setup with the metal
# fill and hold without it, before the rows are filled.
$(ECO_STAMP): $(ROUTE_STAMP)
	rm -f $(call LATER_STAMPS,eco fill final)
	$(fill_rules)
	cp $(SDC_FILE) $(RESULTS)/5_2_eco_func.sdc
	cp constraints/shift.sdc $(RESULTS)/5_2_eco_shift.sdc
	$(call routed_repair,func,setup,5_2_route_unrepaired.odb,5_2_eco_func_setup.odb)
	$(call routed_repair,func,hold,5_2_eco_func_setup.odb,5_2_eco_func.odb)
	$(call routed_repair,shift,hold,5_2_eco_func.odb,5_2_eco_shift.odb)
	$(call routed_repair,func,clock,5_2_eco_shift.odb,5_2_eco_clock.odb)
	cp $(RESULTS)/5_2_eco_clock.odb $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The metal fill is a stage of its own. The database before it, 5_route.odb,
# is kept, so that a later change restarts from it and the fill reruns with
# the same result.
$(FILL_STAMP): $(ECO_STAMP)
	rm -f $(call LATER_STAMPS,fill final)
	$(fill_rules)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/fill_stage.tcl) RUN_LOG_NAME_STEM=6_1_fill $(fill_settings)
	$(ORFS) do-6_1_fill.sdc
	touch $@

# The final stage writes the DEF that sign-off reads, and the GDS is streamed
# from it with the kit's cell and SRAM layouts merged in and the fill on the
# kit's filler datatype. The parasitics with fill are extracted from a copy
# of the final DEF whose fill is drawn as ground shapes, and those without
# fill, as sign-off reads them, from a copy without it.
FILL_SPEF   = $(RESULTS)/6_final_fill
NOFILL_SPEF = $(RESULTS)/6_final_nofill

# $(call extract_copy,DEF,SPEF_STEM,LOG): a DEF copy extracted as sign-off
# extracts, and scaled to each corner.
define extract_copy
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2).spef TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(EXTRACT_EXE) -no_splash -exit flow/extract_fill.tcl \
	    > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	$(PYTHON) scripts/spef_corners.py $(2).spef --scales $(EXTRACT_CORNER_SCALES) --prefix $(2)
	rm -f $(1)
endef

$(FINAL_STAMP): $(FILL_STAMP)
	rm -f $(call LATER_STAMPS,final)
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(PYTHON) scripts/fill_ground_def.py $(RESULTS)/6_final.def --output $(FILL_SPEF).ground.def
	$(call extract_copy,$(FILL_SPEF).ground.def,$(FILL_SPEF),$(FLOW_OUT)/logs/6_final_fill_extract.log)
	$(PYTHON) scripts/fill_ground_def.py $(RESULTS)/6_final.def --drop --output $(NOFILL_SPEF).def
	$(call extract_copy,$(NOFILL_SPEF).def,$(NOFILL_SPEF),$(FLOW_OUT)/logs/6_final_nofill_extract.log)
	touch $@

# Setup slack at the slow corner and hold slack at the fast one, by group.
place-report: $(PLACE_STAMP)
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_FILE=$(FLOW_OUT)/reports/3_place_groups.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/report_groups.tcl,$(FLOW_OUT)/logs/3_place_groups.log)
	cat $(FLOW_OUT)/reports/3_place_groups.rpt

# The same after the clock tree (placement parasitics) and on the final layout
# (extracted parasitics).
cts-report: $(CTS_STAMP)
	REPORT_DB=$(RESULTS)/4_cts.odb REPORT_TREE=1 REPORT_FILE=$(FLOW_OUT)/reports/4_cts_groups.rpt \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/report_groups.tcl,$(FLOW_OUT)/logs/4_cts_groups.log)
	cat $(FLOW_OUT)/reports/4_cts_groups.rpt

final-report: $(FINAL_STAMP)
	REPORT_DB=$(RESULTS)/6_final.odb REPORT_TREE=1 REPORT_SPEF=$(RESULTS)/6_final.spef \
	    REPORT_FILE=$(FLOW_OUT)/reports/6_final_groups.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/report_groups.tcl,$(FLOW_OUT)/logs/6_final_groups.log)
	cat $(FLOW_OUT)/reports/6_final_groups.rpt

# Slack by group on the parasitics without and with the metal fill, both
# extracted as sign-off extracts, at each corner
FILL_REPORT_VARIANTS = nofill fill

fill-report: $(FINAL_STAMP)
	$(foreach variant,$(FILL_REPORT_VARIANTS),REPORT_DB=$(RESULTS)/6_final.odb REPORT_TREE=1 \
	    REPORT_SPEF_SLOW=$(RESULTS)/6_final_$(variant)_slow.spef REPORT_SPEF_FAST=$(RESULTS)/6_final_$(variant)_fast.spef \
	    REPORT_FILE=$(FLOW_OUT)/reports/6_final_$(variant)_groups.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/report_groups.tcl,$(FLOW_OUT)/logs/6_final_$(variant)_groups.log) &&) true
	$(foreach variant,$(FILL_REPORT_VARIANTS),echo "$(variant):" && cat $(FLOW_OUT)/reports/6_final_$(variant)_groups.rpt &&) true

# Worst path of each port group on the final layout with its fill, against
# its budget
port-report: $(FINAL_STAMP)
	REPORT_DB=$(RESULTS)/6_final.odb REPORT_SPEF=$(RESULTS)/6_final_fill_slow.spef \
	    REPORT_FILE=$(FLOW_OUT)/reports/6_final_ports.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/report_ports.tcl,$(FLOW_OUT)/logs/6_final_ports.log)
	cat $(FLOW_OUT)/reports/6_final_ports.rpt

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
	signoff run signoff/nettle_pse$(GRADE_SUFFIX).toml --early $(RESULTS)/3_place.def \
	    --out build/signoff-early$(if $(GRADE),-$(GRADE)) -j $(FLOW_CORES)

# The fill scripts on small inputs: each good input passes, and each bad one
# (a fill count that the section does not hold, a DEF without fill, a SPEF
# with two capacitance units, a rules file without a named layer) fails.
FILL_TESTS = tests/fill

.PHONY: fill-scripts-check
fill-scripts-check:
	mkdir -p $(FLOW_OUT)/fill-tests
	$(PYTHON) scripts/fill_ground_def.py $(FILL_TESTS)/small.def --output $(FLOW_OUT)/fill-tests/ground.def
	test "$$(grep -c '+ RECT' $(FLOW_OUT)/fill-tests/ground.def)" = 3
	$(PYTHON) scripts/fill_ground_def.py $(FILL_TESTS)/small.def --drop --output $(FLOW_OUT)/fill-tests/drop.def
	! grep -q FILLS $(FLOW_OUT)/fill-tests/drop.def
	! $(PYTHON) scripts/fill_ground_def.py $(FILL_TESTS)/bad_count.def --output $(FLOW_OUT)/fill-tests/bad.def
	! $(PYTHON) scripts/fill_ground_def.py $(FILL_TESTS)/no_fills.def --output $(FLOW_OUT)/fill-tests/bad.def
	$(PYTHON) scripts/spef_corners.py $(FILL_TESTS)/small.spef --scales slow 1.12 fast 0.88 --prefix $(FLOW_OUT)/fill-tests/small
	grep -q '^\*C_UNIT 1.12 PF$$' $(FLOW_OUT)/fill-tests/small_slow.spef
	! $(PYTHON) scripts/spef_corners.py $(FILL_TESTS)/two_units.spef --scales slow 1.12 --prefix $(FLOW_OUT)/fill-tests/bad
	$(fill_rules)
	! grep -q TopMetal2 $(FILL_TABLE_FILE)
	! $(PYTHON) scripts/fill_rules.py $(PLATFORM_DIR)/fill.json --output $(FLOW_OUT)/fill-tests/bad.json \
	    --table $(FLOW_OUT)/fill-tests/bad.txt --drop Metal9
	@echo "PASS fill scripts on good and bad inputs"

# The placed design against the floorplan and scan targets. FLOORPLAN_TARGETS
# replaces targets by name and value, for trials with other settings.
check-floorplan: $(PLACE_STAMP)
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_TARGETS="$(FLOORPLAN_TARGETS)" \
	    $(call layout_script,scripts/check_floorplan.tcl,$(FLOW_OUT)/logs/3_place_check.log)
	grep -E "^(Check|FAIL|PASS|Outline|Straps|Chains)" $(FLOW_OUT)/logs/3_place_check.log

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# OpenROAD draws the final DEF, since the router's own database is not
# readable there.
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: layout-image
IMAGE_FILE ?= doc/layout$(GRADE_SUFFIX).png

layout-image: $(FINAL_STAMP)
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$(IMAGE_FILE) IMAGE_WIDTH=1200 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	    > $(FLOW_OUT)/logs/6_layout_image.log 2>&1 || { tail -30 $(FLOW_OUT)/logs/6_layout_image.log; exit 1; }

# The metal fill beside banks 2 and 3, drawn from the GDS
.PHONY: fill-image
FILL_IMAGE_FILE ?= doc/layout_fill$(GRADE_SUFFIX).png
FILL_IMAGE_BOX  ?= 1500 100 1740 220

fill-image: $(FINAL_STAMP)
	klayout -zz -r scripts/fill_image.py -rd gds=$(RESULTS)/6_final.gds -rd image=$(FILL_IMAGE_FILE) \
	    -rd box="$(FILL_IMAGE_BOX)" > $(FLOW_OUT)/logs/6_fill_image.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/6_fill_image.log; exit 1; }
	test -s $(FILL_IMAGE_FILE)

# Spare cell map of the integration notes
.PHONY: spare-table
spare-table: $(FINAL_STAMP)
	$(PYTHON) scripts/spare_table.py $(RESULTS)/6_final.def --output doc/spares.rst

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

include flow/views.mk

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# Sign-off feeds the supplies where the top's straps cross the stripes, and a
# second configuration at the stripes' ends only. The committed lists must be
# those of the final layout.
POWER_FEEDS = straps ends

.PHONY: power-sources check-power-sources
power-sources: $(FINAL_STAMP)
	$(foreach feed,$(POWER_FEEDS),$(PYTHON) scripts/power_sources.py $(RESULTS)/6_final.def --feed $(feed) \
	    --output signoff/power_$(feed).toml &&) true

check-power-sources: $(FINAL_STAMP)
	mkdir -p $(FLOW_OUT)/power
	$(foreach feed,$(POWER_FEEDS),$(PYTHON) scripts/power_sources.py $(RESULTS)/6_final.def --feed $(feed) \
	    --output $(FLOW_OUT)/power/power_$(feed).toml && \
	    { cmp -s $(FLOW_OUT)/power/power_$(feed).toml signoff/power_$(feed).toml \
	      || { echo "FAIL power_sources signoff/power_$(feed).toml differs from the final layout (make power-sources)"; exit 1; }; } &&) true

# -----------------------------------------------------------------------------
# Antennas at the block edge
# -----------------------------------------------------------------------------

# The kit's antenna deck takes a driver that only a higher metal joins, and any
# diode on the net, as protection. A copy built at run time counts a diode only
# where it joins the gate below the metal under check, which shows what a
# top-level wire on a block pin would see.
# DECK_GDS and DECK_OUT name another layout and report folder, such as those
# of the metal-only change.
DECK_GDS ?= $(RESULTS)/6_final.gds
DECK_OUT ?= $(FLOW_OUT)

ANTENNA_DECKS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT = $(DECK_OUT)/antenna/strict.drc

.PHONY: antenna-strict
antenna-strict: $(FINAL_STAMP)
	mkdir -p $(DECK_OUT)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)
	klayout -b -r $(ANTENNA_STRICT) -rd input=$(DECK_GDS) -rd topcell=nettle_pse \
	    -rd report=$(DECK_OUT)/antenna/strict.lyrdb > $(DECK_OUT)/antenna/strict.log 2>&1 \
	    || { tail -20 $(DECK_OUT)/antenna/strict.log; exit 1; }
	$(PYTHON) scripts/count_markers.py $(DECK_OUT)/antenna/strict.lyrdb

# -----------------------------------------------------------------------------
# Density
# -----------------------------------------------------------------------------

# The block carries no metal fill, so the kit's minimum density rules are left
# to the top's fill. This reports the block's own densities for the top.
DENSITY_DIR = $(DECK_OUT)/density

.PHONY: density-report
density-report: $(FINAL_STAMP)
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(DECK_GDS) \
	    --topcell=nettle_pse --density_only --density_thr=4 --run_dir=$(DENSITY_DIR) > $(DENSITY_DIR)/density.log 2>&1; \
	    test -f $(DENSITY_DIR)/6_final_nettle_pse_density.lyrdb || { tail -20 $(DENSITY_DIR)/density.log; exit 1; }
	$(PYTHON) scripts/count_markers.py --report $(DENSITY_DIR)/6_final_nettle_pse_density.lyrdb
