name,figure,value
homam_sqr,cell_area_um2,2.24015e+06
homam_sqr,core_area_um2,5.98662e+06
homam_sqr,die_area_um2,6.13862e+06
homam_sqr,excepted_endpoints,214
homam_sqr,exceptions,16
homam_sqr,hold_slack_ns,0.03184
homam_sqr,max_delays_ns,16.333
homam_sqr,period_ns,8.333
homam_sqr,setup_slack_ns,0.037124
homam_sqr,synth_cells,178233
homam_sqr,timed_endpoints,89901
homam_sqr,wire_length_um,7.56005e+06
