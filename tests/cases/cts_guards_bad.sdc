# small designs that the clock-tree stage must refuse

create_clock -name clk -period 833.34 [get_ports clk]
# pclk is a port of the RAM case on the APB clock alone
if {[llength [get_ports -quiet pclk]] > 0} {
    create_clock -name pclk -period 10000 [get_ports pclk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_case_analysis 0 [get_ports scan_en]
