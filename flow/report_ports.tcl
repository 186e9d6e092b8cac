# =============================================================================
# report_ports.tcl : worst path of each port group at the slow corner
# =============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

# Group, clock, budget in ns, and the selection of its paths
set clk_period  [get_property [get_clocks clk] period]
set hclk_period [get_property [get_clocks hclk] period]
set port_groups [list \
    smp_tdata  clk  3.4  [list -from [get_ports smp_tdata*]] \
    smp_tvalid clk  3.4  [list -from [get_ports smp_tvalid]] \
    pk_tready  clk  3.8  [list -from [get_ports pk_tready]] \
    pk_outputs clk  3.8  [list -to [get_ports {pk_tvalid pk_tlast pk_tdata*}]] \
    ahb_inputs hclk 10.0 [list -from [get_ports {hsel haddr* htrans* hwrite hwdata* hready}]] \
    ahb_output hclk 10.0 [list -to [get_ports {hreadyout hresp hrdata* irq_done}]]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# The share inside the block is the period less the setup uncertainty and
# the budget. The worst path uses that share less its slack, counted from
# the mean register arrival, and includes the capture clock's offset and the
# capturing cell's setup.
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-10s %-5s %6s %7s %7s %7s  %s" group clock budget share used slack "worst end (cell)"]
foreach {name clock budget selection} $port_groups {
    set period [expr {$clock eq "clk" ? $clk_period : $hclk_period}]
    set uncertainty [expr {$clock eq "clk" ? 0.26 : 0.60}]
    set path [lindex [find_timing_paths -path_delay max -corner slow {*}$selection -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts $report [format "%-10s no path" $name]
        continue
    }
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set cell [get_cells -quiet -of_objects $end]
    set kind [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
    set share [expr {$period - $uncertainty - $budget}]
    puts $report [format "%-10s %-5s %6.3f %7.3f %7.3f %7.3f  %s (%s)" $name $clock $budget $share \
        [expr {$share - $slack}] $slack $end_name $kind]
}
close $report
