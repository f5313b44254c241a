name,figure,value
torun_ntt,bench_cycles,23938
torun_ntt,bench_digit_bits,16
torun_ntt,bench_job64_cycles,23938
torun_ntt,cell_area_um2,8340.3
torun_ntt,core_area_um2,100419
torun_ntt,die_area_um2,103485
torun_ntt,excepted_endpoints,11
torun_ntt,exceptions,15
torun_ntt,hold_slack_ns,0.009239
torun_ntt,job64_cycles_over_bound,-5614
torun_ntt,max_delays_ns,1.741
torun_ntt,period_ns,0.741
torun_ntt,power_mw,189.787
torun_ntt,setup_slack_ns,0.033328
torun_ntt,synth_cells,41823
torun_ntt,timed_endpoints,49812
torun_ntt,wire_length_um,1.66883e+06
