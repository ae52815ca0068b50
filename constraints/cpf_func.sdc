# cpf functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 833.34 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_en is held low in functional operation, which selects D at every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tag RAM has only a typical view, so its delays get 10% either way in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# cluster ports
set cluster_inputs [get_ports {cl*_req_valid cl*_req_flit[*]}]
set cluster_outputs [get_ports {cl*_req_credit cl*_xfer_*}]
set_input_delay {*}$core_clock -max 458 $cluster_inputs
set_input_delay {*}$core_clock -min 0 $cluster_inputs
set_output_delay {*}$core_clock -max 458 $cluster_outputs
set_output_delay {*}$core_clock -min 0 $cluster_outputs

# coprocessor ports
set coprocessor_inputs [get_ports {cp*_req_credit cp*_rsp_valid cp*_rsp_flit[*]}]
set coprocessor_outputs [get_ports {cp*_req_valid cp*_req_flit[*] cp*_rsp_credit}]
set_input_delay {*}$core_clock -max 333 $coprocessor_inputs
set_input_delay {*}$core_clock -min 0 $coprocessor_inputs
set_output_delay {*}$core_clock -max 333 $coprocessor_outputs
set_output_delay {*}$core_clock -min 0 $coprocessor_outputs

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan ports, half a period of their chain's clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 417 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 417 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# resets
# The reset budgets count from the clock's edge at its source, not from the mean arrival: the bounds below
# ignore clock latency at the capturing register, so an input delay that carried the tree's mean arrival
# would charge that latency to the path once (66.6 ps of false miss at SS in run signoff-1).
set_input_delay -clock clk -max 417 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 5000 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# Both resets are asynchronous and reach only the first stage of their synchronizers, so each is bounded to one
# period of its own clock, input delay included, and hold is left to the synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn also feeds the handshake reset synchronizer on clk, which the same pclk-period bound covers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# The APB handshake passes request and acknowledge through two-flop synchronizers and holds address, data and
# read data stable until the far side has seen them, so each crossing only needs its delay kept within one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the asynchronous crossing has no meaning, since the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
