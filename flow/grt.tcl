# cpf global route: congestion, then electrical repair on routed parasitics

source [file join [file dirname [info script]] settings.tcl]
load_cpf_corners repair

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# layers
# Signals stay on M2 to M7, clocks on M4 to M7. M2 and M3 lose a share of their tracks to pin access, and M7
# loses a third to the reserved bands, which are obstructions already.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
# Pin access runs on the routing threads: it took 18 minutes on 8 (grt-2).
set_thread_count $route_threads
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file join $report_dir grt_congestion.rpt] -verbose

set_thread_count 8

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
repair_design -slew_margin 10 -cap_margin 10

# With the gated and ungated registers balanced in the repair stage, the setup repair on these parasitics
# converges: it took -143.7 ps to -29.0 ps in 650 moves on the database of grt-4 (trial grt-setup-1), where the
# placement parasitics had shown -63.9 ps. It is bounded in moves, and hold is repaired after it.
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 800 -max_utilization 85} message]} {
    puts "cpf grt: setup repair stopped: $message"
}
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -hold -hold_margin 5 -max_utilization 85
global_route -start_incremental
# padding as in flow/place.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir grt_congestion_repair.rpt]

# The detailed router leaves a net without guides open.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        incr unrouted
    }
}
puts "cpf grt: $unrouted signal nets without a global route"
if {$unrouted > 0} {
    error "cpf grt: $unrouted signal nets without a global route"
}

write_db [file join $flow_dir grt.odb]

# timing at global route
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 1
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > [file join $report_dir grt_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $report_dir grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir grt_electrical.rpt]

