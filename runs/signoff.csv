name,figure,value
rcs2_combiner,bench_couple_gaps,0
rcs2_combiner,bench_launch_latency_max,12
rcs2_combiner,bench_lost_symbols,0
rcs2_combiner,cell_area_um2,590715
rcs2_combiner,core_area_um2,5.65019e+06
rcs2_combiner,die_area_um2,5.75532e+06
rcs2_combiner,excepted_endpoints,6404
rcs2_combiner,exceptions,16
rcs2_combiner,hold_slack_ns,0.000812
rcs2_combiner,max_delays_ns,53.02
rcs2_combiner,period_ns,13.02
rcs2_combiner,power_mw,126.768
rcs2_combiner,setup_slack_ns,-1.57928
rcs2_combiner,synth_cells,49068
rcs2_combiner,timed_endpoints,35678
rcs2_combiner,wire_length_um,4.44172e+06
