# =============================================================================
# port_buffers.tcl : a kept buffer at every output port
# =============================================================================

# Timing repair rebuilds the read mux of hrdata and takes the port buffers
# into its gates, which would leave the top driving those gates' outputs
# directly. Every output is driven by a buffer again, and the buffers are
# kept from later repairs.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net    [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue

    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer
        set inst [[[$bterm getNet] getFirstOutput] getInst]
        incr added
    }
    set_dont_touch [get_cells [$inst getName]]
}
puts "Ports: $added output buffers put back"
