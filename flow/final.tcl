# cpf final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]
read_cpf_libs
# The final database comes from the ECO; CPF_FINAL_FROM names another stage for a first pass that stops short
# of it (see FINAL_FROM in flow/flow.mk).
set final_from eco
if {[info exists ::env(CPF_FINAL_FROM)]} {
    set final_from $::env(CPF_FINAL_FROM)
}
puts "cpf final: from $final_from.odb"
read_db [file join $flow_dir $final_from.odb]

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area
puts "cpf final: ports without a buffer: [llength [unbuffered_ports]] [lrange [unbuffered_ports] 0 9]"

write_db [file join $flow_dir final.odb]
write_def [file join $flow_dir final.def]
write_verilog [file join $flow_dir final.v]
