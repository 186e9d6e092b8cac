# =============================================================================
# equiv_netlist.tcl : layout netlist without the scan outputs
# =============================================================================

read_db $::env(VIEW_DB)

# The RTL ties scan_out low and the layout drives it from the chains, so the
# port is compared in neither design.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(VIEW_NETLIST)
