# cpf clock tree: the gates' tree, with the ungated registers and the tag RAMs hung on its gate nets

source [file join [file dirname [info script]] settings.tcl]
load_cpf_corners place

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tag RAM clock pins
# The tree builder gives macros a tree of their own, which clocked them well before the flops around them. While
# the tree is built the RAM master counts as a core cell, so its rclk and wclk pins are clustered and balanced
# with the register sinks near them.
set ram_lib_master [[ord::get_db] findMaster $ram_master]
$ram_lib_master setType CORE

# tree
# Buffers are LVT, the flops' flavour. The wire estimate uses M5 (set_cpf_rc), where the tree is routed.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable

$ram_lib_master setType BLOCK

# Each RAM's two clock pins load 50 fF, a hundred flops' worth, so they get a buffer of their own beside the pins.
# It hangs on the net that feeds their leaf buffer, which keeps the RAM at the same depth as the flops.
set ram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set pins {}
    foreach pin_name {rclk wclk} {
        lappend pins "[$inst getName]/$pin_name"
    }
    set leaf_net [[$inst findITerm rclk] getNet]
    set write_clock [$inst findITerm wclk]
    $write_clock disconnect
    $write_clock connect $leaf_net
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "cpf cts: [$inst getName] is not on a tree buffer's leaf"
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]]
    set buffer_name ram_clock_buffer_$ram_count
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$leaf_net getName] -load_pins $pins -location $location \
        -buffer_name $buffer_name -net_name ram_clock_$ram_count
    # insert_buffer may add a suffix to the names, so the buffer is found as the new net's driver.
    set ram_net [[$inst findITerm rclk] getNet]
    set ram_buffer ""
    foreach iterm [$ram_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set ram_buffer [$iterm getInst]
        }
    }
    if {$ram_buffer eq ""} {
        error "cpf cts: no buffer drives [$inst getName]/rclk after insert_buffer"
    }
    set buffer_input [$ram_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $parent_net
    puts "cpf cts: [$inst getName] clocked by [$ram_buffer getName] from [$parent_net getName]"
    incr ram_count
}

# ungated registers and RAMs onto the gates' tree
# The tree builder puts the ungated clk registers on a tree of their own (clk_regs), which parts from the gates'
# tree at the clock port, so a path between an ungated and a gated register gets no common path for the OCV
# derate to give back (run repair-5). Each ungated register is moved to the clock net of the clock gate nearest
# to it, behind a driver for its group and a chain of BUFx2 cells that stands for the gate and its branch. The
# RAM clock buffers move the same way, and the emptied register tree is removed.
set register_roots {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_*_clk [$inst getName]]} {
        lappend register_roots $inst
    }
}
if {[llength $register_roots] != 1} {
    error "cpf cts: expected one register tree root on clk, found [llength $register_roots]"
}
set register_root [lindex $register_roots 0]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Walk the clock from its port: gates on the gates' tree, gated register pins, and the register tree.
set gate_nets [dict create]
set gated_pins {}
set free_pins {}
set ram_buffers {}
set register_tree_buffers {}
set pending [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net gated on_register_tree
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} continue
        if {[string match ICG* $master_name]} {
            if {!$gated && !$on_register_tree} {
                dict lappend gate_nets [$net getName] $inst
            }
            lappend pending [list [[$inst findITerm GCLK] getNet] 1 $on_register_tree]
        } elseif {[string match ram_clock_buffer* [$inst getName]]} {
            lappend ram_buffers $inst
        } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
            set below_root [expr {$on_register_tree || $inst eq $register_root}]
            if {$below_root} {
                lappend register_tree_buffers [$inst getName]
            }
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend pending [list $next $gated $below_root]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            if {$gated} {
                lappend gated_pins "[$inst getName]/CLK"
            } elseif {$on_register_tree} {
                lappend free_pins $iterm
            }
        }
    }
}

# the delay buffers between the port and the register tree root
set net [[$register_root findITerm A] getNet]
while {[input_count $net] == 1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend register_tree_buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
}
puts "cpf cts: clk has [dict size $gate_nets] gate nets, [llength $gated_pins] gated and [llength $free_pins]\
    ungated registers, [llength $ram_buffers] RAM buffers, [llength $register_tree_buffers] register tree buffers"
if {[dict size $gate_nets] == 0 || [llength $free_pins] == 0 || [llength $ram_buffers] != $ram_count} {
    error "cpf cts: the clock does not have the expected register tree"
}

# Every clock pin's late arrival, read in one pass, since get_pins on each escaped name searches the whole
# design. The timer and the database escape the bus brackets differently, so names are compared without escapes.
proc clock_arrivals {} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach pin [get_pins {*/CLK */rclk}] {
        dict set arrivals [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc mean_arrival {arrivals pin_names} {
    set total 0.0
    foreach pin_name $pin_names {
        set total [expr {$total + [dict get $arrivals [string map {\\ ""} $pin_name]]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# target latency, the gated registers' mean
set register_target [mean_arrival [clock_arrivals] $gated_pins]

# nearest gate of each register and RAM buffer
set gate_points {}
dict for {net_name gates} $gate_nets {
    foreach gate $gates {
        lassign [$gate getLocation] x y
        lappend gate_points [list $x $y $net_name]
    }
}
proc nearest_gate_net {inst} {
    global gate_points
    lassign [$inst getLocation] x y
    set best_distance inf
    foreach point $gate_points {
        lassign $point gate_x gate_y net_name
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net_name
        }
    }
    return $best_net
}
set gate_groups [dict create]
foreach iterm $free_pins {
    dict lappend gate_groups [nearest_gate_net [$iterm getInst]] $iterm
}

# A gate net with many registers around it gets several groups of at most 16, cut along the longer side of their
# box. One BUFx16f could not hold the clock slew under 52 ps at SS on 70 registers.
set group_limit 16
set register_groups {}
dict for {net_name iterms} $gate_groups {
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set parts [expr {([llength $points] + $group_limit - 1) / $group_limit}]
    set size [expr {([llength $points] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
        set part [lrange $points $first [expr {$first + $size - 1}]]
        lappend register_groups $net_name [lmap point $part {lindex $point 2}]
    }
}

# A driver for each register group, sized by its load, on its gate's net. These cells are made in odb, since
# insert_buffer refuses to run on nets whose parasitics went stale when the register pins were moved (EST-0104).
set groups {}
set delay_count 0
foreach {net_name iterms} $register_groups {
    set pin_names {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lappend pin_names "[[$iterm getInst] getName]/CLK"
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    set driver_cell [expr {$count <= 4 ? "BUFx2" : $count <= 10 ? "BUFx4" : "BUFx8"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster ${driver_cell}_ASAP7_75t_L] \
        register_clock_driver_$delay_count]
    set group_net [odb::dbNet_create $block register_clock_$delay_count]
    $group_net setSigType CLOCK
    [$driver findITerm A] connect [$block findNet $net_name]
    [$driver findITerm Y] connect $group_net
    $driver setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $driver setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $group_net
    }
    lappend groups [list [$driver getName] $pin_names]
    incr delay_count
}

# Each RAM buffer is a group of its own, measured at its RAM's read clock.
foreach ram_buffer $ram_buffers {
    set input [$ram_buffer findITerm A]
    set net_name [nearest_gate_net $ram_buffer]
    $input disconnect
    $input connect [$block findNet $net_name]
    set ram_pin ""
    foreach iterm [[output_net $ram_buffer] getITerms] {
        if {[[$iterm getMTerm] getName] eq "rclk"} {
            set ram_pin "[[$iterm getInst] getName]/rclk"
        }
    }
    lappend groups [list [$ram_buffer getName] [list $ram_pin]]
}

# emptied register tree buffers, from the leaves up
# The buffers go by odb, one at a time, since remove_buffers with an empty or unmatched list strips every buffer.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $register_tree_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [output_net $inst]
        if {$net ne "NULL" && [input_count $net] > 0} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "cpf cts: [expr {[llength $register_groups] / 2}] register groups on [dict size $gate_groups] gate nets and\
    $ram_count RAM buffers on the gates' tree,\
    $removed of [llength $register_tree_buffers] register tree buffers removed"

# chains up to the target
# Each BUFx2 goes ahead of the group's driver and adds about 18 ps at SS. Three rounds bring every group to
# within 8 ps below the target.
set delay_cell BUFx2_ASAP7_75t_L
set stage_delay 18.0
for {set round 0} {$round < 3} {incr round} {
    set arrivals [clock_arrivals]
    set early 0
    set worst_need 0.0
    foreach group $groups {
        lassign $group driver_name pin_names
        set need [expr {$register_target - [mean_arrival $arrivals $pin_names]}]
        set worst_need [expr {max($worst_need, $need)}]
        if {$need <= 8.0} continue
        incr early
        set driver [$block findInst $driver_name]
        lassign [$driver getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set stage 0} {$stage < max(1, round($need / $stage_delay))} {incr stage} {
            insert_buffer -buffer_cell $delay_cell -net [[[$driver findITerm A] getNet] getName] \
                -load_pins [list "$driver_name/A"] -location $location \
                -buffer_name register_clock_delay_$delay_count -net_name register_clock_delay_$delay_count
            incr delay_count
        }
    }
    puts "cpf cts: round $round, target [format %.1f $register_target] ps, $early groups early by up to\
        [format %.1f $worst_need] ps"
    if {$early == 0} break
}
set arrivals [clock_arrivals]
set late 0.0
foreach group $groups {
    lassign $group driver_name pin_names
    set late [expr {max($late, [mean_arrival $arrivals $pin_names] - $register_target)}]
}
puts "cpf cts: $delay_count cells ahead of the ungated registers and RAMs, latest group [format %+.1f $late] ps\
    from the target"

# clock reports before repair
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement
repair_clock_nets

# scan_en was constant until now, so its net gets its buffer tree here.
repair_design -slew_margin 10 -cap_margin 10
# padding as in flow/place.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew > [file join $report_dir cts_skew.rpt]
report_clock_latency > [file join $report_dir cts_latency.rpt]

# scan shift paths
# The SI pins get no delay cell. The chains follow the clock gates (scripts/scan_stitch.tcl), so most shift paths
# launch and capture on one gate's subtree and meet hold. In run scan-hold-1, 231 shift paths missed hold at FF
# after this stage, and the hold repair of the repair stage (scan_en free) mended them with 426 buffers, where a
# hold cell ahead of every SI pin had taken 27,779 cells and 2,835 um2. The other hold misses come from the
# tree's skew, most of them at the input port registers, and wait for the same repair.

optimize_mirroring
check_placement -verbose

write_db [file join $flow_dir cts.odb]

# timing after the tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 1
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > [file join $report_dir cts_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $report_dir cts_hold.rpt]

