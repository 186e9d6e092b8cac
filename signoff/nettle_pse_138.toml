# ===========================================================================
# nettle_pse_138.toml : sign-off configuration of the 138.24 MHz grade
# ===========================================================================

# The supply is fed where the top's TopMetal2 straps cross the block's
# TopMetal1 stripes, which lie as in the 117.5 MHz grade.
include = ["signoff/nettle_pse_138.limits.toml", "signoff/nettle_pse_common.toml", "signoff/nettle_pse_138_base.toml",
           "signoff/power_straps.toml"]

# Power, drop and the models' energy are taken at the sustained load, over
# the window that the workload run prints.
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"

# Grade goals

# Sustained power: 45.4 mW plus the always-running clock share for 17.6%
# more cycles, 5% of sizing on the logic, and one gated 144-bit stage
[[goal]]
figure = "power_mw"
max = 48.0

# Setup met in every mode, with 0.2 ns kept for the top's metal fill, which
# at 10% more wire capacitance takes about 0.12 ns from the worst path
[[goal]]
figure = "setup_slack_ns"
min = 0.2

# Hold 0.1 ns over the 0.05 ns hold uncertainty
[[goal]]
figure = "hold_slack_ns"
min = 0.1

# Own checks of the layout, each seen to fail on a planted fault

# Scan shift: the first chained scan flop's enable tied low in the final netlist
[[fault]]
name = "scan_enable_cut"
build = "make -f scripts/own_checks.mk own-fault-scan-enable-cut OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-scan-shift OWN_THREADS=2 GRADE=138"
says = "FAIL scan_shift 1 chains wrong"
needs = ["build/flow-138/results/6_final.v"]

# Reset: the loads of rst_n and hresetn tied high in the final netlist, so no reset is ever asserted
[[fault]]
name = "resets_tied_off"
build = "make -f scripts/own_checks.mk own-fault-resets-tied-off OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-reset-x OWN_THREADS=2 GRADE=138"
says = "unknown samples, first:"
needs = ["build/flow-138/results/6_final.v"]

# Utilization: the die of the final DEF narrowed to 2.7 to 1
[[fault]]
name = "narrow_die"
build = "make -f scripts/own_checks.mk own-fault-narrow-die OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-utilization OWN_THREADS=2 GRADE=138"
says = "FAIL utilization die is"
needs = ["build/flow-138/results/6_final.def"]

# Clock tree: the placed layout in place of the final one, without tree or extraction
[[fault]]
name = "no_clock_tree"
build = "make -f scripts/own_checks.mk own-fault-no-clock-tree OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-clock-tree OWN_THREADS=2 GRADE=138"
says = "FAIL clock_tree_slow SRAM clock advance"
needs = ["build/flow-138/results/3_place.def", "build/flow-138/results/6_final.def", "build/flow-138/results/6_final.spef"]

# Clock slew: a clock-path slew limit of 0.100 ns on clk in the functional constraints
[[fault]]
patch = "tests/faults/clock_slew_limit.patch"
command = "make -f scripts/own_checks.mk own-clock-slew OWN_THREADS=2 GRADE=138"
says = "pin edges over the clock-path limit"
needs = ["build/flow-138/results/6_final.def", "build/flow-138/results/6_final.spef"]

# Current density: every TopMetal1 stripe drawn at a hundredth of its width
# in the final DEF, judged with the currents of the end-feed run, which make
# signoff runs first and copies out of its run folder
[[fault]]
name = "thin_stripes"
build = "make -f scripts/own_checks.mk own-fault-current-density OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-current-density OWN_IR_DIRS=build/own-138/currents-end-feed GRADE=138"
says = "FAIL current_density over the limit on TopMetal1"
needs = ["build/flow-138/results/6_final.def", "build/own-138/currents-end-feed/VDD.current.csv",
         "build/own-138/currents-end-feed/VSS.current.csv"]

# Idle power: the figure set to twice its limit in the idle run's report,
# which make signoff copies out of that run's folder before the whole sign-off
[[fault]]
name = "idle_power_raised"
build = "make -f scripts/own_checks.mk own-fault-idle-power OWN_FAULT_COPY=1 IDLE_REPORT=build/own-138/idle/report.json GRADE=138"
command = "make -f scripts/own_checks.mk own-idle-power IDLE_REPORT=build/own-138/idle/report.json GRADE=138"
says = "FAIL idle_power power_mw 5.680 mW against at most 2.84 mW"
needs = ["build/own-138/idle/report.json"]
