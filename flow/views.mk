# =============================================================================
# views.mk : hand-off views of the final layout
# =============================================================================

VIEWS_THREADS ?= 4

include tools/views_tools.mk

VIEWS_DIR  ?= build/views
VIEWS_LOGS  = $(VIEWS_DIR)/logs
VIEWS_DB    = $(RESULTS)/6_final.odb
VIEWS_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Corners and modes
# -----------------------------------------------------------------------------

VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

VIEWS_MODES = func shift

# -----------------------------------------------------------------------------
# Stage key
# -----------------------------------------------------------------------------

VIEWS_KEY   := $(call key,$(FINAL_KEY) $(VIEWS_DIR), \
                 flow/views.mk flow/views_layout.tcl flow/views_sdc.tcl flow/views_timing.tcl \
                 flow/check_abstract.tcl flow/check_view_timing.tcl flow/check_view_netlist.tcl tools/views_tools.mk \
                 constraints/func.sdc constraints/shift.sdc constraints/common.sdc)
VIEWS_STAMP := $(STAMPS)/views.$(VIEWS_KEY)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(call view_timing,CORNER): parasitics and timing model at one corner.
view_timing = VIEW_CORNER=$(1) VIEW_LIBS="$(strip $(VIEW_LIBS_$(1)))" VIEW_DB=$(VIEWS_DB) \
    VIEW_SDC=$(VIEWS_LOGS)/func_model.sdc VIEW_RULES=$(VIEWS_RULES) \
    VIEW_SPEF=$(VIEWS_DIR)/nettle_pse_$(1).spef VIEW_LIB=$(VIEWS_DIR)/nettle_pse_$(1).lib \
    VIEW_PORTS=$(VIEWS_LOGS)/ports_$(1).txt \
    $(call views_session,flow/views_timing.tcl,$(VIEWS_LOGS)/timing_$(1).log)

# $(call view_sdc,MODE): constraints of one mode with the tree built.
view_sdc = VIEW_MODE_SDC=constraints/$(1).sdc VIEW_SDC=$(VIEWS_DIR)/nettle_pse_$(1).sdc VIEW_DB=$(VIEWS_DB) \
    $(call views_session,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$(1).log)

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

$(VIEWS_STAMP): $(FINAL_STAMP)
	rm -f $(STAMPS)/views.*
	rm -rf $(VIEWS_LOGS)
	rm -f $(VIEWS_DIR)/nettle_pse*
	mkdir -p $(VIEWS_LOGS)

	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/nettle_pse.gds
	VIEW_DB=$(VIEWS_DB) VIEW_LEF=$(VIEWS_DIR)/nettle_pse.lef VIEW_NETLIST=$(VIEWS_DIR)/nettle_pse.v \
	    $(call views_session,flow/views_layout.tcl,$(VIEWS_LOGS)/layout.log)

# The written driving cells name the slow library, which a session at another
# corner lacks, so the library is taken out of them.
	$(call view_sdc,func)
	$(call view_sdc,shift)
	sed -i '/^set_driving_cell/s/ -library [^ ]*//' $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/nettle_pse_$(mode).sdc)

# The models come from the functional constraints without the driving cells,
# because the model would count the clock port's driver into every arc.
	sed '/^set_driving_cell/d' constraints/common.sdc > $(VIEWS_LOGS)/common_model.sdc
	sed 's|^source constraints/common.sdc|source $(VIEWS_LOGS)/common_model.sdc|' constraints/func.sdc \
	    > $(VIEWS_LOGS)/func_model.sdc
	grep -q '^source $(VIEWS_LOGS)/common_model.sdc' $(VIEWS_LOGS)/func_model.sdc
	! grep -n set_driving_cell $(VIEWS_LOGS)/func_model.sdc $(VIEWS_LOGS)/common_model.sdc
	$(call view_timing,slow)
	$(call view_timing,typ)
	$(call view_timing,fast)

	CHECK_DB=$(VIEWS_DB) CHECK_LEF=$(VIEWS_DIR)/nettle_pse.lef \
	    $(call views_session,flow/check_abstract.tcl,$(VIEWS_LOGS)/check_abstract.log)
	CHECK_LIBS="$(foreach corner,slow typ fast,$(corner) $(VIEWS_DIR)/nettle_pse_$(corner).lib)" \
	    CHECK_PORTS=$(VIEWS_LOGS)/ports_slow.txt CHECK_WRAPPER=$(VIEWS_LOGS)/nettle_pse_views.v \
	    CHECK_REPORT=$(VIEWS_LOGS)/clock_to_output.rpt \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/check_view_timing.tcl \
	    > $(VIEWS_LOGS)/check_view_timing.log 2>&1 || { tail -30 $(VIEWS_LOGS)/check_view_timing.log; exit 1; }
	$(call check_netlist,func,slow)
	$(call check_netlist,func,fast)
	$(call check_netlist,shift,slow)
	$(call check_netlist,shift,fast)
	grep -h -E "^(PASS|FAIL)" $(VIEWS_LOGS)/check_abstract.log $(VIEWS_LOGS)/check_view_timing.log \
	    $(VIEWS_LOGS)/check_netlist_*.log | tee $(VIEWS_LOGS)/checks.txt
	touch $@
