# =============================================================================
# own_checks.mk : own checks of the final layout
# =============================================================================

OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

ifeq ($(filter %flow/config.mk,$(MAKEFILE_LIST)),)
include flow/config.mk
endif
include tools/own_checks_tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
PYTHON       ?= python3

# -----------------------------------------------------------------------------
# Layout under check
# -----------------------------------------------------------------------------

# OWN_STAGE names the flow's results to check. A stage without a netlist of
# its own gets one written from its DEF.
OWN_BUILD   ?= build/own$(if $(GRADE),-$(GRADE))
OWN_RESULTS ?= $(FLOW_BUILD)/results
OWN_STAGE   ?= 6_final
OWN_DEF     ?= $(OWN_RESULTS)/$(OWN_STAGE).def
OWN_SPEF    ?= $(OWN_RESULTS)/$(OWN_STAGE).spef

# Parasitics with and without the metal fill, one file a corner
# (STEM_CORNER.spef), extracted by the flow as sign-off extracts
OWN_FILL_SPEF   ?= $(OWN_RESULTS)/$(OWN_STAGE)_fill
OWN_NOFILL_SPEF ?= $(OWN_RESULTS)/$(OWN_STAGE)_nofill
OWN_NETLIST ?= $(or $(wildcard $(OWN_RESULTS)/$(OWN_STAGE).v),$(OWN_BUILD)/netlist/$(OWN_STAGE).v)

OWN_LEFS       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
OWN_LAYOUT_ENV = LAYOUT_LEFS="$(strip $(OWN_LEFS))" PLATFORM_DIR=$(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Deliberately wrong inputs
# -----------------------------------------------------------------------------

# With OWN_BAD=1 every check reads a wrong input and must fail: one scan
# flop's enable tied low, resets never asserted, a die cut to 2.7 to 1, the
# placed layout without its clock tree, a clock-path slew limit of 50 ps,
# TopMetal1 stripes at a hundredth of their width, sustained and idle power
# runs at twice their bound, and an SRAM access record without the accesses
# of its busiest port.
OWN_BAD_DIR = $(OWN_BUILD)/bad
PLACED_DEF  = $(OWN_RESULTS)/3_place.def

# Power runs of the three windows. make signoff copies the idle and
# sustained runs' report, instance table and activity out of their folders,
# because sign-off's fault copies hold no run folder.
SIGNOFF_RUN    = build/signoff$(if $(GRADE),-$(GRADE))
IDLE_RUN      ?= $(OWN_BUILD)/idle
SUSTAINED_RUN ?= $(OWN_BUILD)/sustained
WHOLE_RUN     ?= $(SIGNOFF_RUN)-average
POWER_FIGURE   = power_mw

# SRAM accesses of the workload run on the final netlist
SRAM_BUILD     = $(OWN_BUILD)/sram
SRAM_ACCESS    = $(SRAM_BUILD)/access.txt
SRAM_BENCH_LOG = $(SRAM_BUILD)/bench.log
SRAM_BOUND     = signoff/sram_bound.toml
SRAM_CORNERS   = --corner typ $(ADDITIONAL_TYP_LIBS) \
                 --corner slow $(filter $(SRAM_DIR)/%,$(SLOW_LIB_FILES)) \
                 --corner fast $(filter $(SRAM_DIR)/%,$(FAST_LIB_FILES))

# Limits of the grade: idle power in mW, and the SRAM clock advance on the
# register mean as corner, least and most in ns
ifeq ($(GRADE),138)
IDLE_LIMIT_MW       = 2.84
SUSTAINED_TARGET_MW = 54.0
FILL_SETUP_GOAL     = 0.2
SRAM_PERIOD_NS      = 7.234
SRAM_ADVANCE_WINDOW = slow 0.7 1.1 fast 0.28 0.5
else
IDLE_LIMIT_MW       = 2.5
SUSTAINED_TARGET_MW = 51.4
FILL_SETUP_GOAL     = 0.8
SRAM_PERIOD_NS      = 8.51
SRAM_ADVANCE_WINDOW = slow 0.3 0.8 fast 0.1 0.5
endif

ifeq ($(OWN_BAD),1)
SCAN_NETLIST = $(OWN_BAD_DIR)/scan_enable_cut.v
RESET_CYCLES = 0
OUTLINE_DEF  = $(OWN_BAD_DIR)/narrow_die.def
TREE_DEF     = $(PLACED_DEF)
TREE_SPEF    =
TIMING_SPEF  = $(OWN_BAD_DIR)/fill_doubled
SLEW_SDC     = $(OWN_BAD_DIR)/clock_slew_limit.sdc
DENSITY_DEF  = $(OWN_BAD_DIR)/thin_stripes.def
IDLE_JUDGED  = $(OWN_BAD_DIR)/idle
SUSTAINED_JUDGED = $(OWN_BAD_DIR)/sustained
ACCESS_JUDGED    = $(OWN_BAD_DIR)/access_cut.txt
COUNT_DIR        = $(OWN_BAD_DIR)/power
else
SCAN_NETLIST = $(OWN_NETLIST)
RESET_CYCLES = 4
OUTLINE_DEF  = $(OWN_DEF)
TREE_DEF     = $(OWN_DEF)
TREE_SPEF    = $(OWN_FILL_SPEF)
TIMING_SPEF  = $(OWN_FILL_SPEF)
SLEW_SDC     =
DENSITY_DEF  = $(OWN_DEF)
IDLE_JUDGED  = $(IDLE_RUN)
SUSTAINED_JUDGED = $(SUSTAINED_RUN)
ACCESS_JUDGED    = $(SRAM_ACCESS)
COUNT_DIR        = $(OWN_BUILD)/power
endif

# $(call cut_scan_enable,NETLIST,OUTPUT): the first chained scan flop's enable
# tied low, so that flop captures its data input while the chain shifts. Spare
# flops are passed over, because their enable is tied already and the netlist,
# sorted by name, lists them ahead of the chained ones.
define cut_scan_enable
awk '!cut && /^ *sg13g2_sdf/ && $$2 !~ /^\\?spare_/ { flop = 1 } \
    flop && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)"); flop = 0; cut = 1 } \
    { print } END { exit !cut }' $(1) > $(2)
endef

# $(call tie_resets_off,NETLIST,OUTPUT): the loads of rst_n and hresetn tied
# high, so that neither reset is ever asserted inside the block.
define tie_resets_off
awk '{ tied += gsub(/\((rst_n|hresetn)\)/, "(1\047b1)") } { print } END { exit tied == 0 }' $(1) > $(2)
endef

# $(call narrow_die,DEF,OUTPUT): the die's upper x edge moved in by a tenth.
define narrow_die
awk '/^DIEAREA/ { $$7 = int($$7 * 0.9); cut = 1 } { print } END { exit !cut }' $(1) > $(2)
endef

# $(call thin_stripes,DEF,OUTPUT): every TopMetal1 stripe and pin shape
# drawn at a hundredth of its width about the same centre line.
define thin_stripes
awk '/^(PINS|SPECIALNETS) / { section = $$1 } /^END (PINS|SPECIALNETS)/ { section = "" } \
    section == "SPECIALNETS" { for (i = 1; i < NF; i++) if ($$i == "TopMetal1") { $$(i + 1) = int($$(i + 1) / 100); thin++; break } } \
    section == "PINS" && $$2 == "LAYER" && $$3 == "TopMetal1" { \
        if ($$9 - $$5 < $$10 - $$6) { middle = int(($$5 + $$9) / 2); half = int(($$9 - $$5) / 200); $$5 = middle - half; $$9 = middle + half } \
        else { middle = int(($$6 + $$10) / 2); half = int(($$10 - $$6) / 200); $$6 = middle - half; $$10 = middle + half } } \
    { print } END { exit !thin }' $(1) > $(2)
endef

# $(call raise_power,RUN,OUTPUT,MW): a copy of a power run whose figure is
# set to twice MW, the rise taken by its logic.
define raise_power
rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/power $(1)/activity $(2)/ && \
$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
    added = 2 * float(sys.argv[3]) - figures["$(POWER_FIGURE)"]; figures["$(POWER_FIGURE)"] += added; \
    figures["combinational_power_mw"] += added; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
    $(1)/report.json $(2)/report.json $(3)
endef

# $(call cut_accesses,RECORD,OUTPUT): the SRAM access record with every
# access of its busiest port turned into an idle cycle.
define cut_accesses
busiest=$$(awk '$$1 != "port" && $$3 != "000" { count[$$1]++ } \
    END { for (port in count) if (count[port] > most) { most = count[port]; name = port }; print name }' $(1)); \
test -n "$$busiest" && awk -v port=$$busiest '$$1 == port { $$3 = "000" } { print }' $(1) > $(2)
endef

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

# $(call own_verdict,NAME,LOG,STATUS): the check's own PASS or FAIL line. A
# tool that ended without one, or a PASS with a non-zero status, fails.
define own_verdict
line=$$(grep -E "^(PASS|FAIL) $(1)( |\$$)" $(2) | tail -n 1); \
if [ "$(3)" = 0 ] && [ "$${line%% *}" = PASS ]; then echo "$$line"; \
elif [ "$${line%% *}" = FAIL ]; then echo "$$line"; exit 1; \
else echo "FAIL $(1) the tool ended with status $(3) and no verdict (124 is the time limit), see $(2)"; exit 1; fi
endef

# $(call own_input,NAME,FILE): fails the check when its input is missing.
own_input = test -f $(2) || { echo "FAIL $(1) no input $(2)"; exit 1; }

# $(call own_netlist,NAME): writes the netlist of a stage that has none.
ifneq ($(filter $(OWN_BUILD)/netlist/%,$(OWN_NETLIST)),)
define own_netlist
$(call own_input,$(1),$(OWN_DEF)); mkdir -p $(dir $(OWN_NETLIST)); \
$(OWN_LAYOUT_ENV) LAYOUT_DEF=$(OWN_DEF) LAYOUT_NETLIST=$(OWN_NETLIST) \
    $(call layout_check,scripts/write_netlist.tcl,$(OWN_NETLIST:.v=.log)) \
    || { echo "FAIL $(1) no netlist written from $(OWN_DEF) (see $(OWN_NETLIST:.v=.log))"; exit 1; }
endef
else
own_netlist = true
endif

OWN_CHECK_TARGETS = own-scan-shift own-reset-x own-utilization own-clock-tree own-clock-slew own-fill-timing \
                    own-density own-current-density own-sustained-power own-idle-power own-whole-power

OWN_FAULT_TARGETS = own-fault-scan-enable-cut own-fault-resets-tied-off own-fault-narrow-die \
                    own-fault-no-clock-tree own-fault-fill-timing own-fault-density-unfilled \
                    own-fault-current-density own-fault-idle-power \
                    own-fault-sustained-power own-fault-sram-access-cut

.PHONY: own-checks own-checks-bad own-sram-access $(OWN_CHECK_TARGETS) $(OWN_FAULT_TARGETS)

# Every check runs, and the target fails if one of them does. The SRAM access
# record of the final netlist comes first, since the power checks count it.
own-checks:
	@$(MAKE) --no-print-directory -k -j1 -f $(OWN_CHECKS_MK) own-sram-access
	@$(MAKE) --no-print-directory -k -j1 -f $(OWN_CHECKS_MK) $(OWN_CHECK_TARGETS)

own-checks-bad:
	@$(MAKE) --no-print-directory -k -j1 -f $(OWN_CHECKS_MK) own-sram-access
	@$(MAKE) --no-print-directory -k -j1 -f $(OWN_CHECKS_MK) OWN_BAD=1 $(OWN_CHECK_TARGETS)

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

own-scan-shift:
	@mkdir -p $(OWN_BUILD)/scan $(OWN_BAD_DIR)
	@$(call own_netlist,scan_shift)
	@$(call own_input,scan_shift,$(OWN_NETLIST))
	@$(if $(filter 1,$(OWN_BAD)),$(call cut_scan_enable,$(OWN_NETLIST),$(SCAN_NETLIST)),true)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --args $(OWN_BUILD)/scan/chains.args \
	    --report $(OWN_BUILD)/scan/chains.txt > $(OWN_BUILD)/scan/chains.log 2>&1 \
	    || { grep "^FAIL" $(OWN_BUILD)/scan/chains.log \
	         || echo "FAIL scan_shift the chain trace ended without a verdict, see $(OWN_BUILD)/scan/chains.log"; exit 1; }
	@$(call netlist_simulation,scan_shift_tb,$(SCAN_NETLIST) scripts/scan_shift_tb.sv, \
	    -f $(OWN_BUILD)/scan/chains.args,$(OWN_BUILD)/scan/simulation.log); \
	    status=$$?; $(call own_verdict,scan_shift,$(OWN_BUILD)/scan/simulation.log,$$status)

# -----------------------------------------------------------------------------
# Control outputs after the shortest resets
# -----------------------------------------------------------------------------

own-reset-x:
	@mkdir -p $(OWN_BUILD)/reset
	@$(call own_netlist,reset_x)
	@$(call own_input,reset_x,$(OWN_NETLIST))
	@$(call netlist_simulation,reset_x_tb,$(OWN_NETLIST) scripts/reset_x_tb.sv, \
	    +reset_cycles=$(RESET_CYCLES),$(OWN_BUILD)/reset/simulation.log); \
	    status=$$?; $(call own_verdict,reset_x,$(OWN_BUILD)/reset/simulation.log,$$status)

# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------

own-utilization:
	@mkdir -p $(OWN_BUILD)/outline $(OWN_BAD_DIR)
	@$(call own_input,utilization,$(OWN_DEF))
	@$(if $(filter 1,$(OWN_BAD)),$(call narrow_die,$(OWN_DEF),$(OUTLINE_DEF)),true)
	@$(OWN_LAYOUT_ENV) LAYOUT_DEF=$(OUTLINE_DEF) \
	    $(call layout_check,scripts/check_utilization.tcl,$(OWN_BUILD)/outline/utilization.log); \
	    status=$$?; $(call own_verdict,utilization,$(OWN_BUILD)/outline/utilization.log,$$status)

# -----------------------------------------------------------------------------
# Clock trees at the slow and fast corners
# -----------------------------------------------------------------------------

own-clock-tree:
	@mkdir -p $(OWN_BUILD)/clock
	@$(call own_input,clock_tree,$(TREE_DEF))
	@failed=0; for corner in slow fast; do \
	    log=$(OWN_BUILD)/clock/tree_$$corner.log; \
	    $(OWN_LAYOUT_ENV) LAYOUT_DEF=$(TREE_DEF) LAYOUT_SPEF=$(if $(TREE_SPEF),$(TREE_SPEF)_$$corner.spef) \
	        LAYOUT_CORNER=$$corner LAYOUT_MODE=func LAYOUT_ADVANCE_WINDOW="$(SRAM_ADVANCE_WINDOW)" $(call layout_check,scripts/check_clock_tree.tcl,$$log); \
	    status=$$?; ( $(call own_verdict,clock_tree_$$corner,$$log,$$status) ) || failed=1; \
	done; exit $$failed

# What the SRAM paths allow of the SRAM branch's advance, at each corner. This
# is a report beside the clock-tree check, which holds the advance itself to
# its window.
.PHONY: sram-window
sram-window:
	@mkdir -p $(OWN_BUILD)/clock
	@$(call own_input,sram_window,$(OWN_DEF))
	@failed=0; for corner in slow fast; do \
	    log=$(OWN_BUILD)/clock/sram_window_$$corner.log; \
	    $(OWN_LAYOUT_ENV) LAYOUT_DEF=$(OWN_DEF) LAYOUT_SPEF=$(OWN_FILL_SPEF)_$$corner.spef LAYOUT_CORNER=$$corner \
	        LAYOUT_MODE=func $(call layout_check,scripts/sram_window.tcl,$$log); \
	    status=$$?; ( $(call own_verdict,sram_window,$$log,$$status) ) || failed=1; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Clock tree slew in each mode and corner
# -----------------------------------------------------------------------------

own-clock-slew:
	@mkdir -p $(OWN_BUILD)/clock $(OWN_BAD_DIR)
	@$(call own_input,clock_slew,$(OWN_DEF))
	@$(if $(SLEW_SDC),echo 'set_max_transition -clock_path 0.050 [all_clocks]' > $(SLEW_SDC),true)
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	    log=$(OWN_BUILD)/clock/slew_$${mode}_$$corner.log; \
	    $(OWN_LAYOUT_ENV) LAYOUT_DEF=$(OWN_DEF) LAYOUT_SPEF=$(OWN_FILL_SPEF)_$$corner.spef LAYOUT_CORNER=$$corner \
	        LAYOUT_MODE=$$mode LAYOUT_EXTRA_SDC="$(SLEW_SDC)" $(call layout_check,scripts/check_clock_slew.tcl,$$log); \
	    status=$$?; ( $(call own_verdict,clock_slew_$${mode}_$$corner,$$log,$$status) ) || failed=1; \
	done; done; exit $$failed

# -----------------------------------------------------------------------------
# Slack with the metal fill
# -----------------------------------------------------------------------------

# Sign-off times the layout without its fill. Setup at the slow corner in the
# functional mode must keep the grade's goal, hold at the fast corner 0.1 ns,
# and every other path of both modes at both corners its constraint.
own-fill-timing:
	@mkdir -p $(OWN_BUILD)/fill $(OWN_BAD_DIR)
	@$(call own_input,fill_timing,$(OWN_DEF))
	@$(foreach corner,slow fast,$(call own_input,fill_timing,$(OWN_FILL_SPEF)_$(corner).spef) &&) true
	@$(if $(filter 1,$(OWN_BAD)),$(foreach corner,slow fast,$(PYTHON) scripts/scale_spef.py \
	    $(OWN_FILL_SPEF)_$(corner).spef --factor 2.0 --output $(TIMING_SPEF)_$(corner).spef > /dev/null &&) true,true)
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	    log=$(OWN_BUILD)/fill/timing_$${mode}_$$corner.log; \
	    setup=0; [ $$mode.$$corner = func.slow ] && setup=$(FILL_SETUP_GOAL); \
	    hold=0; [ $$corner = fast ] && hold=0.1; \
	    $(OWN_LAYOUT_ENV) LAYOUT_DEF=$(OWN_DEF) LAYOUT_SPEF=$(TIMING_SPEF)_$$corner.spef LAYOUT_CORNER=$$corner \
	        LAYOUT_MODE=$$mode FILL_SETUP_MIN=$$setup FILL_HOLD_MIN=$$hold \
	        $(call layout_check,scripts/check_fill_timing.tcl,$$log); \
	    status=$$?; ( $(call own_verdict,fill_timing_$${mode}_$$corner,$$log,$$status) ) || failed=1; \
	done; done; exit $$failed

# -----------------------------------------------------------------------------
# Supply current density
# -----------------------------------------------------------------------------

# Each folder holds the current files of one sign-off run of the static IR
# analysis, and every one of them is judged against the final DEF.
OWN_IR_DIRS ?= $(SIGNOFF_RUN)/ir $(SIGNOFF_RUN)-end-feed/ir

own-current-density:
	@mkdir -p $(OWN_BUILD)/power $(OWN_BAD_DIR)
	@$(call own_input,current_density,$(OWN_DEF))
	@$(if $(filter 1,$(OWN_BAD)),$(call thin_stripes,$(OWN_DEF),$(DENSITY_DEF)),true)
	@$(PYTHON) scripts/check_current_density.py --def $(DENSITY_DEF) --lef $(OWN_LEFS) --ir $(OWN_IR_DIRS) \
	    --report $(OWN_BUILD)/power/current_density.txt > $(OWN_BUILD)/power/current_density.log 2>&1; \
	    status=$$?; $(call own_verdict,current_density,$(OWN_BUILD)/power/current_density.log,$$status)

# -----------------------------------------------------------------------------
# Counted power
# -----------------------------------------------------------------------------

# The workload test on the final netlist, with a probe on every SRAM port
own-sram-access:
	@mkdir -p $(SRAM_BUILD)
	@$(call own_netlist,sram_access)
	@$(call own_input,sram_access,$(OWN_NETLIST))
	@rm -f $(SRAM_ACCESS)
	@$(call netlist_simulation,nettle_pse_tb,$(OWN_NETLIST) tb/nettle_pse_tb.sv tb/sram_access_probe.sv, \
	    +test=workload +period_ns=$(SRAM_PERIOD_NS) +sram_access=$(SRAM_ACCESS),$(SRAM_BENCH_LOG)); \
	    status=$$?; \
	    if [ $$status = 0 ] && grep -q "^BENCH PASS" $(SRAM_BENCH_LOG) && test -s $(SRAM_ACCESS); then \
	        echo "PASS sram_access $$(grep -c -v '^port' $(SRAM_ACCESS)) port clock rises recorded at $(SRAM_PERIOD_NS) ns"; \
	    else echo "FAIL sram_access the workload run ended with status $$status, see $(SRAM_BENCH_LOG)"; exit 1; fi

# $(call count_power,NAME,WINDOW,RUN,RECORD,OPTIONS): the block's power over
# a window with every SRAM access counted and the metal fill's capacitance in.
# The fill's power comes from sessions of the window on the parasitics without
# and with fill, with the power run's SRAM models.
TYP_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

define count_power
mkdir -p $(COUNT_DIR); \
$(PYTHON) scripts/fill_power.py --run $(3) --netlist $(OWN_NETLIST) --libs $(TYP_CELL_LIB) $$(ls $(3)/power/macro*.lib) \
    --blind $(OWN_NOFILL_SPEF)_typ.spef --fill $(OWN_FILL_SPEF)_typ.spef --work $(COUNT_DIR)/$(1)_fill \
    --output $(COUNT_DIR)/$(1)_fill.json --threads $(OWN_THREADS) > $(COUNT_DIR)/$(1)_fill.log 2>&1 \
    || { echo "FAIL $(1) the fill's power was not found: $$(tail -n 1 $(COUNT_DIR)/$(1)_fill.log)"; exit 1; }; \
$(PYTHON) scripts/sram_energy.py --name $(1) --window $(2) --run $(3) --access $(4) --bench-log $(SRAM_BENCH_LOG) \
    $(SRAM_CORNERS) $(5) --fill-delta $(COUNT_DIR)/$(1)_fill.json --output $(COUNT_DIR)/$(1).json \
    > $(COUNT_DIR)/$(1).log 2>&1; \
    status=$$?; $(call own_verdict,$(1),$(COUNT_DIR)/$(1).log,$$status)
endef

own-sustained-power:
	@$(call own_input,sustained_power,$(SUSTAINED_RUN)/report.json)
	@$(if $(filter 1,$(OWN_BAD)),$(call raise_power,$(SUSTAINED_RUN),$(SUSTAINED_JUDGED),$(SUSTAINED_TARGET_MW)),true)
	@$(call count_power,sustained_power,sustained,$(SUSTAINED_JUDGED),$(SRAM_ACCESS),--max-mw $(SUSTAINED_TARGET_MW) --bound $(SRAM_BOUND))

own-idle-power:
	@$(call own_input,idle_power,$(IDLE_RUN)/report.json)
	@$(if $(filter 1,$(OWN_BAD)),$(call raise_power,$(IDLE_RUN),$(IDLE_JUDGED),$(IDLE_LIMIT_MW)),true)
	@$(call count_power,idle_power,idle,$(IDLE_JUDGED),$(SRAM_ACCESS),--max-mw $(IDLE_LIMIT_MW))

own-whole-power:
	@$(call own_input,whole_power,$(WHOLE_RUN)/report.json)
	@$(call own_input,whole_power,$(SRAM_ACCESS))
	@mkdir -p $(OWN_BAD_DIR)
	@$(if $(filter 1,$(OWN_BAD)),$(call cut_accesses,$(SRAM_ACCESS),$(ACCESS_JUDGED)),true)
	@$(call count_power,whole_power,whole,$(WHOLE_RUN),$(ACCESS_JUDGED),)

# -----------------------------------------------------------------------------
# Faults planted in place
# -----------------------------------------------------------------------------

# Sign-off plants each fault in a throw-away copy of the project and then runs
# the unchanged check there. These targets overwrite the flow's results or the
# copied idle report, so they refuse to run without OWN_FAULT_COPY=1.
own_fault_copy = $(if $(filter 1,$(OWN_FAULT_COPY)),true,{ echo "$@ overwrites the input of its check and runs only with OWN_FAULT_COPY=1"; exit 1; })

own-fault-scan-enable-cut:
	@$(own_fault_copy)
	@$(call own_netlist,scan_shift)
	@$(call cut_scan_enable,$(OWN_NETLIST),$(OWN_NETLIST).fault)
	@mv $(OWN_NETLIST).fault $(OWN_NETLIST)

own-fault-resets-tied-off:
	@$(own_fault_copy)
	@$(call own_netlist,reset_x)
	@$(call tie_resets_off,$(OWN_NETLIST),$(OWN_NETLIST).fault)
	@mv $(OWN_NETLIST).fault $(OWN_NETLIST)

own-fault-narrow-die:
	@$(own_fault_copy)
	@$(call own_input,utilization,$(OWN_DEF))
	@$(call narrow_die,$(OWN_DEF),$(OWN_DEF).fault)
	@mv $(OWN_DEF).fault $(OWN_DEF)

# The placed layout stands in for the final one, and the final extraction
# goes, so the tree check estimates wires from placement as with OWN_BAD=1.
own-fault-no-clock-tree:
	@$(own_fault_copy)
	@$(call own_input,clock_tree,$(PLACED_DEF))
	@cp $(PLACED_DEF) $(OWN_DEF)
	@rm -f $(OWN_SPEF) $(OWN_FILL_SPEF)_*.spef

# Every capacitance of the parasitics with fill doubled
own-fault-fill-timing:
	@$(own_fault_copy)
	@$(foreach corner,slow fast,$(call own_input,fill_timing,$(OWN_FILL_SPEF)_$(corner).spef) && \
	    $(PYTHON) scripts/scale_spef.py $(OWN_FILL_SPEF)_$(corner).spef --factor 2.0 \
	        --output $(OWN_FILL_SPEF)_$(corner).spef.fault > /dev/null && \
	    mv $(OWN_FILL_SPEF)_$(corner).spef.fault $(OWN_FILL_SPEF)_$(corner).spef &&) true

own-fault-current-density:
	@$(own_fault_copy)
	@$(call own_input,current_density,$(OWN_DEF))
	@$(call thin_stripes,$(OWN_DEF),$(OWN_DEF).fault)
	@mv $(OWN_DEF).fault $(OWN_DEF)

own-fault-idle-power:
	@$(own_fault_copy)
	@$(call own_input,idle_power,$(IDLE_RUN)/report.json)
	@$(call raise_power,$(IDLE_RUN),$(IDLE_RUN).fault,$(IDLE_LIMIT_MW))
	@rm -rf $(IDLE_RUN) && mv $(IDLE_RUN).fault $(IDLE_RUN)

own-fault-sustained-power:
	@$(own_fault_copy)
	@$(call own_input,sustained_power,$(SUSTAINED_RUN)/report.json)
	@$(call raise_power,$(SUSTAINED_RUN),$(SUSTAINED_RUN).fault,$(SUSTAINED_TARGET_MW))
	@rm -rf $(SUSTAINED_RUN) && mv $(SUSTAINED_RUN).fault $(SUSTAINED_RUN)

own-fault-sram-access-cut:
	@$(own_fault_copy)
	@$(call own_input,sustained_power,$(SRAM_ACCESS))
	@$(call cut_accesses,$(SRAM_ACCESS),$(SRAM_ACCESS).fault)
	@mv $(SRAM_ACCESS).fault $(SRAM_ACCESS)

# -----------------------------------------------------------------------------
# Density of the filled layout
# -----------------------------------------------------------------------------

include scripts/density_checks.mk
