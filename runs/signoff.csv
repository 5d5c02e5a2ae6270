name,figure,value
alf_est,bench_cycles,377758
alf_est,bench_picture_gap_cycles,119132
alf_est,bench_solve_cycles,116252
alf_est,bench_throughput_msps,200
alf_est,cell_area_um2,15950.2
alf_est,core_area_um2,48977.6
alf_est,die_area_um2,50961.4
alf_est,excepted_endpoints,2938
alf_est,exceptions,12
alf_est,hold_slack_ns,0.006487
alf_est,max_delays_ns,1
alf_est,period_ns,1
alf_est,power_mw,69.1399
alf_est,setup_slack_ns,0.011554
alf_est,synth_cells,95084
alf_est,timed_endpoints,75443
alf_est,wire_length_um,899951
alf_est_eco,bench_cycles,377758
alf_est_eco,bench_picture_gap_cycles,119132
alf_est_eco,bench_solve_cycles,116252
alf_est_eco,bench_throughput_msps,200
alf_est_eco,cell_area_um2,15950.2
alf_est_eco,core_area_um2,48977.6
alf_est_eco,die_area_um2,50961.4
alf_est_eco,excepted_endpoints,2938
alf_est_eco,exceptions,12
alf_est_eco,hold_slack_ns,0.00625
alf_est_eco,max_delays_ns,1
alf_est_eco,period_ns,1
alf_est_eco,power_mw,68.9826
alf_est_eco,setup_slack_ns,0.005105
alf_est_eco,synth_cells,95084
alf_est_eco,timed_endpoints,75443
alf_est_eco,wire_length_um,899951
