# =============================================================================
# cts_repair.tcl : SRAM clock branch, propagated constraints and repair
# =============================================================================

if {![info exists ::sram_clock_pins]} {
    utl::error FLW 862 "The SRAM clock pins were not detached before the tree."
}

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# -----------------------------------------------------------------------------
# SRAM branch
# -----------------------------------------------------------------------------

# The branch is taken off the clock port's net beside the root of the register
# tree, so that it shares no buffer with the registers.
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_root]
set branch [odb::dbNet_create $block sram_clock]
$branch setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $branch
foreach iterm $::sram_clock_pins {
    $iterm connect $branch
}

set port_box [[$block findBTerm clk] getBBox]
$root setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
detailed_placement

clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists only
# now. SDC_FILE is cleared before this stage, so the path comes under a name
# of the flow's own.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock advance
# -----------------------------------------------------------------------------

# Late arrivals at the slow corner and early ones at the fast corner, averaged
# over the SRAM clock pins and over the registers of clk.
proc mean_arrivals {pins} {
    set late  0.0
    set early 0.0
    foreach pin $pins {
        set late  [expr {$late  + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

proc sram_clock_advance {} {
    set sram_pins {}
    foreach iterm $::sram_clock_pins {
        lappend sram_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set sram_names [lmap pin $sram_pins {get_full_name $pin}]
    set register_pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[get_full_name $pin] ni $sram_names} {
            lappend register_pins $pin
        }
    }
    lassign [mean_arrivals $register_pins] register_late register_early
    lassign [mean_arrivals $sram_pins] sram_late sram_early
    list [expr {$register_late - $sram_late}] [expr {$register_early - $sram_early}]
}

# The tree of the branch is shorter than the register tree. Where it comes too
# early, buffers ahead of its root take up the excess, because the SRAM input
# paths lose setup slack by the same amount. The root keeps driving the long
# net to the branch, so that each buffer adds no more than its own delay,
# about 0.1 ns at the slow corner.
set target [expr {$::env(SRAM_CLOCK_ADVANCE)}]
set step   0.10
lassign [$root getLocation] root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# The register tree's root is the one other load of the clk port's net.
set register_roots {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "sram_clock_root"} {
        lappend register_roots $iterm
    }
}
if {[llength $register_roots] != 1} {
    utl::error FLW 864 "The clk port drives [llength $register_roots] pins besides the SRAM branch, not one tree root."
}
set register_root [lindex $register_roots 0]
set register_root_pin [get_pins [[$register_root getInst] getName]/[[$register_root getMTerm] getName]]
lassign [[$register_root getInst] getLocation] register_x register_y
set register_location [list [expr {double($register_x) / $dbu}] [expr {double($register_y) / $dbu}]]

lassign [sram_clock_advance] slow_advance fast_advance
puts [format "Clock: SRAM advance %.3f ns slow, %.3f ns fast, from the tree alone" $slow_advance $fast_advance]
set added 0
while {$slow_advance > $target + $step && $added < 12} {
    insert_buffer -load_pins [get_pins sram_clock_root/A] -buffer_cell sg13g2_buf_2 \
        -buffer_name sram_clock_delay -location $root_location
    estimate_parasitics -placement
    lassign [sram_clock_advance] slow_advance fast_advance
    incr added
}

# Where the branch comes too late, which the register tree's depth decides,
# buffers ahead of the register tree's root make up the shortfall. Only the
# register tree is delayed, so the advance grows by each buffer's delay.
set delayed 0
while {$slow_advance < $target - $step && $delayed < 12} {
    insert_buffer -load_pins $register_root_pin -buffer_cell sg13g2_buf_8 \
        -buffer_name register_clock_delay -location $register_location
    estimate_parasitics -placement
    lassign [sram_clock_advance] slow_advance fast_advance
    incr delayed
}
if {$slow_advance < $target - $step} {
    utl::warn FLW 863 [format "The SRAM clock advance is %.3f ns, short of %.2f ns." $slow_advance $target]
}
puts [format "Clock: SRAM advance %.3f ns slow, %.3f ns fast, target %.2f ns, %d branch and %d register delay buffers" \
    $slow_advance $fast_advance $target $added $delayed]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing_helper

# Power recovery gives back the setup slack above the margin, and a second
# hold pass mends what the smaller cells took. The first repair is undone
# whole where it ends worse than it began, which left 0.27 ns of setup slack
# after one tree, so a setup repair to the margin comes first.
repair_timing -setup -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(RECOVER_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
