# ===========================================================================
# nettle_pse_138.toml : sign-off configuration of the 138.24 MHz grade
# ===========================================================================

# The supply is fed where the top's TopMetal2 straps cross the block's
# TopMetal1 stripes, which lie as in the 117.5 MHz grade.
include = ["signoff/nettle_pse_138.limits.toml", "signoff/nettle_pse_common.toml", "signoff/nettle_pse_138_base.toml",
           "signoff/power_straps.toml", "signoff/sram_bound.toml"]

# Power and drop are taken at the sustained load, over
# the window that the workload run prints.
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"

# Grade goals

# The power goals are judged on the counted power by the own checks
# sustained_power and idle_power (specification section 20.2), because the
# power check charges part of each SRAM access and this configuration's power
# figure carries the drop's upper bound of signoff/sram_bound.toml.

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
needs = ["build/flow-138/results/3_place.def", "build/flow-138/results/6_final.def", "build/flow-138/results/6_final_fill_slow.spef",
         "build/flow-138/results/6_final_fill_fast.spef"]

# Clock slew: a clock-path slew limit of 0.100 ns on clk in the functional constraints
[[fault]]
patch = "tests/faults/clock_slew_limit.patch"
command = "make -f scripts/own_checks.mk own-clock-slew OWN_THREADS=2 GRADE=138"
says = "pin edges over the clock-path limit"
needs = ["build/flow-138/results/6_final.def", "build/flow-138/results/6_final_fill_slow.spef",
         "build/flow-138/results/6_final_fill_fast.spef"]

# Slack with fill: every capacitance of the parasitics with fill doubled
[[fault]]
name = "fill_capacitance_doubled"
build = "make -f scripts/own_checks.mk own-fault-fill-timing OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-fill-timing OWN_THREADS=2 GRADE=138"
says = "FAIL fill_timing_func_slow setup"
needs = ["build/flow-138/results/6_final.def", "build/flow-138/results/6_final_fill_slow.spef", "build/flow-138/results/6_final_fill_fast.spef"]

# Density: the final GDS with every fill shape taken out
[[fault]]
name = "fill_removed"
build = "make -f scripts/own_checks.mk own-fault-density-unfilled OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-density OWN_THREADS=4 GRADE=138"
says = "markers on the block's layers"
needs = ["build/flow-138/results/6_final.gds"]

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

# Idle power, counted: the idle run's figure set to twice its limit, in the
# copy of that run which make signoff keeps before the whole sign-off
[[fault]]
name = "idle_power_raised"
build = "make -f scripts/own_checks.mk own-fault-idle-power OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-idle-power GRADE=138"
says = "FAIL idle_power counted power"
needs = ["build/own-138/idle/report.json", "build/own-138/idle/power/instances.tsv", "build/own-138/idle/power/ports.sdc",
         "build/own-138/idle/power/macro0.lib", "build/own-138/idle/power/macro1.lib", "build/own-138/idle/power/macro2.lib",
         "build/own-138/idle/activity/activity.tcl", "build/own-138/sram/access.txt", "build/own-138/sram/bench.log",
         "build/flow-138/results/6_final.v", "build/flow-138/results/6_final_fill_typ.spef", "build/flow-138/results/6_final_nofill_typ.spef"]

# Sustained power, counted: the sustained run's figure set to twice the
# target, in the copy of that run which make signoff keeps
[[fault]]
name = "sustained_power_raised"
build = "make -f scripts/own_checks.mk own-fault-sustained-power OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-sustained-power GRADE=138"
says = "FAIL sustained_power counted power"
needs = ["build/own-138/sustained/report.json", "build/own-138/sustained/power/instances.tsv", "build/own-138/sustained/power/ports.sdc",
         "build/own-138/sustained/power/macro0.lib", "build/own-138/sustained/power/macro1.lib", "build/own-138/sustained/power/macro2.lib",
         "build/own-138/sustained/activity/activity.tcl", "build/own-138/sram/access.txt", "build/own-138/sram/bench.log",
         "build/flow-138/results/6_final.v", "build/flow-138/results/6_final_fill_typ.spef", "build/flow-138/results/6_final_nofill_typ.spef"]

# SRAM access count: every access of the busiest port left out of the record
[[fault]]
name = "sram_accesses_cut"
build = "make -f scripts/own_checks.mk own-fault-sram-access-cut OWN_FAULT_COPY=1 GRADE=138"
command = "make -f scripts/own_checks.mk own-sustained-power GRADE=138"
says = "duty of MEN"
needs = ["build/own-138/sustained/report.json", "build/own-138/sustained/power/instances.tsv", "build/own-138/sustained/power/ports.sdc",
         "build/own-138/sustained/power/macro0.lib", "build/own-138/sustained/power/macro1.lib", "build/own-138/sustained/power/macro2.lib",
         "build/own-138/sustained/activity/activity.tcl", "build/own-138/sram/access.txt", "build/own-138/sram/bench.log",
         "build/flow-138/results/6_final.v", "build/flow-138/results/6_final_fill_typ.spef", "build/flow-138/results/6_final_nofill_typ.spef"]
