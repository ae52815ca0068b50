# cpf global route, first part: pin access and the global route of the repair stage's database (repair.odb),
# written as grt_routed.odb. flow/grt_balance.py balances the clock on its parasitics and flow/grt.tcl repairs.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] grt_layers.tcl]
load_cpf_corners repair

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# layers (flow/grt_layers.tcl)
cpf_grt_layers
# Pin access runs on the routing threads: it took 18 minutes on 8 (grt-2).
set_thread_count $route_threads
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file join $report_dir grt_congestion.rpt] -verbose
set_thread_count 8
puts "cpf grt: routed at [clock format [clock seconds] -format %H:%M:%S]"

write_db [file join $flow_dir grt_routed.odb]
