# cpf ECO, detailed route of the repaired database (eco_placed.odb from flow/eco.py), extraction, reports and
# eco.odb. The router runs before the timing views are loaded, so that it has the machine's memory to itself.

source [file join [file dirname [info script]] settings.tcl]
read_db [file join $flow_dir eco_placed.odb]
set block [ord::get_db_block]
set report_dir [file join $flow_dir reports]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The router can stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch. The
# log names the pin; that net loses its wires too, and the router runs again, up to three times.
set_thread_count $droute_threads
set log_file [file join $flow_dir logs eco.log]
for {set attempt 1} {1} {incr attempt} {
    set log_start [file size $log_file]
    if {![catch {detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
                     -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1} message]} {
        break
    }
    if {$attempt >= 3} {
        error "cpf eco: detailed route failed $attempt times: $message"
    }
    set channel [open $log_file]
    seek $channel $log_start
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
        error "cpf eco: detailed route failed without a pin to mend: $message"
    }
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "cpf eco: no pin $pin_name in the database"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "cpf eco: attempt $attempt, $pin_name had no access point, net [$net getName] routed again"
    }
}
set_thread_count 8

# Antennas: the kit's technology LEF and cell LEFs carry no antenna rules and the kit has no diode cell, so there
# is nothing to repair; the check runs for the record.
check_antennas -report_file [file join $report_dir eco_antenna.rpt]

# timing views of both corners, the extracted parasitics, then the SDC
define_corners ss ff
foreach lib [corner_libs SS] {
    read_liberty -corner ss $lib
}
foreach lib [corner_libs FF] {
    read_liberty -corner ff $lib
}
set_cpf_rc
proc extract_cpf {name} {
    global platform_dir flow_dir
    set spef [file join $flow_dir $name.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
proc report_cpf_timing {label} {
    puts "cpf eco: $label"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    puts "setup violating endpoints: [sta::endpoint_violation_count max]"
    report_worst_slack -min -digits 1
    puts "hold violating endpoints: [sta::endpoint_violation_count min]"
}
extract_cpf eco
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
report_cpf_timing "after repair"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > [file join $report_dir eco_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $report_dir eco_hold.rpt]

write_db [file join $flow_dir eco.odb]
