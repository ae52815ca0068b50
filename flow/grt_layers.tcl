# The global router's layers and adjustments, shared by the three sessions of the global-route stage
# (flow/grt_route.tcl, flow/grt_balance.py, flow/grt.tcl) and kept out of flow/settings.tcl, which every stage
# reads. Signals stay on M2 to M7, clocks on M4 to M7. M2 and M3 lose a share of their tracks to pin access, and
# M7 loses a third to the reserved bands, which are obstructions already.
proc cpf_grt_layers {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.15
}
