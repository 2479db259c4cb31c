name,figure,value
homam_sqr,cell_area_um2,2.14121e+06
homam_sqr,core_area_um2,5.98662e+06
homam_sqr,die_area_um2,6.13862e+06
homam_sqr,excepted_endpoints,218
homam_sqr,exceptions,16
homam_sqr,hold_slack_ns,0.050128
homam_sqr,max_delays_ns,16.333
homam_sqr,period_ns,8.333
homam_sqr,setup_slack_ns,0.23532
homam_sqr,synth_cells,178233
homam_sqr,timed_endpoints,90063
homam_sqr,wire_length_um,7.36922e+06
