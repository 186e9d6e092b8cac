# =============================================================================
# synth.tcl : gatesyn synthesis of nettle_pse
# =============================================================================

# The words are the output folder and the RTL files, the rest comes from the
# environment that tools/tools.mk sets.

lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams    $::env(SRAMS)

# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef -library $sram_dir/lef/$sram.lef
}

# Same list as the platform. The clock gates are instantiated through the
# clock_gate wrapper, so barring sg13g2_slgcp_1 only stops new ones.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top nettle_pse {*}$rtl_files

# The synchronizers stay modules of their own, so that their flops are known
# to scan stitching and nothing is optimised across their borders.
set_keep_hierarchy sync_2ff reset_sync

# Registers keep the names and polarity of the RTL so that the equivalence
# check and the sign-off RTL comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Scan stitching keeps chain ends off the synchronizers listed here.
set list_file [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sync_2ff* || ref_name =~ reset_sync*"] {
    puts $list_file "[get_full_name $cell] [get_property $cell ref_name]"
}
close $list_file

# Clock gates that are always enabled would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
write_netlist -flat $out_dir/nettle_pse.v
