# Scratch trial, not part of the flow: route one window of a global-routed database.
# Every instance that does not lie wholly inside the window is removed, what is left is routed globally again with
# the layer adjustments of the flow's global route (or CPF_TRIAL_ADJ, "M2 M3 M4-M7"), and the detailed router runs
# on it, writing its markers after every iteration (route_drc.rpt-N.rpt).
# Environment: CPF_TRIAL_DB (database), CPF_TRIAL_WIN ("x1 y1 x2 y2" in um), CPF_TRIAL_OUT (folder),
# CPF_TRIAL_THREADS, CPF_TRIAL_END_ITER, CPF_TRIAL_STEPS (the router's iterations given one by one, see below), CPF_TRIAL_TOP (top signal layer, M7 unless given), CPF_TRIAL_VARIANT
# (base; nom3: no M3 straps in the window; resume: the database is a routed window of an earlier trial, which the
# router takes up again, after removing the wires named by CPF_TRIAL_UNROUTE or CPF_TRIAL_UNROUTE_RPT, with
# CPF_TRIAL_DR_ARGS added to its command; twostep: iteration 0 alone, then the router again in the same session).
# Run with /usr/bin/time -v for the peak; records in runs/route-windows-1.rst.
set db_file $::env(CPF_TRIAL_DB)
set win $::env(CPF_TRIAL_WIN)
set out $::env(CPF_TRIAL_OUT)
set threads $::env(CPF_TRIAL_THREADS)
set end_iter $::env(CPF_TRIAL_END_ITER)
set variant [expr {[info exists ::env(CPF_TRIAL_VARIANT)] ? $::env(CPF_TRIAL_VARIANT) : "base"}]
file mkdir $out
read_db $db_file
set block [ord::get_db_block]
if {$variant eq "resume"} {
    # CPF_TRIAL_UNROUTE: instance pins whose nets lose their wires before the router takes the window up again
    if {[info exists ::env(CPF_TRIAL_UNROUTE)]} {
        foreach pin [split $::env(CPF_TRIAL_UNROUTE) " "] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "trial: wires of [$net getName] removed"
        }
    }
    # CPF_TRIAL_UNROUTE_RPT: a marker report; every signal net that it names loses its wires
    if {[info exists ::env(CPF_TRIAL_UNROUTE_RPT)]} {
        set report [open $::env(CPF_TRIAL_UNROUTE_RPT)]
        set names {}
        while {[gets $report line] >= 0} {
            if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
            foreach word [split [string trim $srcs] " "] {
                if {[string match net:* $word]} { dict set names [string range $word 4 end] 1 }
            }
        }
        close $report
        set removed 0
        foreach name [dict keys $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "trial: net $name of the report not found" }
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
        }
        puts "trial: wires removed from $removed of the [dict size $names] nets that the report names"
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_thread_count $threads
    set_debug_level DRT report 1
    set t0 [clock seconds]
    set extra [expr {[info exists ::env(CPF_TRIAL_DR_ARGS)] ? $::env(CPF_TRIAL_DR_ARGS) : ""}]
    puts "trial: resume with '$extra'"
    detailed_route -output_drc [file join $out route_drc.rpt] -droute_end_iter $end_iter -verbose 1 {*}$extra
    puts "trial: detailed route [expr {[clock seconds] - $t0}] s"
    write_db [file join $out route.odb]
    exit
}
set dbu [$block getDefUnits]
lassign [lmap v $win {expr {round($v * $dbu)}}] wx1 wy1 wx2 wy2
puts "trial: window $win ($dbu dbu/um), variant $variant"
set gx [$block getGCellGrid]
puts "trial: gcell grid x [llength [$gx getGridX]] y [llength [$gx getGridY]]"
set kept 0
set removed 0
foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMin] >= $wx1 && [$b xMax] <= $wx2 && [$b yMin] >= $wy1 && [$b yMax] <= $wy2} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "trial: kept $kept instances, removed $removed"
# nets left with fewer than two pins are removed, with their old guides
set routed 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr routed
    } else {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "trial: nets with two pins or more: $routed, removed $dropped"
if {$variant eq "nom3"} {
    set n 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach sw [$net getSWires] {
            foreach box [$sw getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set lname [[$via getBottomLayer] getName]
                    if {$lname eq "M2" && [[$via getTopLayer] getName] eq "M3"} {
                        # via M2-M3 inside the window
                        if {[$box xMin] >= $wx1 && [$box xMax] <= $wx2} { odb::dbSBox_destroy $box; incr n }
                    }
                    continue
                }
                set lname [[$box getTechLayer] getName]
                if {$lname eq "M3" && [$box xMin] >= $wx1 && [$box xMax] <= $wx2} {
                    odb::dbSBox_destroy $box
                    incr n
                }
            }
        }
    }
    puts "trial: removed $n M3 strap shapes and M2-M3 vias in the window"
}
if {$variant eq "nov1"} {
    # every via of the grid between the M1 and M2 rails removed (the whole die)
    set n 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach sw [$net getSWires] {
            foreach box [$sw getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] eq "M1"} { odb::dbSBox_destroy $box; incr n }
            }
        }
    }
    puts "trial: removed $n M1-M2 via arrays of the grid"
}
if {[info exists ::env(CPF_TRIAL_PAD)]} {
    # the window's cells legalised again with CPF_TRIAL_PAD sites of padding on each side
    set_placement_padding -global -left $::env(CPF_TRIAL_PAD) -right $::env(CPF_TRIAL_PAD)
    set t0 [clock seconds]
    detailed_placement
    puts "trial: legalised with padding $::env(CPF_TRIAL_PAD) in [expr {[clock seconds] - $t0}] s"
    check_placement
}
set top [expr {[info exists ::env(CPF_TRIAL_TOP)] ? $::env(CPF_TRIAL_TOP) : "M7"}]
set_routing_layers -signal M2-$top -clock M4-$top
puts "trial: signal layers M2-$top"
set adj [expr {[info exists ::env(CPF_TRIAL_ADJ)] ? $::env(CPF_TRIAL_ADJ) : "0.5 0.3 0.15"}]
lassign $adj a2 a3 a4
set_global_routing_layer_adjustment M2 $a2
set_global_routing_layer_adjustment M3 $a3
set_global_routing_layer_adjustment M4-$top $a4
puts "trial: layer adjustments M2 $a2 M3 $a3 M4-M7 $a4"
set_thread_count $threads
pin_access
global_route -congestion_iterations 50 -verbose
set_debug_level DRT report 1
set t0 [clock seconds]
if {$variant eq "twostep"} {
    # iteration 0 alone, then the router again in the same session on its result
    detailed_route -output_drc [file join $out route_drc0.rpt] -droute_end_iter 0 -verbose 1
    puts "trial: first step [expr {[clock seconds] - $t0}] s"
}
if {[info exists ::env(CPF_TRIAL_STEPS)]} {
    # CPF_TRIAL_STEPS: the router's iterations one at a time (its -single_step_dr mode), each given as
    # "size offset maze_end_iter drc_cost marker_cost fixed_shape_cost marker_decay ripup_mode follow_guide"
    # (ripup_mode 0 DRC, 1 ALL, 2 NEARDRC; sizes and offsets in global-route cells), separated by ';'.
    # The router's own first three iterations are "7 0 3 8 0 8 0.95 1 1", "7 -2 3 8 8 8 0.95 1 1" and
    # "7 -5 3 8 8 8 0.95 1 1".
    detailed_route -output_drc [file join $out route_drc.rpt] -single_step_dr -verbose 1
    set n 0
    foreach step [split $::env(CPF_TRIAL_STEPS) ";"] {
        set t1 [clock seconds]
        drt::detailed_route_step_drt {*}[string trim $step]
        puts "trial: step $n ($step): [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $t1}] s"
        incr n
    }
    drt::step_end
} else {
    detailed_route -output_drc [file join $out route_drc.rpt] -droute_end_iter $end_iter -verbose 1
}
puts "trial: detailed route [expr {[clock seconds] - $t0}] s"
write_db [file join $out route.odb]
