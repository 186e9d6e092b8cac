# =============================================================================
# port_buffers.tcl : a kept buffer at every output port
# =============================================================================

# Timing repair rebuilds the read mux of hrdata and takes the port buffers
# into its gates, and placement leaves small buffers midway along the long
# runs to the south-east pins, where they drive a millimetre of wire. Every
# output therefore loses the buffers between its last gate and the pin, and
# gets one strong buffer beside that gate, kept from later repairs.
set port_buffer_cell sg13g2_buf_8

set block   [ord::get_db_block]
set removed 0
set added   0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]

    # Buffers that feed nothing but the port or the next buffer of the run.
    # An empty list would make remove_buffers strip every buffer of the
    # design, so it is called only with names found here.
    set chain {}
    set net [$bterm getNet]
    set fed {1 1}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        if {[list [llength [$net getITerms]] [llength [$net getBTerms]]] ne $fed} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
        set fed {2 0}
        if {$net eq "NULL"} break
    }
    if {[llength $chain] > 0} {
        set cells [get_cells [lmap inst $chain {$inst getName}]]
        if {[llength $cells] != [llength $chain]} {
            utl::error FLW 864 "The buffers before $port were not all found by name."
        }
        remove_buffers $cells
        incr removed [llength $chain]
    }

    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]

    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -load_pins [get_ports $port] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set inst [[[$bterm getNet] getFirstOutput] getInst]
    set_dont_touch [get_cells [$inst getName]]
    incr added
}
puts "Ports: $removed buffers removed from the output runs, $added output buffers of $port_buffer_cell placed at their gates"
