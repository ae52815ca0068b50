# one of the small designs in cts_guards_bad.v, placed, for the clock-tree stage to refuse
source [file join [file dirname [info script]] .. .. flow settings.tcl]
# The settings ask for the stages' 8 threads, which a few cells do not need.
set_thread_count 2

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [lsearch -all -inline -regexp $slow_libs {SIMPLE_LVT|SEQ_LVT|fakeregfile}] {
    read_liberty $lib
}
read_verilog [file join [file dirname [info script]] cts_guards_bad.v]
link_design $::env(CPF_CASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

initialize_floorplan -site asap7sc7p5t -die_area {0 0 54.0 43.2} -core_area {2.16 2.16 51.84 41.04}
source $platform_dir/openRoad/make_tracks.tcl

# RAM at the core's lower left, with rows cut around it as in the floorplan stage
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        $inst setOrient R0
        $inst setOrigin [expr {round(4.32 * $dbu)}] [expr {round(4.32 * $dbu)}]
        $inst setPlacementStatus FIRM
    }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $ram_halo -halo_width_y $ram_halo

place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
check_placement

write_db $::env(CPF_CASE_DB)
