# =============================================================================
# scan_cells.tcl : scan twins of the kit's flip-flops
# =============================================================================

# The kit names each mux-scan flop after its plain flop with an s in front
# (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1), with the pins SCD and SCE added.
proc scan_twin {master} {
    if {![regexp {^(sg13g2_)(df\w+)$} [$master getName] -> kit flop]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${kit}s$flop]
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
