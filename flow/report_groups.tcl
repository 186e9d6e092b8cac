# =============================================================================
# report_groups.tcl : slack by group of paths
# =============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)

# Behind the tree the clocks are propagated, and the port budgets count from
# the mean arrival at the registers.
if {[info exists ::env(REPORT_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed design is timed on its extracted parasitics, read for each corner:
# REPORT_SPEF for both, or REPORT_SPEF_SLOW and REPORT_SPEF_FAST.
if {[info exists ::env(REPORT_SPEF_SLOW)]} {
    read_spef -corner slow $::env(REPORT_SPEF_SLOW)
    read_spef -corner fast $::env(REPORT_SPEF_FAST)
} elseif {[info exists ::env(REPORT_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each group is a list of path selections. SRAM reads start at the macros and
# SRAM inputs end there, ports start or end at the block's pins, and the units
# are taken by their endpoints.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set groups [list \
    all        [list {}] \
    sram_read  [list [list -from $srams]] \
    sram_input [list [list -to $srams]] \
    xbar_read  [list [list -to [get_cells {u_bank_xbar.legs* u_bank_xbar.bank_rd_addr*}]]] \
    xbar_write [list [list -to [get_cells u_bank_xbar.bank_wr_*]]] \
    butterfly  [list [list -to [get_cells u_fft_butterfly.*]]] \
    product    [list [list -to [get_cells u_spec_product.*]]] \
    accumulate [list [list -to [get_cells u_coh_accum.*]] [list -to [get_cells u_ncoh_accum.*]]] \
    sorter     [list [list -to [get_cells u_peak_sorter.*]]] \
    ports      [list [list -from [all_inputs]] [list -to [all_outputs]]] \
    crossings  [list [list -to [get_pins -hierarchical -filter "full_name =~ u_cfg_cdc.u_sync_*stage1*/D"]] \
                     [list -to [get_cells {u_cfg_cdc.code_number* u_cfg_cdc.coh_len_m1* u_cfg_cdc.ncoh_len_m1*
                                           u_cfg_cdc.pilot* u_cfg_cdc.tag* u_cfg_cdc.held_*}]]]]

# Worst slack, total negative slack and failing endpoints of a selection.
proc slack_of {delay corner selections} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach selection $selections {
        foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$selection \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    return [list $worst $total $failing]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Setup counts at the slow corner and hold at the fast one, with the slow
# corner's hold beside it for the SRAM inputs, whose hold is longest there.
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-10s %10s %10s %7s %10s %10s %7s %10s" \
    group setup_wns setup_tns failing hold_wns hold_tns failing slow_hold]
foreach {name selections} $groups {
    lassign [slack_of max slow $selections] setup_worst setup_total setup_failing
    lassign [slack_of min fast $selections] hold_worst hold_total hold_failing
    lassign [slack_of min slow $selections] slow_hold
    puts $report [format "%-10s %10.3f %10.3f %7d %10.3f %10.3f %7d %10.3f" $name \
        $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $slow_hold]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format end -slack_max 0 > $::env(REPORT_FILE).setup
report_checks -path_delay max -corner slow -fields {fanout cap slew} >> $::env(REPORT_FILE).setup
report_checks -path_delay min -corner fast -group_path_count 20 -format end -slack_max 0 > $::env(REPORT_FILE).hold
report_checks -path_delay min -corner fast -fields {fanout cap slew} >> $::env(REPORT_FILE).hold
