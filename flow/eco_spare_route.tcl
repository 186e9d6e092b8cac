# =============================================================================
# eco_spare_route.tcl : route the spare change's nets beside held wires
# =============================================================================

# Every other wire is special wiring in this scratch database, so the router
# draws only the new nets and branches and moves nothing else.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH)

# Routing layers
set_routing_layers -signal $::env(ECO_LAYER_LOW)-$::env(ECO_LAYER_HIGH)
global_route -guide_file $::env(ECO_GUIDE) -verbose

set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(ECO_LAYER_LOW) -top_routing_layer $::env(ECO_LAYER_HIGH) \
    -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1

write_def $::env(ECO_ROUTED)
