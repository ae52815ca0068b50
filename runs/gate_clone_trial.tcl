# Trial gate-clone-1 (runs/clock_gates.rst), not part of the flow. It was sourced by a copy of flow/cts.tcl
# that read place.odb in a scratch folder, called clone_clock_gates 12 followed by detailed_placement ahead of
# the tree, and built the tree with clock_tree_synthesis -clk_nets on the clk and pclk port nets only.
# Clone each clock gate that drives more than max_sinks registers, one clone per group of nearby sinks,
# so that the tree under a gate is a single net and the gate's clock pin sits at the leaves' depth.
proc clone_clock_gates {max_sinks} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set small_nets {}
    set clones 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set gclk [$inst findITerm GCLK]
        set net [$gclk getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
                lappend sinks [list $iterm $x $y]
            }
        }
        set count [llength $sinks]
        if {$count <= $max_sinks} {
            lappend small_nets [$net getName]
            continue
        }
        set groups [expr {int(ceil(double($count) / $max_sinks))}]
        # column bands by x, then chunks by y in each band
        set bands [expr {max(1, int(round(sqrt($groups))))}]
        set by_x [lsort -real -index 1 $sinks]
        set per_band [expr {int(ceil(double($count) / $bands))}]
        set chunks {}
        for {set b 0} {$b < $bands} {incr b} {
            set band [lsort -real -index 2 [lrange $by_x [expr {$b * $per_band}] [expr {($b + 1) * $per_band - 1}]]]
            set band_groups [expr {int(ceil(double([llength $band]) / $max_sinks))}]
            if {$band_groups == 0} continue
            set size [expr {int(ceil(double([llength $band]) / $band_groups))}]
            for {set g 0} {$g < $band_groups} {incr g} {
                set chunk [lrange $band [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
                if {[llength $chunk]} { lappend chunks $chunk }
            }
        }
        set index 0
        foreach chunk $chunks {
            set sx 0; set sy 0
            foreach sink $chunk { set sx [expr {$sx + [lindex $sink 1]}]; set sy [expr {$sy + [lindex $sink 2]}] }
            set cx [expr {$sx / [llength $chunk]}]; set cy [expr {$sy / [llength $chunk]}]
            if {$index == 0} {
                set gate $inst
                set gate_net $net
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set gate_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
                $gate_net setSigType CLOCK
                [$gate findITerm GCLK] connect $gate_net
                foreach sink $chunk {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $gate_net
                }
                incr clones
            }
            if {[llength $chunk] > 6} {
                $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
            }
            $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
            $gate setPlacementStatus PLACED
            lappend small_nets [$gate_net getName]
            incr index
        }
    }
    puts "cpf cts: $gates clock gates, $clones clones added, groups of at most $max_sinks registers"
    return $small_nets
}
