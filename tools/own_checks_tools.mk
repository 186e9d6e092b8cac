# =============================================================================
# own_checks_tools.mk : simulator and layout tool of the own checks
# =============================================================================

POPPY  ?= poppy
LAYPNR ?= laypnr

# The own checks share the machine with the flow, so each tool gets at most
# four threads and a time limit in seconds.
OWN_THREADS    ?= 4
OWN_TIME_LIMIT ?= 1200

# -----------------------------------------------------------------------------
# Netlist simulation
# -----------------------------------------------------------------------------

KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS  = $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
              $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call netlist_simulation,TOP,FILES,ARGUMENTS,LOG): a netlist from an
# all-X start in four states, with the kit's cell models, their specify
# blocks off and the SRAMs' functional models. Poppy exits with 1 on $error.
define netlist_simulation
timeout $(OWN_TIME_LIMIT) $(POPPY) sim --top $(1) -nospecify +define+FUNCTIONAL \
    --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) $(SIM_MODELS) $(2) $(3) > $(4) 2>&1
endef

# -----------------------------------------------------------------------------
# Layout scripts
# -----------------------------------------------------------------------------

# $(call layout_check,SCRIPT,LOG): a script of OpenROAD commands in laypnr.
define layout_check
timeout $(OWN_TIME_LIMIT) $(LAYPNR) -no_splash -threads $(OWN_THREADS) -exit $(1) > $(2) 2>&1
endef
