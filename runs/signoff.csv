name,figure,value
cpf,bench_peak_window_end_ns,1412
cpf,bench_peak_window_start_ns,161
cpf,bench_throughput_permille,874
cpf,cell_area_um2,24482.4
cpf,core_area_um2,48599.2
cpf,die_area_um2,50563.4
cpf,excepted_endpoints,360
cpf,exceptions,16
cpf,hold_slack_ns,-0.000152
cpf,max_delays_ns,10.833
cpf,period_ns,0.83334
cpf,power_mw,149.612
cpf,setup_slack_ns,-0.033041
cpf,synth_cells,134061
cpf,timed_endpoints,116024
cpf,wire_length_um,1.63847e+06
