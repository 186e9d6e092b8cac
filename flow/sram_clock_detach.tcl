# =============================================================================
# sram_clock_detach.tcl : SRAM clock pins kept out of the register tree
# =============================================================================

# The SRAMs are clocked from a branch of their own, built after the register
# tree by cts_repair.tcl. Their clock pins are taken off the clk net here so
# that the tree builder neither balances them with the registers nor places
# leaf buffers for them.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins $iterm
    }
}
if {[llength $::sram_clock_pins] == 0} {
    utl::error FLW 861 "No SRAM clock pin found on the net of clk."
}

foreach iterm $::sram_clock_pins {
    $iterm disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"
