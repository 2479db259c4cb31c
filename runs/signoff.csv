name,figure,value
homam_sqr,bench_retire_cycles,54
homam_sqr,bench_round_cycles,36
homam_sqr,cell_area_um2,2.21594e+06
homam_sqr,core_area_um2,5.98662e+06
homam_sqr,die_area_um2,6.13862e+06
homam_sqr,excepted_endpoints,214
homam_sqr,exceptions,16
homam_sqr,hold_slack_ns,0.048854
homam_sqr,max_delays_ns,16.333
homam_sqr,period_ns,8.333
homam_sqr,power_mw,73.554
homam_sqr,setup_slack_ns,0.064872
homam_sqr,synth_cells,188641
homam_sqr,timed_endpoints,91577
homam_sqr,wire_length_um,7.75779e+06
