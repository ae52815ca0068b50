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
# The router runs its iterations one at a time (its -single_step_dr mode) on a schedule of the project's own, since
# its setting up of each worker costs two thirds of an iteration (runs/route-windows-2.rst) and its own schedule
# ("size 7" workers of 7 x 7 global-route cells, 4.0 um here, each loaded with 2 um of surroundings on every side)
# rips up every wire three times before it turns to the violations alone. On window W1 of chain-8's global route
# (runs/route-windows-3.rst, 4 threads), workers of 14 cells and the third rip-up left out took the window to 0
# violations in 173 CPU minutes against the router's own 197 (its first two steps 90 against 122, leaving 1,541 and
# 465 violations against 2,270 and 428), with a peak of 4.0 GB against 4.4 GB in the ordinary steps and 5.7 GB in
# one step on the last 3 violations; workers of 21 cells cost as much as 14 over two steps with a higher peak. The
# router's own Tcl command calls -single_step_dr an option for developing its algorithm, not a user option; the
# trial ran it to a clean route and a written database. Each step is "size offset maze_end_iter drc_cost marker_cost
# fixed_shape_cost marker_decay ripup_mode follow_guide" (ripup_mode 0 rips up around violations, 1 everything in a
# worker with violations; sizes and offsets in global-route cells): two rip-ups of everything, then rounds of seven
# steps around the violations with growing costs, as in the router's own schedule, each round closed by a step of
# small workers that rip up everything near what is left. A worker with no violation is skipped after the first
# step.
set shape_cost 8
set marker_cost 32
set steps [list \
    [list 14 0 3 $shape_cost 0 $shape_cost 0.95 1 1] \
    [list 14 -4 3 $shape_cost $shape_cost $shape_cost 0.95 1 1]]
# maze_end_iter, drc_cost, marker_cost and fixed_shape_cost as multiples of the router's costs, marker decay
foreach round {
    {8 1 1 2 0.95} {8 2 1 4 0.95} {8 4 1 10 0.95} {8 8 2 50 0.95}
    {16 16 4 100 0.99} {32 32 8 100 0.999} {64 64 16 100 0.999}
} {
    lassign $round maze drc marker fixed decay
    foreach offset {0 -2 -4 -6 -8 -10 -12} {
        lappend steps [list 14 $offset $maze [expr {$drc * $shape_cost}] [expr {$marker * $marker_cost}] \
                           [expr {$fixed * $shape_cost}] $decay 0 0]
    }
    lappend steps [list 3 -1 8 $shape_cost $marker_cost [expr {$fixed * $shape_cost}] $decay 1 0]
}
# CPF_DROUTE_END_ITER, the last step to run counted from 0, bounds them for a trial pass, and leaves the
# violations that the later steps would mend; the flow runs them all.
set end_iter [expr {[llength $steps] - 1}]
if {[info exists ::env(CPF_DROUTE_END_ITER)]} {
    set end_iter [expr {min($::env(CPF_DROUTE_END_ITER), $end_iter)}]
}
puts "cpf route: detailed route, steps 0 to $end_iter of [llength $steps]"
# Markers are written after every step (the router's debug switch 'report'), as reports/route_drc.rpt-N.rpt,
# so that where and on which rule the first steps leave them can be read while the router goes on. The route
# runs in one piece: a router started again on a partly routed database stops on DRT-1231 at pins that cross a
# worker's edge on nets with markers, and its first iterations cost as much there as on an unrouted one
# (runs/route-windows-1.rst).
set_debug_level DRT report 1
detailed_route -output_drc [file join $report_dir route_drc.rpt] -single_step_dr -verbose 1
for {set step 0} {$step <= $end_iter} {incr step} {
    set start [clock seconds]
    drt::detailed_route_step_drt {*}[lindex $steps $step]
    set violations [drt::detailed_route_num_drvs]
    puts "cpf route: step $step ([lindex $steps $step]): $violations violations,\
          [expr {[clock seconds] - $start}] s at [clock format [clock seconds] -format %H:%M:%S]"
    if {$violations == 0} break
}
drt::step_end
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
