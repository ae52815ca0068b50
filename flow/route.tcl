# cpf detailed route of the global-route database (grt.odb), then filler and decap cells

source [file join [file dirname [info script]] settings.tcl]
load_cpf_corners grt

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The router runs on the 14 threads of pin access and the global route (route_threads in flow/settings.tcl). Its
# memory follows its groups of workers, not its threads: 47.8 GB on 14 threads (runs route-8 and route-13) and
# 47.7 GB on 8 (route-12), while the first iteration took 1 h 59 min on 14 threads (route-13) and 3 h 14 min on
# 8 (route-12) on a 2.0 GHz machine, with the same 79,572 violations. Its result depends on the thread count,
# which is fixed there.
set_thread_count $route_threads
# Each of the router's first three iterations rips up and reroutes everything; on this design the first took
# two hours on 14 threads and left 75,594 violations (run route-5). CPF_DROUTE_END_ITER, the last iteration to
# run counted from 0, bounds them for a first pass that is meant to reach sign-off within a session, and leaves
# the violations that the later iterations would mend; the flow's own setting is 64.
set end_iter 64
if {[info exists ::env(CPF_DROUTE_END_ITER)]} {
    set end_iter $::env(CPF_DROUTE_END_ITER)
}
puts "cpf route: detailed route up to iteration $end_iter"
# Markers are written after every iteration, iteration 0 too (the router's debug switch 'report'; its
# -drc_report_iter_step skips iteration 0), as reports/route_drc.rpt-N.rpt, so that where and on which rule the
# first iterations leave them can be read while the router goes on. The route runs in one piece: a router started
# again on a partly routed database stops on DRT-1231 at pins that cross a worker's edge on nets with markers,
# and its first iterations cost as much there as on an unrouted one (runs/route-windows-1.rst), so the database
# of each iteration (the router's debug switch 'snapshot', used in run route-13) is not written.
set_debug_level DRT report 1
detailed_route -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter $end_iter -verbose 1
set_thread_count 8

# fill
# Fillers and decaps go in after the router, as in the platform's own flow, so that the router's design-rule
# workers do not hold the M1 pins and obstructions of some 197,000 filler cells (run route-1). This did not
# lower the router's peak memory (about 48 GB in run route-12 against 47.8 GB in chain-6), nor its count of
# violations at 60% of the first iteration. Signals use M2 and up, so the fillers' M1 meets no signal wire.
# The decaps' M1 obstructions lie at least 0.04 um inside their cell, and sign-off's layout check judges what
# they meet.
# Each flavour needs fillers of its own implant beside it, so both sets are given.
set fill_cells {}
foreach flavour {L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
write_db [file join $flow_dir route.odb]
