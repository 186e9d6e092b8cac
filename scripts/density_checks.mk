# =============================================================================
# density_checks.mk : the kit's density deck on the filled block
# =============================================================================

PYTHON_EXE ?= python3

DENSITY_DECK  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS  ?= $(OWN_RESULTS)/6_final.gds
DENSITY_BUILD = $(OWN_BUILD)/density

# -----------------------------------------------------------------------------
# Deliberately wrong layouts
# -----------------------------------------------------------------------------

# With OWN_BAD=1 the check reads two copies of the filled layout in turn: one
# with every filler of Metal1 to TopMetal1 removed, and one with a 10 x 10 um
# box on TopMetal2 in the top cell.
DENSITY_UNFILLED  = $(OWN_BAD_DIR)/density_unfilled.gds
DENSITY_TOPMETAL2 = $(OWN_BAD_DIR)/density_topmetal2.gds

ifeq ($(OWN_BAD),1)
DENSITY_JUDGED = $(DENSITY_UNFILLED) $(DENSITY_TOPMETAL2)
else
DENSITY_JUDGED = $(DENSITY_GDS)
endif

# $(call density_bad_copy,MODE,GDS,OUTPUT): a wrong copy of the layout.
define density_bad_copy
$(PYTHON_EXE) scripts/density_bad_gds.py $(1) $(2) $(3) > $(3:.gds=.log) 2>&1 \
    || { tail -5 $(3:.gds=.log); echo "FAIL density no $(1) copy written from $(2), see $(3:.gds=.log)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Deck run and verdict
# -----------------------------------------------------------------------------

# $(call density_run,GDS,TOP,DIR,NAME,SECONDS): the deck on one layout, then
# the own reading of its report, log and layout into DIR/NAME_check.log. The
# deck exits with 1 on any marker, so its status is judged by the reading.
define density_run
timeout $(5) $(PYTHON_EXE) $(DENSITY_DECK) --path=$(1) --topcell=$(2) --density_only \
    --density_thr=$(OWN_THREADS) --run_dir=$(3) > $(3)/$(4)_deck.log 2>&1; \
$(PYTHON_EXE) scripts/check_density.py --report $(3)/$(4)_$(2)_density.lyrdb --log $(3)/$(4)_deck.log \
    --gds $(1) --top $(2) --deck-status $$? > $(3)/$(4)_check.log 2>&1
endef

.PHONY: own-density own-fault-density-unfilled density-pair

# With OWN_BAD=1 both copies must fail. A copy that passes is named in a
# verdict of its own, and the target fails either way.
own-density:
	@$(call own_input,density,$(DENSITY_GDS))
	@rm -rf $(DENSITY_BUILD) && mkdir -p $(DENSITY_BUILD) $(OWN_BAD_DIR)
	@$(if $(filter 1,$(OWN_BAD)),$(call density_bad_copy,unfilled,$(DENSITY_GDS),$(DENSITY_UNFILLED)),true)
	@$(if $(filter 1,$(OWN_BAD)),$(call density_bad_copy,topmetal2,$(DENSITY_GDS),$(DENSITY_TOPMETAL2)),true)
	@failed=0; passed=""; for gds in $(DENSITY_JUDGED); do \
	    name=$$(basename $$gds .gds); log=$(DENSITY_BUILD)/$${name}_check.log; \
	    $(call density_run,$$gds,nettle_pse,$(DENSITY_BUILD),$${name},$(OWN_TIME_LIMIT)); \
	    status=$$?; ( $(call own_verdict,density,$$log,$$status) ) && passed="$$passed $$gds" || failed=1; \
	done; \
	$(if $(filter 1,$(OWN_BAD)),test -z "$$passed" || echo "FAIL density the check passed the wrong copies$$passed"; exit 1,exit $$failed)

# -----------------------------------------------------------------------------
# Fault planted for sign-off
# -----------------------------------------------------------------------------

# The final GDS with every fill shape taken out, in place of the final one.
# Sign-off plants it in a throw-away copy of the project, so the target runs
# only with OWN_FAULT_COPY=1.
own-fault-density-unfilled:
	@$(own_fault_copy)
	@$(call own_input,density,$(DENSITY_GDS))
	@mkdir -p $(OWN_BAD_DIR)
	@$(call density_bad_copy,unfilled,$(DENSITY_GDS),$(DENSITY_UNFILLED))
	@mv $(DENSITY_UNFILLED) $(DENSITY_GDS)

# -----------------------------------------------------------------------------
# Two blocks abutted as on the chip
# -----------------------------------------------------------------------------

# The chip places its four blocks in one row at a pitch of 3274.08 um, so the
# deck's windows that cross a seam between two blocks are seen only here. The
# deck lists failing windows alone, so the pair script prints every window.
DENSITY_PAIR_BUILD = $(OWN_BUILD)/density-pair
DENSITY_PAIR_GDS   = $(DENSITY_PAIR_BUILD)/nettle_pse_pair.gds
DENSITY_PITCH_UM   = 3274.08

density-pair:
	@$(call own_input,density,$(DENSITY_GDS))
	@rm -rf $(DENSITY_PAIR_BUILD) && mkdir -p $(DENSITY_PAIR_BUILD)
	@$(PYTHON_EXE) scripts/pair_gds.py $(DENSITY_GDS) $(DENSITY_PAIR_GDS) --pitch $(DENSITY_PITCH_UM) \
	    > $(DENSITY_PAIR_BUILD)/windows.txt 2> $(DENSITY_PAIR_BUILD)/windows.log \
	    || { cat $(DENSITY_PAIR_BUILD)/windows.log; echo "FAIL density no pair written from $(DENSITY_GDS)"; exit 1; }
	@cat $(DENSITY_PAIR_BUILD)/windows.txt
	@$(call density_run,$(DENSITY_PAIR_GDS),nettle_pse_pair,$(DENSITY_PAIR_BUILD),nettle_pse_pair,$$((2 * $(OWN_TIME_LIMIT)))); \
	    status=$$?; grep -v -E "^(PASS|FAIL) " $(DENSITY_PAIR_BUILD)/nettle_pse_pair_check.log; \
	    $(call own_verdict,density,$(DENSITY_PAIR_BUILD)/nettle_pse_pair_check.log,$$status)

