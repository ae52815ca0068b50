# cpf power grid: rails, straps, the M8/M9 mesh under the bumps, and the tag RAM grids

source [file join [file dirname [info script]] settings.tcl]
load_cpf_stage floorplan
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.558 -pitch 10.8 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -snap_to_grid

# M7 straps
# One pair in each period of the reserved band pattern, in the middle of the free tracks, so no strap or via
# touches a reserved band.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_first [expr {[lindex $m7_tracks 0] / double($dbu)}]
set m7_period [expr {$m7_band_period * $m7_pitch}]
set m7_free_middle [expr {$m7_first + ($m7_band_first + $m7_band_tracks + ($m7_band_period - $m7_band_tracks) / 2.0) * $m7_pitch}]
set m7_width 0.544
set m7_spacing 0.48
set m7_offset [expr {$m7_free_middle - $m7_spacing / 2.0 - $m7_width - $core_left}]
while {$m7_offset - $m7_period > 0} {
    set m7_offset [expr {$m7_offset - $m7_period}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_period -offset $m7_offset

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

# vias
add_pdn_connect -grid core -layers {M1 M2}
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
# Each RAM's supply pins are M4 bars across its width, which a fine M5 grid over the RAM picks up.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $ram_master -orient R0 -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5 -snap_to_grid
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

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db [file join $flow_dir pdn.odb]
