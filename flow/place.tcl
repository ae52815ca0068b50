# cpf placement: port buffers, repair and legalization after global placement

source [file join [file dirname [info script]] settings.tcl]
load_cpf_stage gpl

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# port buffers
# Sign-off asks for a buffer on every digital port; without this step 24 inputs met logic directly (run
# signoff-1). They go in once the chains are stitched, since stitching rewires the scan ports. buffer_ports
# passes over inputs held by case analysis (scan_en).
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
# insert_buffer crashed here (SIGSEGV in makeNewInstName), so the rest get their buffer by odb. An input keeps
# its net, which then drives only the buffer, and the buffer's new net takes every other pin. An output gets a
# net of its own from the buffer, whose input joins the old net: in run place-7 some outputs shared one tied net,
# and a buffer ahead of the shared net left each of them still sharing.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port [unbuffered_ports] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set name [string map {[ _ ] _} $port]
    set buffered_net [odb::dbNet_create $block port_buffer_net_$name]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffered_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered_net
    } else {
        $bterm disconnect
        $bterm connect $buffered_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    puts "cpf place: port buffer for $port by odb"
}
set unbuffered [unbuffered_ports]
if {[llength $unbuffered] > 0} {
    error "cpf place: ports without a buffer: [lrange $unbuffered 0 9]"
}

# ties near their loads
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# electrical and setup repair at the slow corner
# The setup repair stops after the worst 30% of the failing endpoints. Going on to all of them took 11 minutes
# more and left the worst slack where it was.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 30 -max_utilization 70

# legalization
# The legaliser keeps a site free on each side of every cell, as global placement did (-pad_left 1 -pad_right 1),
# so that neighbouring cells' M1 pins are not packed together for the router's first pass. On a window of the die
# (trial pad1, runs/route-windows-2.rst) this left 2,086 violations after the router's first iteration against
# 2,475, and 19% fewer at 60% of its second. The later stages legalise with the same padding.
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "placed cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > [file join $report_dir place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir place_electrical.rpt]

puts "cpf place: ports without a buffer: [llength [unbuffered_ports]]"
write_db [file join $flow_dir place.odb]
