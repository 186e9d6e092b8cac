# =============================================================================
# config.mk : layout flow settings of nettle_pse
# =============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Speed grade: empty for 117.5 MHz, 138 for 138.24 MHz. Each grade has its
# own functional constraints, build folder and settings file.
export GRADE ?=
GRADE_SUFFIX  = $(if $(GRADE),_$(GRADE))
GRADE_FILE    = $(FLOW_DIR)/grade$(if $(GRADE),_$(GRADE),_117).mk
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow$(if $(GRADE),-$(GRADE))

export DESIGN_NAME     = nettle_pse
export DESIGN_NICKNAME = nettle_pse
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/nettle_pse.v
export SYNCHRONIZER_LIST   = $(FLOW_BUILD)/synth/synchronizers.txt
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func$(GRADE_SUFFIX).sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist \
           RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Standard cells after scan replacement plus SRAMs, over the core, in percent.
export CORE_UTILIZATION ?= 46

# Die in um, fixed at RTL freeze from that utilization
export DIE_WIDTH         = 3273.81
export DIE_HEIGHT        = 1091.27
export DIE_ASPECT_RATIO  = 3
export CORE_MARGIN       = 20

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 5 10
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells join after global placement and repair, with the chains
# already stitched, and are legalized with the rest.
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/spares.tcl

# Timing-driven global placement also sizes and buffers, and meets the compute
# clock at placement where the plain placer left the accumulators 1 ns short.
# The chains survive it, with inverter pairs on some scan nets.
export PLACE_DENSITY     ?= 0.60
export GPL_TIMING_DRIVEN  = 1

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------

# These settings have a file of their own, so that a change to them restarts
# the flow at the clock tree and not at the floorplan.
include $(FLOW_DIR)/closure.mk

# Settings of the grade, after the shared ones that they may replace
include $(GRADE_FILE)
