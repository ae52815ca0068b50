# cpf power grid: rails, straps, the M8/M9 mesh under the bumps, and the tag RAM grids

source [file join [file dirname [info script]] settings.tcl]
load_cpf_stage floorplan
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.558 -pitch 10.8 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -snap_to_grid

# M7 straps
# Two pairs in each period of the reserved band pattern, one at each side of the free tracks and two tracks
# clear of the bands, so no strap or via touches a band. Straps of one supply are then at most 6.4 um apart,
# and every tag RAM (8.36 um wide) has a strap of each supply across it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_first [expr {[lindex $m7_tracks 0] / double($dbu)}]
set m7_period [expr {$m7_band_period * $m7_pitch}]
set m7_clearance 2
set m7_width 0.544
set m7_spacing 0.48
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_free_low [expr {$m7_first + ($m7_band_first + $m7_band_tracks - 0.5 + $m7_clearance) * $m7_pitch}]
set m7_free_high [expr {$m7_first + ($m7_band_first + $m7_band_period - 0.5 - $m7_clearance) * $m7_pitch}]
# pdngen's offset places the first strap's centre.
foreach m7_start [list $m7_free_low [expr {$m7_free_high - $m7_pair}]] {
    set m7_offset [expr {$m7_start + $m7_width / 2.0 - $core_left}]
    while {$m7_offset - $m7_period > 0} {
        set m7_offset [expr {$m7_offset - $m7_period}]
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_period -offset $m7_offset
}

# M8 and M9 mesh
# M8 runs under every pad, at its widest (2 um) with the 1 um spacing that wide lines need. M9 straps fill the
# 34 um channels between the 16 um pad columns only, because a strap through a column would cross pads of
# both supplies. M9 may be at most 2 um wide (M9.W.5; one 14 um strap a supply broke it in run signoff-1), so
# each supply has five 2 um straps 1 um apart in each channel, 2.5 um from the pads.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
set bump_pitch 50.0
set bump_pad 16.0
set channel_start [expr {25.0 + $bump_pad / 2.0}]
# pdngen's offset places the first strap's centre; the ten straps span 29 um, centred in the channel.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $bump_pitch \
    -nets {VDD VDD VDD VDD VDD VSS VSS VSS VSS VSS} -offset [expr {$channel_start + 3.5 - $core_left}]
# The strips west of the first pad column and east of the last channel have no pads in them, so they get
# straps over their full height too.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $bump_pitch -number_of_straps 1 \
    -nets {VDD VSS VDD VSS} -offset [expr {4.0 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $bump_pitch -number_of_straps 1 \
    -nets {VDD VSS} -offset [expr {4 * $bump_pitch + $channel_start + 33.5 - $core_left}]

# vias
# The M1 and M2 rails overlap along each row, where pdngen's own array puts a V1 cut every 36 nm: 5.0 million
# cuts, which the detailed router loads as fixed shapes into every worker. On a window of the die (trial nov1,
# runs/route-windows-2.rst) the router without them left the same 2,475 violations after its first iteration,
# with a peak 28% lower (3.9 GB against 5.4) and 12% less CPU time. One cut every 0.54 um, twice the strap
# spacing of the rows, still ties the two rails together every 20 cell sites.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
# M3 straps tie the rails together from below. pdngen finds no M3 to M5 via stack on them (PDN-0179), so the
# rails reach M5 directly.
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays space their cuts 34 nm apart, under the 45 nm that the rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 arrays break the layout rules, so the cuts are spread to 0.114 um.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tag RAMs
# Each RAM's supply pins are M4 bars across its width, and its 12 mA come up through the M5 straps over it.
# At 0.216 um on a 1.08 um pitch they cross each bar twice as often as at 2.16 um, with V4 cuts as wide as
# the strap.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $ram_master -orient R0 -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
add_pdn_stripe -grid ram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3 -snap_to_grid
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

# bump pads
# The pads are the supplies' only pins, so each is tied to the M8 straps under it. pdngen builds macro grids
# for blocks alone (PDN-1041), so the bump cells count as blocks while it runs.
set bump_masters {}
foreach name {cpf_bump_vdd cpf_bump_vss} {
    lappend bump_masters [[ord::get_db] findMaster $name]
}
foreach master $bump_masters {
    $master setType BLOCK
}
define_pdn_grid -name bumps -voltage_domains CORE -macro -cells {cpf_bump_vdd cpf_bump_vss} -grid_over_boundary
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114

pdngen

foreach master $bump_masters {
    $master setType COVER_BUMP
}

# RAM edge straps
# Rows stop ram_halo short of each RAM, so the rail stubs beside it reach the core M5 straps at one end only,
# up to a strap pitch away, and a clock buffer at the cut end sees the whole stub. A VSS and a VDD M5 strap
# over the last sites of the rails on each side feed the stubs at that end. pdngen can't place straps outside
# a macro grid's own area, so these are drawn here and joined by a second pass over the existing wiring.
set edge_width 0.12
set edge_inset 0.16
set edge_spacing 0.072
set edge_reach 1.08
proc snap_m5 {x} {
    return [expr {round($x / 0.024) * 0.024}]
}
# Where a core M5 pair already runs over the rail ends, the edge strap would short to it, and the stubs are fed
# anyway, so the strap is left out.
proc m5_blocked {strap net_name} {
    global block dbu
    set margin [expr {round(0.05 * $dbu)}]
    lassign $strap x_low y_low x_high y_high
    foreach other {VDD VSS} {
        if {$other eq $net_name} {
            continue
        }
        foreach wire [[$block findNet $other] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                if {[$box xMin] < $x_high + $margin && [$box xMax] > $x_low - $margin
                    && [$box yMin] < $y_high + $margin && [$box yMax] > $y_low - $margin} {
                    return 1
                }
            }
        }
    }
    return 0
}
# one special wire a supply holds the straps drawn here and the pad fingers below
set added_wires [dict create]
foreach net_name {VDD VSS} {
    dict set added_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set m5_layer [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} {
        continue
    }
    set box [$inst getBBox]
    # The straps stay inside the core, since the cluster pins sit on M5 between the core and the north edge
    # (run signoff-3: straps to the die edge touched six of them, which LVS read as shorts to VDD and VSS).
    set bottom [expr {max([$box yMin] / double($dbu) - $ram_halo - $edge_reach, $core_bottom)}]
    set top [expr {min([$box yMax] / double($dbu) + $ram_halo + $edge_reach, $core_top)}]
    set left_end [expr {[$box xMin] / double($dbu) - $ram_halo}]
    set right_end [expr {[$box xMax] / double($dbu) + $ram_halo}]
    set outer_offset $edge_inset
    set inner_offset [expr {$edge_inset + $edge_width + $edge_spacing}]
    foreach {net_name offset} [list VSS $outer_offset VDD $inner_offset] {
        set left [snap_m5 [expr {$left_end - $offset - $edge_width}]]
        set right [snap_m5 [expr {$right_end + $offset}]]
        foreach x [list $left $right] {
            set strap [list [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}] \
                [expr {round(($x + $edge_width) * $dbu)}] [expr {round($top * $dbu)}]]
            if {[m5_blocked $strap $net_name]} {
                continue
            }
            odb::dbSBox_create [dict get $added_wires $net_name] $m5_layer {*}$strap STRIPE
        }
    }
}

# pad fingers
# Each pad's five M9 rails carry on along its column toward the next pad, which is of the other supply, and
# stop 0.5 um short of the middle of the 34 um gap, so the fingers of the two pads are 1 um apart.
set rail_offsets {}
foreach pin [[[ord::get_db] findMaster cpf_bump_vdd] getMTerms] {
    foreach shape [$pin getMPins] {
        foreach rail [$shape getGeometry] {
            if {[$rail getDY] == round($bump_pad * $dbu)} {
                lappend rail_offsets [expr {[$rail xMin] / double($dbu)}]
                set rail_width [expr {[$rail getDX] / double($dbu)}]
            }
        }
    }
}
set finger_reach [expr {($bump_pitch - $bump_pad) / 2.0 - 0.5}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set m9_layer [[ord::get_db_tech] findLayer M9]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni {cpf_bump_vdd cpf_bump_vss}} {
        continue
    }
    set wire [dict get $added_wires [expr {$master_name eq "cpf_bump_vdd" ? "VDD" : "VSS"}]]
    set box [$inst getBBox]
    set pad_left [expr {[$box xMin] / double($dbu)}]
    set pad_bottom [expr {[$box yMin] / double($dbu)}]
    set pad_top [expr {[$box yMax] / double($dbu)}]
    set spans {}
    set low [expr {max($pad_bottom - $finger_reach, $core_bottom)}]
    if {$pad_bottom - $low >= 2.0} {
        lappend spans [list $low $pad_bottom]
    }
    set high [expr {min($pad_top + $finger_reach, $die_top)}]
    if {$high - $pad_top >= 2.0} {
        lappend spans [list $pad_top $high]
    }
    foreach span $spans {
        foreach offset $rail_offsets {
            set x [expr {$pad_left + $offset}]
            odb::dbSBox_create $wire $m9_layer [expr {round($x * $dbu)}] [expr {round([lindex $span 0] * $dbu)}] \
                [expr {round(($x + $rail_width) * $dbu)}] [expr {round([lindex $span 1] * $dbu)}] STRIPE
        }
    }
}

# second pass
pdngen -reset
define_pdn_grid -name added -existing
add_pdn_connect -grid added -layers {M2 M5}
add_pdn_connect -grid added -layers {M5 M6}
add_pdn_connect -grid added -layers {M8 M9} -cut_pitch 0.114
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db [file join $flow_dir pdn.odb]
