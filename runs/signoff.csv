name,figure,value
homam_sqr,excepted_endpoints,212
homam_sqr,exceptions,16
homam_sqr,hold_slack_ns,0.03184
homam_sqr,max_delays_ns,16.333
homam_sqr,period_ns,8.333
homam_sqr,setup_slack_ns,0.037124
homam_sqr,synth_cells,178233
homam_sqr,timed_endpoints,88996
