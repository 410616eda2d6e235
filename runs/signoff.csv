name,figure,value
eam_chip,bench_bist_cycles,10264
eam_chip,bench_samples_lost,0
eam_chip,bench_symbol_cycles,2698
eam_chip,cell_area_um2,1.56697e+06
eam_chip,core_area_um2,4.49495e+06
eam_chip,die_area_um2,8.32322e+06
eam_chip,excepted_endpoints,1580
eam_chip,exceptions,19
eam_chip,hold_slack_ns,0.076283
eam_chip,max_delays_ns,30.398
eam_chip,period_ns,8.398
eam_chip,power_mw,142.498
eam_chip,setup_slack_ns,0.046507
eam_chip,synth_cells,68647
eam_chip,timed_endpoints,130791
eam_chip,wire_length_um,3.7407e+06
