# =============================================================================
# views.mk : hand-off views of the final layout
# =============================================================================

VIEWS_THREADS ?= 4

include tools/views_tools.mk

# Each grade's views lie in a folder of their own. Their parasitics are the
# flow's extraction with the metal fill at each corner, which the own checks
# time, and the GDS carries the fill. Their power comes from the
# grade's power-only run of the sustained window, because the main sign-off
# run carries a bound per SRAM for the drop analysis. The SRAM access energy
# comes from the count of the same window, which the own checks write. The
# GDS is held against the main run, which alone reads it and gives a verdict.
VIEWS_DIR          ?= build/views$(if $(GRADE),-$(GRADE))
VIEWS_SIGNOFF      ?= build/signoff$(if $(GRADE),-$(GRADE))-sustained
VIEWS_SIGNOFF_MAIN ?= build/signoff$(if $(GRADE),-$(GRADE))
VIEWS_COUNT        ?= build/own$(if $(GRADE),-$(GRADE))/power/sustained_power.json
VIEWS_SDC_DIR      ?= constraints
VIEWS_LOGS          = $(VIEWS_DIR)/logs
VIEWS_DB            = $(RESULTS)/6_final.odb
VIEWS_CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# -----------------------------------------------------------------------------
# Corners and modes
# -----------------------------------------------------------------------------

VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

# The typical power session reads the power run's own copies of the SRAM
# models, whose read ports the power check times as combinational so that
# the workload activity passes them, as the power check reads it. With the
# kit's models 0.9% of the pins kept no activity and the switching power read
# 3.3% under the power run's.
VIEW_POWER_LIBS_slow = $(VIEW_LIBS_slow)
VIEW_POWER_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SIGNOFF)/power/macro0.lib \
                       $(VIEWS_SIGNOFF)/power/macro1.lib $(VIEWS_SIGNOFF)/power/macro2.lib
VIEW_POWER_LIBS_fast = $(VIEW_LIBS_fast)

VIEWS_CORNERS = slow typ fast
VIEWS_MODES   = func shift

# -----------------------------------------------------------------------------
# Sign-off data
# -----------------------------------------------------------------------------

# The power in the timing models comes from the sign-off's power run of this
# layout: its workload activity, its port loads and its record of the inputs
# it read.
VIEWS_SIGNOFF_FILES = $(VIEWS_SIGNOFF)/report.json $(VIEWS_SIGNOFF)/power/ports.sdc \
                      $(VIEWS_SIGNOFF)/activity/activity.tcl

$(VIEWS_SIGNOFF_FILES):
	@echo "views: $@ is missing. The models take their power from the sign-off's power run of the" \
	    "sustained window of this layout (VIEWS_SIGNOFF=$(VIEWS_SIGNOFF)); run it first." >&2
	@exit 1

# Both may name one run, where the power run's rule already stands.
VIEWS_MAIN_FILES = $(filter-out $(VIEWS_SIGNOFF_FILES),$(VIEWS_SIGNOFF_MAIN)/report.json)

ifneq ($(VIEWS_MAIN_FILES),)
$(VIEWS_MAIN_FILES):
	@echo "views: $@ is missing. The views' GDS is held against the main sign-off run of this layout" \
	    "(VIEWS_SIGNOFF_MAIN=$(VIEWS_SIGNOFF_MAIN)); run the sign-off first." >&2
	@exit 1
endif

$(VIEWS_COUNT):
	@echo "views: $@ is missing. The models take the SRAM access energy from its count over the" \
	    "sustained window (VIEWS_COUNT=$(VIEWS_COUNT)); run the own checks first." >&2
	@exit 1

# -----------------------------------------------------------------------------
# Stage key
# -----------------------------------------------------------------------------

# The stamp lies in the views' own folder, so that views built elsewhere
# leave the flow's stamps alone.
VIEWS_KEY   := $(call key,$(FINAL_KEY) $(VIEWS_DIR) $(VIEWS_SIGNOFF) $(VIEWS_SIGNOFF_MAIN) $(VIEWS_COUNT), \
                 flow/views.mk flow/views_layout.tcl flow/views_sdc.tcl flow/views_timing.tcl \
                 flow/check_abstract.tcl flow/check_view_timing.tcl flow/check_view_netlist.tcl tools/views_tools.mk \
                 scripts/lef_antenna.py scripts/views_power.py scripts/liberty_power.py scripts/views_check_signoff.py \
                 $(VIEWS_SDC_DIR)/func.sdc $(VIEWS_SDC_DIR)/shift.sdc $(VIEWS_SDC_DIR)/common.sdc $(SDC_FILE))
VIEWS_STAMP := $(VIEWS_DIR)/stamp.$(VIEWS_KEY)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# The functional mode of the 138.24 MHz grade sets its period and sources
# func.sdc. Its head, the lines before that source, goes ahead of func.sdc.
VIEW_GRADE_SDC  = $(if $(GRADE),$(SDC_FILE))
view_mode_sdc   = $(if $(and $(filter func,$(1)),$(VIEW_GRADE_SDC)),$(VIEW_GRADE_SDC),$(VIEWS_SDC_DIR)/$(1).sdc)
view_grade_head = $(if $(and $(filter func,$(1)),$(VIEW_GRADE_SDC)),grep -v '^source constraints/func.sdc' $(VIEW_GRADE_SDC);,)

# $(call view_sdc,MODE): constraints of one mode with the tree built.
view_sdc = VIEW_MODE_SDC=$(call view_mode_sdc,$(1)) VIEW_SDC=$(VIEWS_DIR)/nettle_pse_$(1).sdc VIEW_DB=$(VIEWS_DB) \
    $(call views_session,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$(1).log)

# $(call model_sdc,MODE): the mode's constraints without driving cells, because
# a model would count the clock port's driver into every arc.
define model_sdc
	{ $(call view_grade_head,$(1)) sed 's|^source $(VIEWS_SDC_DIR)/common.sdc|source $(VIEWS_LOGS)/common_model.sdc|' \
	    $(VIEWS_SDC_DIR)/$(1).sdc; } > $(VIEWS_LOGS)/$(1)_model.sdc
	grep -q '^source $(VIEWS_LOGS)/common_model.sdc' $(VIEWS_LOGS)/$(1)_model.sdc
	! grep -n set_driving_cell $(VIEWS_LOGS)/$(1)_model.sdc $(VIEWS_LOGS)/common_model.sdc
endef

# $(call view_timing,MODE,CORNER): timing model of one mode at one corner, on
# the corner's parasitics with the metal fill.
view_timing = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(strip $(VIEW_LIBS_$(2)))" \
    VIEW_DB=$(VIEWS_DB) VIEW_SDC=$(VIEWS_LOGS)/$(1)_model.sdc \
    VIEW_SPEF=$(VIEWS_DIR)/nettle_pse_$(2).spef VIEW_LIB=$(VIEWS_LOGS)/timing_$(1)_$(2).lib \
    VIEW_PORTS=$(VIEWS_LOGS)/ports_$(1)_$(2).txt \
    $(call views_session,flow/views_timing.tcl,$(VIEWS_LOGS)/timing_$(1)_$(2).log)

# $(call view_power,CORNER): workload power of the netlist at one corner, in sta.
define view_power
	$(PYTHON) scripts/views_power.py --corner $(1) --libs $(VIEW_POWER_LIBS_$(1)) \
	    --netlist $(VIEWS_DIR)/nettle_pse.v --spef $(VIEWS_DIR)/nettle_pse_$(1).spef \
	    --sdc $(VIEWS_DIR)/nettle_pse_func.sdc --signoff $(VIEWS_SIGNOFF) --def $(RESULTS)/6_final.def \
	    --count $(VIEWS_COUNT) --work $(VIEWS_LOGS)/power_$(1) --output $(VIEWS_LOGS)/power_$(1).json --threads $(VIEWS_THREADS)
endef

# $(call view_liberty,MODE,CORNER): the timing model with the corner's power.
define view_liberty
	$(PYTHON) scripts/liberty_power.py --model $(VIEWS_LOGS)/timing_$(1)_$(2).lib \
	    --power $(VIEWS_LOGS)/power_$(2).json --output $(VIEWS_DIR)/nettle_pse_$(1)_$(2).lib
endef

# $(call check_timing,MODE): the mode's three models read in one sta session.
define check_timing
	CHECK_MODE=$(1) CHECK_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_DIR)/nettle_pse_$(1)_$(corner).lib)" \
	    CHECK_POWER= CHECK_PORTS=$(VIEWS_LOGS)/ports_$(1)_slow.txt CHECK_WRAPPER=$(VIEWS_LOGS)/nettle_pse_views_$(1).v \
	    CHECK_REPORT=$(VIEWS_LOGS)/clock_to_output_$(1).rpt \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/check_view_timing.tcl \
	    > $(VIEWS_LOGS)/check_view_timing_$(1).log 2>&1 || { tail -30 $(VIEWS_LOGS)/check_view_timing_$(1).log; exit 1; }
endef

# $(call check_power,MODE,CORNER): one model's power in a session of its own.
define check_power
	CHECK_MODE=$(1) CHECK_LIBS="$(2) $(VIEWS_DIR)/nettle_pse_$(1)_$(2).lib" CHECK_POWER=$(VIEWS_LOGS)/power_$(2).json \
	    CHECK_PORTS=$(VIEWS_LOGS)/ports_$(1)_slow.txt CHECK_WRAPPER=$(VIEWS_LOGS)/nettle_pse_views_$(1)_$(2).v \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/check_view_timing.tcl \
	    > $(VIEWS_LOGS)/check_view_power_$(1)_$(2).log 2>&1 || { tail -30 $(VIEWS_LOGS)/check_view_power_$(1)_$(2).log; exit 1; }
endef

# $(call check_netlist,MODE,CORNER): the netlist with the mode's constraints
# and the corner's parasitics, timed in sta with one corner loaded.
check_netlist = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_CELL_LIBS="$(strip $(VIEW_LIBS_$(2)))" \
    CHECK_NETLIST=$(VIEWS_DIR)/nettle_pse.v CHECK_SDC=$(VIEWS_DIR)/nettle_pse_$(1).sdc \
    CHECK_SPEF=$(VIEWS_DIR)/nettle_pse_$(2).spef \
    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/check_view_netlist.tcl \
    > $(VIEWS_LOGS)/check_netlist_$(1)_$(2).log 2>&1 || { tail -30 $(VIEWS_LOGS)/check_netlist_$(1)_$(2).log; exit 1; }

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

.PHONY: views

views: $(VIEWS_STAMP)

$(VIEWS_STAMP): $(FINAL_STAMP) $(VIEWS_SIGNOFF_FILES) $(VIEWS_MAIN_FILES) $(VIEWS_COUNT)
	rm -f $(VIEWS_DIR)/stamp.*
	rm -rf $(VIEWS_LOGS)
	rm -f $(VIEWS_DIR)/nettle_pse*
	mkdir -p $(VIEWS_LOGS)

# Layout
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/nettle_pse.gds
	VIEW_DB=$(VIEWS_DB) VIEW_ABSTRACT=$(VIEWS_LOGS)/abstract.lef VIEW_PORT_PINS=$(VIEWS_LOGS)/port_pins.txt \
	    VIEW_NETLIST=$(VIEWS_DIR)/nettle_pse.v \
	    $(call views_session,flow/views_layout.tcl,$(VIEWS_LOGS)/layout.log)
	$(PYTHON) scripts/lef_antenna.py --abstract $(VIEWS_LOGS)/abstract.lef --port-pins $(VIEWS_LOGS)/port_pins.txt \
	    --cell-lef $(VIEWS_CELL_LEF) --output $(VIEWS_DIR)/nettle_pse.lef

# The written driving cells name the slow library, which a session at another
# corner lacks, so the library is taken out of them.
	$(call view_sdc,func)
	$(call view_sdc,shift)
	sed -i '/^set_driving_cell/s/ -library [^ ]*//' $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/nettle_pse_$(mode).sdc)

# Both grades are the cell nettle_pse, so a file names the grade of the set.
	{ echo "grade nettle_pse$(GRADE_SUFFIX)"; \
	  grep -m1 'create_clock -name clk ' $(VIEWS_DIR)/nettle_pse_func.sdc | grep -o -- '-period [0-9.]*'; \
	  echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo none)"; } > $(VIEWS_DIR)/nettle_pse.grade
	grep -q -- '-period' $(VIEWS_DIR)/nettle_pse.grade

# Timing models, one session a mode and corner. With several corners in one
# session the fast model can take the slow corner's clock-to-output, which
# hides hold misses at the top.
	sed '/^set_driving_cell/d' $(VIEWS_SDC_DIR)/common.sdc > $(VIEWS_LOGS)/common_model.sdc
	$(call model_sdc,func)
	$(call model_sdc,shift)
	$(foreach corner,$(VIEWS_CORNERS),cp $(RESULTS)/6_final_fill_$(corner).spef $(VIEWS_DIR)/nettle_pse_$(corner).spef &&) true
	$(call view_timing,func,slow)
	$(call view_timing,shift,slow)
	$(call view_timing,func,typ)
	$(call view_timing,shift,typ)
	$(call view_timing,func,fast)
	$(call view_timing,shift,fast)

# Power
	$(call view_power,slow)
	$(call view_power,typ)
	$(call view_power,fast)
	$(call view_liberty,func,slow)
	$(call view_liberty,func,typ)
	$(call view_liberty,func,fast)
	$(call view_liberty,shift,slow)
	$(call view_liberty,shift,typ)
	$(call view_liberty,shift,fast)

# Checks
	CHECK_DB=$(VIEWS_DB) CHECK_LEF=$(VIEWS_DIR)/nettle_pse.lef \
	    $(call views_session,flow/check_abstract.tcl,$(VIEWS_LOGS)/check_abstract.log)
	$(call check_timing,func)
	$(call check_timing,shift)
	$(call check_power,func,slow)
	$(call check_power,func,typ)
	$(call check_power,func,fast)
	$(call check_power,shift,slow)
	$(call check_power,shift,typ)
	$(call check_power,shift,fast)
	$(call check_netlist,func,slow)
	$(call check_netlist,func,fast)
	$(call check_netlist,shift,slow)
	$(call check_netlist,shift,fast)

# The sign-off comparison runs last and its status waits in a file, so that
# the list of checks is written whatever it finds.
	$(PYTHON) scripts/views_check_signoff.py --view $(VIEWS_DIR)/nettle_pse.gds --layout $(RESULTS)/6_final.gds \
	    --signoff $(VIEWS_SIGNOFF_MAIN) --power-run $(VIEWS_SIGNOFF) --power $(VIEWS_LOGS)/power_typ.json \
	    --count $(VIEWS_COUNT) > $(VIEWS_LOGS)/check_signoff.log 2>&1; \
	    echo $$? > $(VIEWS_LOGS)/check_signoff.status
	grep -h -E "^(PASS|FAIL)" $(VIEWS_LOGS)/check_abstract.log $(VIEWS_LOGS)/check_view_timing_*.log \
	    $(VIEWS_LOGS)/check_view_power_*.log $(VIEWS_LOGS)/check_netlist_*.log $(VIEWS_LOGS)/check_signoff.log \
	    | tee $(VIEWS_LOGS)/checks.txt
	test "$$(cat $(VIEWS_LOGS)/check_signoff.status)" = 0 || { cat $(VIEWS_LOGS)/check_signoff.log; exit 1; }
	touch $@

# -----------------------------------------------------------------------------
# Pin blocks of both grades
# -----------------------------------------------------------------------------

# The strip takes either grade only if both LEFs have the same pins, each with
# the same direction, layers and shapes. Antenna figures follow each grade's
# wiring and are not compared.
.PHONY: views-pins
views-pins:
	$(PYTHON) scripts/compare_lef_pins.py build/views/nettle_pse.lef build/views-138/nettle_pse.lef

# Pin table of the integration notes, from the 117.5 MHz grade's abstract,
# with the functional budgets of both grades and the shift budgets
.PHONY: pin-table
pin-table:
	$(PYTHON) scripts/pin_table.py
