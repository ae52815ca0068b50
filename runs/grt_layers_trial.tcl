# Scratch run grt-layers-1, not part of the flow: global route of the tree database with M2 and M3 held further
# back than in flow/grt.tcl, to see whether the router's crowding on M2 can be moved up without overflow.
# Run from build/flow as: openroad -threads 14 -exit ../../runs/grt_layers_trial.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]
load_cpf_corners cts

set out_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : [pwd]}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
set_thread_count $route_threads
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file join $out_dir congestion.rpt] -verbose
set_thread_count 8

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 1
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
