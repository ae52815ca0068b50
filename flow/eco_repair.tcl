# cpf ECO, second part (sourced by flow/eco.py): hold and setup repair

# Hold first, since a hold miss breaks the function at every frequency. Setup then gets a bounded pass. The
# resizer prints its progress only with -verbose; without it, runs cts-4 and cts-5 looked stalled.
repair_timing -hold -hold_margin 5 -max_utilization 85 -verbose
report_cpf_timing "after hold repair"
# Most setup misses are clock-gate enables, which lose the gated branch's latency (about 160 ps at SS, run
# grt-1) to the tree; sizing can win part of that. The pass repaired about ten endpoints a minute in a trial
# (-213 to -135 ps in the first 40); -repair_tns 20 bounds it to a fifth of the failing endpoints. That bound
# did not hold in run repair-1 on 8 threads, which went on past 630 endpoints without gain after -88.6 ps.
# With the incremental global route open, this pass stopped at its first move with GRT-0703 (no routing segment
# at a pin) in a trial, so flow/eco.py opens it only after the repairs. A setup pass that stops all the same is
# reported and leaves the design as the hold repair left it.
# Since no option bounded it (run repair-1), the stage ahead of the detailed route (::cpf_stage repair) leaves
# the setup pass out and takes the route from the clock balance and hold repair; the ECO keeps the pass.
if {$::cpf_stage eq "repair"} {
    puts "cpf eco: setup pass left out in stage repair (no bound held in run repair-1)"
} else {
    # -max_iterations bounds the moves as in the global-route stage (flow/grt.tcl), where 800 held (run grt-6).
    if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations 400 -max_utilization 85 \
                    -verbose} message]} {
        puts "cpf eco: setup repair stopped: $message"
    }
    report_cpf_timing "after setup repair"
}
# Legalisation and fill follow in flow/eco.py.
