name,figure,value
chan,bench_cycles,19429
chan,cell_area_um2,384814
chan,core_area_um2,980739
chan,die_area_um2,1.01116e+06
chan,excepted_endpoints,6916
chan,exceptions,8
chan,hold_slack_ns,0.032041
chan,max_delays_ns,12
chan,period_ns,8
chan,power_mw,16.2893
chan,setup_slack_ns,0.495556
chan,synth_cells,18217
chan,timed_endpoints,19737
chan,wire_length_um,1.08462e+06
spol,bench_bins_per_cycle,1
spol,bench_cycles,120712
spol,bench_dump_cycles_per_word,4.016
spol,bench_dump_pause_cycles,1280
spol,bench_workload_end_ns,961488
spol,bench_workload_start_ns,908768
spol,cell_area_um2,653427
spol,core_area_um2,2.45692e+06
spol,die_area_um2,6.78943e+06
spol,excepted_endpoints,10996
spol,exceptions,8
spol,hold_slack_ns,0.061616
spol,max_delays_ns,8
spol,period_ns,8
spol,power_mw,82.304
spol,setup_slack_ns,0.425588
spol,synth_cells,33898
spol,timed_endpoints,30800
spol,wire_length_um,3.12711e+06
