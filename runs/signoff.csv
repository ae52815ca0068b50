name,figure,value
cpf,bench_peak_window_end_ns,1412
cpf,bench_peak_window_start_ns,161
cpf,bench_throughput_permille,874
cpf,cell_area_um2,27345.1
cpf,core_area_um2,48599.2
cpf,die_area_um2,50563.4
cpf,excepted_endpoints,372
cpf,exceptions,16
cpf,hold_slack_ns,-0.048626
cpf,max_delays_ns,10.833
cpf,period_ns,0.83334
cpf,power_mw,147.126
cpf,setup_slack_ns,-0.195943
cpf,synth_cells,133643
cpf,timed_endpoints,116280
cpf,wire_length_um,1.6244e+06
