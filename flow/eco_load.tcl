# cpf timing repair, first part (sourced by flow/eco.py, which sets cpf_source and cpf_parasitics): the
# database, its parasitics and the SDC

source [file join [file dirname [info script]] settings.tcl]

# The SDC's port budgets count from the register nearest the tree's mean arrival, which the SDC picks when it is
# read. Read before the parasitics, it picked a register that is early once the wires count (397 against a mean
# of 454 ps at SS, run grt-1), which made every late port register look short of hold. Here the SDC is read after
# the parasitics.
define_corners ss ff
foreach lib [corner_libs SS] {
    read_liberty -corner ss $lib
}
foreach lib [corner_libs FF] {
    read_liberty -corner ff $lib
}
read_db [file join $flow_dir $::cpf_source.odb]
set_dont_use $dont_use_cells
set_cpf_rc

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# extracted parasitics for both corners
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

if {$::cpf_parasitics eq "extracted"} {
    extract_cpf $::cpf_source
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
report_cpf_timing "before repair"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > [file join $report_dir ${::cpf_source}_before_repair_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $report_dir ${::cpf_source}_before_repair_hold.rpt]
