# cpf stage settings, read at the start of every OpenROAD stage

set project_root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [file join $project_root build flow]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set synth_netlist [file join $flow_dir orfs results asap7 cpf base 1_2_yosys.v]
set func_sdc [file join $project_root constraints cpf_func.sdc]

# technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeregfile_128x64.lef]

# LVT and SLVT views of one corner (SS, TT or FF), with the typical-only RAM view
proc corner_libs {corner} {
    global platform_dir
    set libs {}
    foreach vt {L SL} {
        foreach group [list AO_%_${corner}_nldm_211120.lib.gz INVBUF_%_${corner}_nldm_220122.lib.gz \
                           OA_%_${corner}_nldm_211120.lib.gz SIMPLE_%_${corner}_nldm_211120.lib.gz \
                           SEQ_%_${corner}_nldm_220123.lib] {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT] $group]
        }
    }
    lappend libs $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    return $libs
}
set slow_libs [corner_libs SS]

# cells the repair steps may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# floorplan targets, checked again by scripts/check_floorplan.py
set start_utilization 0.46
set outline_width 275.40
set outline_height 183.60
set core_margin 2.16
set ram_master fakeregfile_128x64
set ram_halo 2.0
set ram_pin_room 12.0
set m7_band_period 192
set m7_band_tracks 64
set m7_band_first 0
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7

# wire parasitics for estimates before routing
proc set_cpf_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
    # Clock nets run on M5 and above, so they are estimated with its resistance, not the platform's 51 ohm/um.
    set_wire_rc -clock -layer M5
}

proc read_cpf_libs {{libs {}}} {
    global slow_libs
    if {$libs eq ""} {
        set libs $slow_libs
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

proc load_cpf_stage {stage {libs {}}} {
    global flow_dir func_sdc dont_use_cells
    read_cpf_libs $libs
    read_db [file join $flow_dir $stage.odb]
    read_sdc $func_sdc
    set_dont_use $dont_use_cells
    set_cpf_rc
}

# Stages after the clock tree time setup at SS and hold at SS and FF in one session, with propagated clocks.
# The SDC is read after ::clock_tree_built is set, so the port budgets count from the built tree's mean arrival.
proc load_cpf_corners {stage} {
    global flow_dir func_sdc dont_use_cells
    define_corners ss ff
    foreach lib [corner_libs SS] {
        read_liberty -corner ss $lib
    }
    foreach lib [corner_libs FF] {
        read_liberty -corner ff $lib
    }
    read_db [file join $flow_dir $stage.odb]
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_sdc $func_sdc
    free_scan_enable
    set_dont_use $dont_use_cells
    set_cpf_rc
}

# scan_en is left free after placement, so the shift paths from each flop to the next one's SI get hold repair
# too, and its net gets buffered. Sign-off's modes hold it constant by case analysis in both modes, so its own
# paths are never timed there, and the flow does not time them either.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Ports whose net does not meet a single buffer: an input whose net has other loads or a non-buffer load, an
# output whose driver is not a buffer. Clock and supply ports are left out, since the clock tree's root buffer
# and the bumps serve them, and so are inputs that nothing reads.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {clk pclk}} continue
        set iterms [$net getITerms]
        # an input that nothing reads needs no buffer
        if {[llength $iterms] == 0} continue
        set buffered [expr {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1}]
        if {$buffered} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            set buffered [expr {[string match BUF* [$master getName]]}]
        }
        if {!$buffered} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

set_thread_count 8
# Pin access, the global route and the detailed route run on 14 threads. The detailed router holds the results
# of a quarter of its workers at a time, so its memory hardly follows the thread count: 47.8 GB at 14 threads
# (run route-8), 43.3 to 47.7 GB at 8 (route-11, route-12) on this design, where the machine has 47 GB. The
# ECO's router runs on 8. Results depend on the thread count, which is fixed here.
set route_threads 14
set droute_threads 8
# the kit's SIMPLE libraries carry timing groups on output pins
suppress_message STA 1212
