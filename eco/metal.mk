# =============================================================================
# metal.mk : metal-only change on the spare cells of the final layout
# =============================================================================

# The change rewires spare cells of the final database after eco/spare_map.toml.
# No cell is added, removed, resized or moved. Every wire of the start stays;
# new nets, nets that lose a pin and nets that cover a pin to be reached are
# routed whole, and nets that only gain a pin get a branch. Both are drawn on
# Metal2 and Metal3 in scratch sessions that hold all other wiring as special
# nets, and are spliced into the start's DEF (specification, section 18).
METAL_MAP      ?= eco/spare_map.toml
METAL_DIR       = build/eco-metal
METAL_FLOW      = $(abspath $(METAL_DIR)/flow)
METAL_RESULTS   = $(METAL_FLOW)/results
METAL_STAMPS    = $(METAL_FLOW)/stamps
METAL_WORK      = $(METAL_DIR)/work
METAL_LAYER_LOW  = Metal2
METAL_LAYER_HIGH = Metal3
METAL_CORES    ?= 4

METAL_KEY       := $(call key,$(FINAL_KEY) $(METAL_LAYER_LOW) $(METAL_LAYER_HIGH),$(METAL_MAP) scripts/eco_spares.py \
                     flow/eco_spare_route.tcl flow/eco_spare_db.tcl eco/spare_crossing.sdc eco/metal.mk)
METAL_STAMP     := $(METAL_STAMPS)/metal.$(METAL_KEY)
METAL_GDS_STAMP := $(METAL_STAMPS)/gds.$(METAL_KEY)

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_BUILD=$(METAL_FLOW) \
    WORK_HOME=$(METAL_FLOW) RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_FLOW)/logs \
    REPORTS_DIR=$(METAL_FLOW)/reports OBJECTS_DIR=$(METAL_FLOW)/objects \
    NUM_CORES=$(METAL_CORES)

METAL_LEFS = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"
METAL_TOOL = $(PYTHON) scripts/eco_spares.py

# $(call metal_session,NAME): a scratch session of the router on NAME.def,
# stopped by any marker on the nets that it draws. The first routes every
# net and branch together, so that each finds its pins; the nets routed whole
# then go again with every old wire held, and each branch alone after them,
# from the nearest old pin of its net that the router can reach.
metal_session = $(METAL_LEFS) ECO_SCRATCH=$(METAL_WORK)/$(1).def ECO_ROUTED=$(METAL_WORK)/$(1)_routed.def \
    ECO_GUIDE=$(METAL_WORK)/$(1).guide ECO_DRC=$(METAL_WORK)/$(1).drc \
    ECO_LAYER_LOW=$(METAL_LAYER_LOW) ECO_LAYER_HIGH=$(METAL_LAYER_HIGH) NUM_CORES=$(METAL_CORES) \
    $(OPENROAD_EXE) -no_splash -exit flow/eco_spare_route.tcl > $(METAL_WORK)/$(1).log 2>&1 \
    || { tail -20 $(METAL_WORK)/$(1).log; exit 1; }; \
    $(METAL_TOOL) drc --report $(METAL_WORK)/$(1).drc --scratch $(METAL_WORK)/$(1).def

# $(call metal_try,NAME): the same session, whose failure the caller handles
metal_try = $(METAL_LEFS) ECO_SCRATCH=$(METAL_WORK)/$(1).def ECO_ROUTED=$(METAL_WORK)/$(1)_routed.def \
    ECO_GUIDE=$(METAL_WORK)/$(1).guide ECO_DRC=$(METAL_WORK)/$(1).drc \
    ECO_LAYER_LOW=$(METAL_LAYER_LOW) ECO_LAYER_HIGH=$(METAL_LAYER_HIGH) NUM_CORES=$(METAL_CORES) \
    $(OPENROAD_EXE) -no_splash -exit flow/eco_spare_route.tcl > $(METAL_WORK)/$(1).log 2>&1

.PHONY: eco-metal eco-metal-gds

eco-metal: $(METAL_STAMP)
eco-metal-gds: $(METAL_GDS_STAMP)

# The start is a saved copy of the final database, with the constraints that
# it was closed with.
$(METAL_STAMP): $(FINAL_STAMP)
	rm -rf $(METAL_DIR) && mkdir -p $(METAL_DIR)/start $(METAL_WORK) $(METAL_RESULTS) $(METAL_STAMPS) \
	    $(METAL_FLOW)/logs $(METAL_FLOW)/reports $(METAL_FLOW)/objects
	cp $(addprefix $(RESULTS)/,6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.gds) $(METAL_DIR)/start/
	$(METAL_TOOL) apply --map $(METAL_MAP) --start $(METAL_DIR)/start/6_final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --rewired $(METAL_WORK)/rewired.def --scratch $(METAL_WORK)/scratch.def --plan $(METAL_WORK)/plan.json \
	    | tee $(METAL_WORK)/apply.log
	$(call metal_session,scratch)
	$(METAL_TOOL) again --plan $(METAL_WORK)/plan.json --rewired $(METAL_WORK)/rewired.def \
	    --routed $(METAL_WORK)/scratch_routed.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --scratch $(METAL_WORK)/nets.def
	$(call metal_session,nets)
	routed="$(METAL_WORK)/scratch_routed.def $(METAL_WORK)/nets_routed.def"; \
	branches=$$($(PYTHON) -c 'import json; print(len(json.load(open("$(METAL_WORK)/plan.json"))["branches"]))'); \
	for branch in $$(seq 0 $$(( branches - 1 ))); do \
	    for candidate in 0 1 2 3 4 5 6; do \
	        $(METAL_TOOL) again --plan $(METAL_WORK)/plan.json --rewired $(METAL_WORK)/rewired.def --routed $$routed \
	            --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --scratch $(METAL_WORK)/branch_$${branch}.def \
	            --branch $$branch --candidate $$candidate || exit 1; \
	        $(call metal_try,branch_$${branch}) && break; \
	        echo "branch $$branch: no access from candidate $$candidate, next"; \
	    done; \
	    $(METAL_TOOL) drc --report $(METAL_WORK)/branch_$${branch}.drc --scratch $(METAL_WORK)/branch_$${branch}.def \
	        --plan $(METAL_WORK)/plan.json || exit 1; \
	    routed="$$routed $(METAL_WORK)/branch_$${branch}_routed.def"; \
	done; \
	$(METAL_TOOL) splice --plan $(METAL_WORK)/plan.json --rewired $(METAL_WORK)/rewired.def \
	    --routed $$routed --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --output $(METAL_WORK)/eco.def
	$(METAL_LEFS) ECO_DEF=$(METAL_WORK)/eco.def ECO_DB=$(METAL_RESULTS)/6_1_fill.odb \
	    $(call layout_script,flow/eco_spare_db.tcl,$(METAL_FLOW)/logs/6_eco_db.log)
	cat $(METAL_DIR)/start/6_final.sdc eco/spare_crossing.sdc > $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_RESULTS)/5_route.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_ORFS) do-6_final.sdc do-6_report
	touch $@

$(METAL_GDS_STAMP): $(METAL_STAMP)
	$(METAL_ORFS) do-gds
	touch $@

# -----------------------------------------------------------------------------
# Clock nets that the change joins
# -----------------------------------------------------------------------------

# Slow-corner slew of each clock net that gains a pin, and of the spare
# buffer's output, on release 1.3's layout and on the change's, from each
# layout's own extraction.
METAL_LEAVES = clknet_9_5__f_clk clknet_leaf_2_hclk clknet_leaf_4_hclk
METAL_LEAF_LIMIT = 0.150

.PHONY: eco-leaf-slew

eco-leaf-slew: $(METAL_GDS_STAMP)
	for layout in start change; do \
	    results=$$( [ $$layout = start ] && echo $(RESULTS) || echo $(METAL_RESULTS) ); \
	    nets="$(METAL_LEAVES)$$( [ $$layout = change ] && echo ' eco_active_clk')"; \
	    LAYOUT_LEFS="$(strip $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS))" \
	    PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$$results/6_final.def LAYOUT_SPEF=$$results/6_final.spef \
	    LAYOUT_CORNER=slow LAYOUT_MODE=func LEAF_NETS="$$nets" LEAF_LIMIT=$(METAL_LEAF_LIMIT) \
	    $(OPENROAD_EXE) -no_splash -exit scripts/eco_leaf_slew.tcl > $(METAL_DIR)/leaf_slew_$$layout.log 2>&1; \
	    status=$$?; grep "leaf_slew" $(METAL_DIR)/leaf_slew_$$layout.log || tail -5 $(METAL_DIR)/leaf_slew_$$layout.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# The own checks of the change's layout, with release 1.3's placed DEF for the
# clock-tree fault, and the change's drop and idle runs.
METAL_OWN_ARGS = OWN_RESULTS=$(METAL_RESULTS) OWN_BUILD=build/own-eco PLACED_DEF=$(RESULTS)/3_place.def \
                 OWN_IR_DIRS="build/signoff-eco/ir build/signoff-eco-end-feed/ir" \
                 IDLE_REPORT=build/own-eco/idle/report.json

.PHONY: eco-metal-own-checks

eco-metal-own-checks:
	$(MAKE) --no-print-directory own-checks $(METAL_OWN_ARGS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The hand-off views come from the change's database, powered from the
# change's sign-off run and timed with release 1.3's constraints, whose port
# budgets the change keeps, and the crossing of the level on its spares, as
# the change's sign-off reads them.
METAL_VIEWS_SDC = $(METAL_DIR)/constraints

.PHONY: eco-metal-views

eco-metal-views: $(METAL_GDS_STAMP)
	mkdir -p $(METAL_VIEWS_SDC)
	cat constraints/common.sdc eco/spare_crossing.sdc > $(METAL_VIEWS_SDC)/common.sdc
	for mode in func shift; do \
	    sed 's|^source constraints/common.sdc$$|source $(METAL_VIEWS_SDC)/common.sdc|' constraints/$$mode.sdc \
	        > $(METAL_VIEWS_SDC)/$$mode.sdc; \
	    grep -q '^source $(METAL_VIEWS_SDC)/common.sdc$$' $(METAL_VIEWS_SDC)/$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory views RESULTS=$(METAL_RESULTS) FINAL_STAMP=$(METAL_GDS_STAMP) \
	    VIEWS_SIGNOFF=build/signoff-eco VIEWS_SDC_DIR=$(METAL_VIEWS_SDC)

# -----------------------------------------------------------------------------
# Decks on the change's GDS
# -----------------------------------------------------------------------------

# The stricter antenna deck and the kit's density report, as on the release
# layout, with their reports in the change's build folder.
METAL_DECK_ARGS = DECK_GDS=$(METAL_RESULTS)/6_final.gds DECK_OUT=$(METAL_FLOW)

.PHONY: eco-metal-antenna-strict eco-metal-density-report eco-spare-table

eco-metal-antenna-strict: $(METAL_GDS_STAMP)
	$(MAKE) --no-print-directory antenna-strict $(METAL_DECK_ARGS)

eco-metal-density-report: $(METAL_GDS_STAMP)
	$(MAKE) --no-print-directory density-report $(METAL_DECK_ARGS)

# The integration notes' spare map, with the spares in use marked
eco-spare-table: $(METAL_GDS_STAMP)
	$(PYTHON) scripts/spare_table.py $(METAL_RESULTS)/6_final.def --output doc/spares.rst

# Picture of the wires that the change draws, with the cells that it touches
.PHONY: eco-change-image

eco-change-image: $(METAL_GDS_STAMP)
	$(PYTHON_EXE) scripts/eco_change_image.py --plan $(METAL_WORK)/plan.json --start $(METAL_DIR)/start/6_final.def \
	    --change $(METAL_WORK)/eco.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --output doc/layout_change.png
