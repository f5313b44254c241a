name,figure,value
torun_ntt,bench_cycles,23938
torun_ntt,bench_digit_bits,16
torun_ntt,bench_job64_cycles,23938
torun_ntt,cell_area_um2,10156.4
torun_ntt,core_area_um2,100419
torun_ntt,die_area_um2,103485
torun_ntt,excepted_endpoints,11
torun_ntt,exceptions,15
torun_ntt,hold_slack_ns,0.011525
torun_ntt,job64_cycles_over_bound,-5614
torun_ntt,job64_energy_nj,1991.67
torun_ntt,job64_ns,15966.6
torun_ntt,max_delays_ns,1.667
torun_ntt,period_ns,0.667
torun_ntt,power_mw,124.74
torun_ntt,setup_slack_ns,0.019968
torun_ntt,synth_cells,57277
torun_ntt,timed_endpoints,51408
torun_ntt,wire_length_um,1.80029e+06
torun_ntt-tag,bench_cycles,23938
torun_ntt-tag,bench_digit_bits,16
torun_ntt-tag,bench_job64_cycles,23938
torun_ntt-tag,cell_area_um2,8482.69
torun_ntt-tag,core_area_um2,100419
torun_ntt-tag,die_area_um2,103485
torun_ntt-tag,excepted_endpoints,11
torun_ntt-tag,exceptions,15
torun_ntt-tag,hold_slack_ns,0.008187
torun_ntt-tag,job64_cycles_over_bound,-5614
torun_ntt-tag,max_delays_ns,1.741
torun_ntt-tag,period_ns,0.741
torun_ntt-tag,power_mw,190.34
torun_ntt-tag,setup_slack_ns,0.014135
torun_ntt-tag,synth_cells,42726
torun_ntt-tag,timed_endpoints,50056
torun_ntt-tag,wire_length_um,1.68791e+06
