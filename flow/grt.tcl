# cpf global route, third part: electrical, setup and hold repair on global-route parasitics, of the database that
# flow/grt_route.tcl routed and flow/grt_balance.py balanced (grt_balanced.odb), written as grt.odb

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] grt_layers.tcl]

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

proc stamp {label} {
    puts "cpf grt: $label at [clock format [clock seconds] -format %H:%M:%S]"
}

proc report_grt_timing {label} {
    puts "cpf grt: timing $label"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    puts "setup violating endpoints: [sta::endpoint_violation_count max]"
    report_worst_slack -min -digits 1
    puts "hold violating endpoints: [sta::endpoint_violation_count min]"
}

# The SDC's port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is
# read, so it is read after the global-route parasitics (as flow/eco_load.tcl does for its parasitics): read before
# them, it picks the register on wireless timing.
define_corners ss ff
foreach lib [corner_libs SS] {
    read_liberty -corner ss $lib
}
foreach lib [corner_libs FF] {
    read_liberty -corner ff $lib
}
read_db [file join $flow_dir grt_balanced.odb]
set_dont_use $dont_use_cells
set_cpf_rc
cpf_grt_layers
set_thread_count 8
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
report_grt_timing "before the repairs"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > [file join $report_dir grt_before_repair_setup.rpt]

# Cells that the repairs leave as they were (same master, same place) are held in place while the legaliser makes
# room for the new and resized ones, so that their nets keep their global routes and their parasitics. On
# chain-8's global route, a legalisation that could move every cell after the repairs took setup from -15.1 ps
# to -103.6 ps.
proc placement_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The repairs run outside the global router's increment, since the setup repair stopped at its first move with
# GRT-0703 inside one (flow/eco.py). The router reroutes a net in the increment only where its pins differ between
# the opening and the end, so each net that the repairs made or changed, or whose cell they resized, gives up one
# pin before the increment opens and gets it back inside it, as in flow/eco.py; the legalisation inside the
# increment marks the nets of the cells that it moves.
proc route_changes {cells_before nets_before round} {
    global report_dir
    set block [ord::get_db_block]
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    set held {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
        set iterm ""
        foreach candidate [$net getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            set iterm [lindex [$net getITerms] 0]
        }
        if {$iterm eq ""} continue
        $iterm disconnect
        lappend held $iterm $net
    }
    global_route -start_incremental
    foreach {iterm net} $held {
        $iterm connect $net
    }
    puts "cpf grt: round $round: [dict size $changed] nets changed by the repairs, [expr {[llength $held] / 2}] given a pin back inside the increment"
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "cpf grt: round $round: [llength $locked] unchanged cells held in place for the legalisation"
    # padding as in flow/place.tcl
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file [file join $report_dir grt_congestion_repair_$round.rpt]
}

# repair on global-route parasitics, in two rounds: the second sees the routes of the first one's changes
foreach round {1 2} {
    set cells_before [placement_state]
    set nets_before [net_pins]
    stamp "repair round $round"
    repair_design -slew_margin 10 -cap_margin 10
    # The setup repair on these parasitics converges: it took -143.7 ps to -29.0 ps in 650 moves on the database
    # of grt-4 (trial grt-setup-1), where the placement parasitics had shown -63.9 ps. It is bounded in moves, and
    # hold is repaired after it.
    set moves [expr {$round == 1 ? 800 : 300}]
    if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $moves -max_utilization 85} message]} {
        puts "cpf grt: setup repair stopped: $message"
    }
    stamp "setup repair round $round"
    report_grt_timing "after the setup repair, round $round"
    repair_timing -hold -hold_margin 5 -max_utilization 85
    stamp "hold repair round $round"
    route_changes $cells_before $nets_before $round
    estimate_parasitics -global_routing
    stamp "incremental route round $round"
    report_grt_timing "after the legalisation and incremental route, round $round"
}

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

