# =============================================================================
# tools.mk : calls of gatesyn, laypnr and eqcheck
# =============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
EQCHECK := eqcheck

# The stock layout flow runs its OpenROAD scripts in laypnr.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

# Synthesis and layout are sized to stay within the flow's share of the machine.
SYNTH_THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,RTL_FILES): netlist, stages for eqcheck, reports.
define synthesize
	rm -rf $(1) && mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(strip $(SRAMS))" \
	    SDC_FILE=$(SDC_FILE) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(GATESYN) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# laypnr's tree builder takes its leaf slew aim from -max_slew, and without it
# aims at 0.77 of the clock-path limit. CTS_ARGS replaces the flow's options,
# so the cluster size is repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  $(if $(CTS_SLEW_AIM),-max_slew $(CTS_SLEW_AIM)) \
                  $(if $(CTS_BUF_DISTANCE),-distance_between_buffers $(CTS_BUF_DISTANCE))

# -----------------------------------------------------------------------------
# Layout sessions outside the stock flow
# -----------------------------------------------------------------------------

# $(call layout_script,SCRIPT,LOG): a script of OpenROAD commands on laypnr.
define layout_script
	$(OPENROAD_EXE) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# $(call equivalence,WORK_DIR,RTL_FILES,NETLIST,STAGES_DIR): the netlist of the
# layout against the RTL, with scan_en held low and the scan outputs removed
# from both. eqcheck refuses links and inputs in its own folder, so it runs in
# the real path with its inputs one folder below.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(GATESYN) ref --top nettle_pse $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(2) > $(1)/reference.log 2>&1 \
	    || { tail -30 $(1)/reference.log; exit 1; }
	cp $(3) $(1)/inputs/layout.v
	cp -r $(4) $(1)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/layout.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'nettle_pse'" \
	    "verilog_design2_top: 'nettle_pse'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'hclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "budget_wall_s: 1800" \
	    "threads: $(SYNTH_THREADS)" \
	    "report_json: 'equivalence.json'" \
	    > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -30 eqcheck.log; echo "eqcheck: no pass (exit code above)"; exit 1; }
	tail -5 $(1)/eqcheck.log
endef

comma := ,
space := $(subst ,, )
